# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect scan flops by clock
proc scan_flops_of {block clock} {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}
set core_flops [scan_flops_of $block clk]
set apb_flops [scan_flops_of $block pclk]
puts "scan stitch: [llength $core_flops] scan flops on clk, [llength $apb_flops] on pclk"

# Order flops in strips
# A chain runs up and down an even number of strips about 5 um wide, so that it starts and ends at the south edge on the side nearer the scan pins.
proc serpentine {flops dbu middle} {
  set flops [lsort -integer -index 1 $flops]
  set west [lindex $flops 0 1]
  set east [expr {[lindex $flops end 1] + 1}]
  set strip_count [expr {2 * max(1, round(($east - $west) / (10.0 * $dbu)))}]
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {$strip_count * ([lindex $flop 1] - $west) / ($east - $west)}] $flop
  }
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    lappend order $strip
  }
  if {$west + $east > 2 * $middle} {
    set order [lreverse $order]
  }
  set ordered {}
  set direction -increasing
  foreach strip $order {
    if {[dict exists $strips $strip]} {
      lappend ordered {*}[lsort -integer $direction -index 2 [dict get $strips $strip]]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# Split the flops into chains
set middle [expr {[[$block getDieArea] xMax] / 2}]
set core_chains 7
set sorted [lsort -integer -index 1 $core_flops]
set count [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $sorted $first $last] $dbu $middle]
}
lappend chains [serpentine $apb_flops $dbu $middle]

# Connect the chains
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }
  set length 0.0
  set last_x 0
  set last_y 0
  set position 0
  foreach flop $chain {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    if {$position > 0} {
      set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    }
    set last_x $x
    set last_y $y
    puts $report "$chain_index $position [$inst getName]"
    incr position
  }

  # Move scan_out off its tie
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$scan_out getNet]
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "scan stitch: chain %d, %d flops, %.0f um between flops" $chain_index [llength $chain] $length]
  incr chain_index
}
close $report
