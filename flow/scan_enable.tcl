# Scan enable tree

# scan_en reaches every scan flop and clock gate through a tree built along the chains.
# Timing repair sees scan_en as a constant and would take the buffers out, so the tree is kept from it.
# Each chain's loads are cut in runs of SCAN_ENABLE_FANOUT, in chain order, so that a leaf buffer serves flops that lie together.
# The leaf buffers of a chain are cut in the same way under middle buffers, these join under one buffer for the chain, and the chain buffers under a root beside the port.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(SCAN_ENABLE_FANOUT)
set masters [dict create]
foreach {level cell} $::env(SCAN_ENABLE_BUFFERS) {
  dict set masters $level [[ord::get_db] findMaster $cell]
}

# Collect the loads of scan_en
# Port buffering, and the buffers and inverter pairs (clock inverters among them) that repair may have put on the net during placement, stand between the pin and the loads.
# They are taken out, since the root buffer stands beside the pin. A load behind an odd number of inverters would take the inverse of scan_en, and stops the run.
proc collect_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverter [expr {[string match INV* $master] || [string match CKINV* $master]}]
    if {$inverter || [string match BUF* $master] || [string match CKBUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[collect_loads $output [expr {$inverted ^ $inverter}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr ::scan_enable_removed
    } elseif {$inverted} {
      puts "scan enable: [$inst getName] ($master) takes scan_en through an odd number of inverters"
      exit 1
    } else {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  return $loads
}
set ::scan_enable_removed 0
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [collect_loads $scan_enable]
puts "scan enable: [llength $loads] loads on scan_en, $::scan_enable_removed buffers and inverters taken out"

# Give each load the place of its flop in the chains
# A clock gate joins the chain of the nearest flop, after that flop.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set order [dict create]
set chain_index 0
foreach chain $chains {
  set position 0
  foreach flop $chain {
    dict set order [[lindex $flop 0] getName] [list $chain_index $position]
    incr position 2
  }
  incr chain_index
}
set placed {}
set others {}
foreach iterm $loads {
  set name [[$iterm getInst] getName]
  if {[dict exists $order $name]} {
    lappend placed [list $iterm {*}[dict get $order $name]]
  } else {
    lappend others $iterm
  }
}
foreach iterm $others {
  lassign [centre [$iterm getInst]] x y
  set best {}
  set best_distance 1e18
  foreach chain $chains {
    foreach flop $chain {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $flop 0]
      }
    }
  }
  lassign [dict get $order [$best getName]] chain_index position
  lappend placed [list $iterm $chain_index [expr {$position + 1}]]
}
puts "scan enable: [llength $others] loads besides the scan flops, each placed after its nearest flop"

# Cut a list of objects with places into groups and buffer each
# A buffer stands at the mean place of what it drives.
proc buffer_groups {block master items fanout stem} {
  set buffers {}
  set count [llength $items]
  set group_count [expr {($count + $fanout - 1) / $fanout}]
  for {set group 0} {$group < $group_count} {incr group} {
    set first [expr {$group * $count / $group_count}]
    set last [expr {($group + 1) * $count / $group_count - 1}]
    set members [lrange $items $first $last]
    set name ${stem}_$group
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member object x y
      if {[string match *dbITerm $object]} {
        $object connect $net
      } else {
        [$object findITerm A] connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $x $y]
  }
  return $buffers
}

# Build each chain's branch
set chain_buffers {}
set leaf_count 0
set middle_count 0
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set chain_loads {}
  foreach entry [lsort -integer -index 2 [lsearch -all -inline -index 1 -integer $placed $chain_index]] {
    set iterm [lindex $entry 0]
    lappend chain_loads [list $iterm {*}[centre [$iterm getInst]]]
  }
  set leaves [buffer_groups $block [dict get $masters leaf] $chain_loads $fanout scan_enable_${chain_index}_leaf]
  set middles [buffer_groups $block [dict get $masters middle] $leaves $fanout scan_enable_${chain_index}_middle]
  set branch [buffer_groups $block [dict get $masters chain] $middles $fanout scan_enable_${chain_index}_chain]
  lappend chain_buffers {*}$branch
  incr leaf_count [llength $leaves]
  incr middle_count [llength $middles]
  puts "scan enable: chain $chain_index, [llength $chain_loads] loads under [llength $leaves] leaf and [llength $middles] middle buffers"
}

# Join the chains under the root
# The root stands beside the scan_en pin, and the port keeps only the root's input.
set pin_box [[$block findBTerm scan_en] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {max([$pin_box yMax], round(2.0 * $dbu))}]
set root_master [dict get $masters root]
set root_net [odb::dbNet_create $block scan_enable_root]
set root [odb::dbInst_create $block $root_master scan_enable_root_buffer]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
$root setLocation [expr {$root_x - [$root_master getWidth] / 2}] $root_y
$root setPlacementStatus PLACED
foreach entry $chain_buffers {
  [[lindex $entry 0] findITerm A] connect $root_net
}
puts "scan enable: [expr {1 + [llength $chain_buffers] + $middle_count + $leaf_count}] buffers in 4 levels, root, [llength $chain_buffers] chain, $middle_count middle and $leaf_count leaf buffers, at most $fanout loads a buffer"

# Keep the tree from timing repair
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
