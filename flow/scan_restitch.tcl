# Scan chain order by clock leaf

# Each chain keeps the flops that stitching gave it, but is ordered again once the clock tree stands.
# Flops on one leaf net follow each other, so that most shift paths see no skew, and only a step from one leaf to the next may need a delay cell.
# The leaves of a chain are taken in strips, up one and down the next, in the order of their mean place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the chains
# Stitching after placement wrote them; this step writes its own order to another file, so that a clock tree run again
# on the same placement reads the chains that the database holds.
set chain_lists [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.txt]
while {[gets $report line] >= 0} {
  lassign $line chain_index position name
  dict lappend chain_lists $chain_index [$block findInst $name]
}
close $report

# Find what a chain's ends connect to
# The head is the net on the first flop's scan input. The tail is the pin that carries the last flop's output to scan_out, the port itself or the input of the port's buffer.
proc chain_tail {block chain_index last} {
  set last_net [[$last findITerm QN] getNet]
  set port [$block findBTerm "scan_out\[$chain_index\]"]
  set net [$port getNet]
  set tail $port
  while {$net ne $last_net} {
    # A net that also feeds logic ends the walk, so that the tail leaves the logic on it alone.
    # Placement's repair can put a buffer between the last flop and scan_out whose output feeds logic too:
    # moving that buffer's input to the new last flop would hand the logic another flop's value.
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      puts "scan restitch: scan_out\[$chain_index\] shares [$net getName] with logic, so the chain's end moves there"
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![[$driver getMaster] isCore] || [$driver findITerm A] eq "NULL"} {
      puts "scan restitch: scan_out\[$chain_index\] does not reach [$last getName] through buffers"
      exit 1
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

# Order one chain
proc leaf_order {flops dbu} {
  set leaves [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] \
      [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups {}
  foreach leaf [dict keys $leaves] {
    set members [dict get $leaves $leaf]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend groups [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set groups [lsort -integer -index 1 $groups]
  set west [lindex $groups 0 1]
  set east [expr {[lindex $groups end 1] + 1}]
  set strip_count [expr {2 * max(1, round(($east - $west) / (40.0 * $dbu)))}]
  set strips [dict create]
  foreach group $groups {
    dict lappend strips [expr {$strip_count * ([lindex $group 1] - $west) / ($east - $west)}] $group
  }
  set ordered {}
  set direction -increasing
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    if {[dict exists $strips $strip]} {
      foreach group [lsort -integer $direction -index 2 [dict get $strips $strip]] {
        foreach member [lsort -integer $direction -index 2 [lindex $group 0]] {
          lappend ordered [lindex $member 0]
        }
      }
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return [list $ordered [llength $groups]]
}

# Stitch each chain again
set steps 0
set freed_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
foreach chain_index [lsort -integer [dict keys $chain_lists]] {
  set flops [dict get $chain_lists $chain_index]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [chain_tail $block $chain_index [lindex $flops end]]
  lassign [leaf_order $flops $dbu] ordered leaf_count
  if {[llength $ordered] != [llength $flops]} {
    puts "scan restitch: chain $chain_index lost flops in ordering"
    exit 1
  }
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    lappend freed_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
  set previous $head
  set position 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain_index $position [$inst getName]"
    incr position
  }
  if {[string match *dbBTerm $tail]} {
    $tail connect $previous
  } else {
    $tail disconnect
    $tail connect $previous
  }
  incr steps [expr {$leaf_count - 1}]
  puts "scan restitch: chain $chain_index, [llength $ordered] flops on $leaf_count clock leaves"
}
close $report

# Remove buffers left without loads
# Placement repair may have buffered a long step of the first order.
set removed 0
set nets $freed_nets
while {[llength $nets] > 0} {
  set next_nets {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      set input [$driver findITerm A]
      if {[string match BUF* [[$driver getMaster] getName]] && [$input getNet] ne "NULL"} {
        lappend next_nets [[$input getNet] getName]
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    if {[llength [$net getITerms]] <= 1} {
      odb::dbNet_destroy $net
    }
  }
  set nets $next_nets
}
puts "scan restitch: $steps steps between leaves in all chains, $removed unloaded buffers removed"
