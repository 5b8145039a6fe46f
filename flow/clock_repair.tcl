# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the registers' mean arrival
# Late arrivals are those of the slow corner and early ones those of the fast corner.
set register_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"]
set late_sum 0.0
set early_sum 0.0
foreach pin $register_pins {
  set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
}
set late_mean [expr {$late_sum / [llength $register_pins]}]
set early_mean [expr {$early_sum / [llength $register_pins]}]
puts [format "clock repair: %d registers on clk, mean arrival %.1f ps slow, %.1f ps fast" \
  [llength $register_pins] $late_mean $early_mean]

# Collect the buffers of the register tree
# Only buffers on the free-running tree qualify, never those behind a clock gate.
set tree_taps {}
set nets [get_nets clk]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set box [[$block findInst [get_full_name $cell]] getBBox]
      lappend tree_taps [list [get_full_name [get_nets -of_objects $output]] [get_property $output arrival_max_rise] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      lappend next_nets [get_nets -of_objects $output]
    }
  }
  set nets $next_nets
}
puts "clock repair: [llength $tree_taps] buffers on the register tree of clk"

# Give each SRAM a clock buffer of its own
# It stands beside the clock pin, so that only its input wire loads the tree.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set sram_buffers {}
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set sram [$iterm getInst]
  set sram_box [$sram getBBox]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set buffer_x [expr {[$sram_box xMax] + round(3.0 * $dbu)}]
  } else {
    set buffer_x [expr {[$sram_box xMin] - round(3.0 * $dbu) - [$buffer_master getWidth]}]
  }
  set buffer_y [expr {min($pin_y, [$sram_box yMax] - round(2.0 * $dbu))}]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  $net setSigType CLOCK
  $iterm connect $net
  set buffer [odb::dbInst_create $block $buffer_master "[$sram getName]_clock_buffer"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $sram $buffer [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] \
    [get_pins [$sram getName]/[[$iterm getMTerm] getName]]]
}
detailed_placement

# Choose a tap for an SRAM buffer
# The delay from a tap to the SRAM pin is taken as the buffer's own and a share for each micron of wire.
# The tap within reach whose arrival with that delay lies nearest the target wins.
proc nearest_tap {taps x y target buffer_delay wire_delay reach} {
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  return $best
}

# Hang the SRAMs on the register tree
# Each SRAM buffer joins the tree net whose arrival lies SRAM_CLOCK_LEAD before the mean at the slow corner, less the delay to the pin.
# Each pick times the delays and fits the share per micron again, and every SRAM keeps the best tap of all picks.
set target [expr {$late_mean - $::env(SRAM_CLOCK_LEAD)}]
set reach $::env(SRAM_CLOCK_REACH)
set buffer_delay 20.0
set wire_delay 0.2
set best_taps {}
foreach pick {1 2 3 4} {
  foreach entry $sram_buffers {
    lassign $entry sram buffer x y
    set tap [nearest_tap $tree_taps $x $y $target $buffer_delay $wire_delay $reach]
    if {$tap eq {}} {
      puts "clock repair: no tree buffer within $reach um of [$sram getName]"
      exit 1
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$block findNet [lindex $tap 0]]
  }
  estimate_parasitics -placement
  set rates {}
  foreach entry $sram_buffers {
    lassign $entry sram buffer x y pin
    set tap_net [[[$buffer findITerm A] getNet] getName]
    set tap_driver [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/A]] -filter "direction == output"]
    set arrival [get_property $pin arrival_max_rise]
    set tap [lsearch -inline -index 0 $tree_taps $tap_net]
    set distance [expr {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)}]
    set delay [expr {$arrival - [get_property $tap_driver arrival_max_rise]}]
    if {$distance > 10} {
      lappend rates [expr {max(0.0, $delay - $buffer_delay) / $distance}]
    }
    set error [expr {abs($arrival - $target)}]
    if {![dict exists $best_taps $sram] || $error < [lindex [dict get $best_taps $sram] 1]} {
      dict set best_taps $sram [list $tap_net $error]
    }
  }
  if {[llength $rates] > 0} {
    set wire_delay [expr {[tcl::mathop::+ {*}$rates] / [llength $rates]}]
  }
  puts [format "clock repair: pick %d, %.2f ps a micron from tap to SRAM" $pick $wire_delay]
}

# Keep the best taps
foreach entry $sram_buffers {
  lassign $entry sram buffer
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet [lindex [dict get $best_taps $sram] 0]]
}
estimate_parasitics -placement

# Report the SRAM clock lead
foreach entry $sram_buffers {
  lassign $entry sram buffer x y pin
  puts [format "clock repair: %s from %s, %.1f ps before the mean at the slow corner, %.1f ps at the fast" \
    [$sram getName] [[[$buffer findITerm A] getNet] getName] \
    [expr {$late_mean - [get_property $pin arrival_max_rise]}] [expr {$early_mean - [get_property $pin arrival_min_rise]}]]
}

# Order the scan chains by clock leaf
source $::env(LAYOUT_DIR)/scan_restitch.tcl

# Buffer the outputs that share a net with logic
# Stitching joins each chain's last QN to its scan_out after the flow buffered the ports, and that QN can also feed logic.
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set buffered [expr {[llength [$net getITerms]] == 1 && [llength $drivers] == 1
    && [get_property [get_lib_cells -of_objects [get_cells [[lindex $drivers 0] getName]]] is_buffer]}]
  if {$buffered} {
    continue
  }
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block ${stem}_port]
  $bterm connect $port_net

  # Rename the net left behind, since a net that keeps the port's name reads as the port's net in the DEF
  if {[$net getName] eq [$bterm getName]} {
    $net rename ${stem}_driven
  }
  set buffer [odb::dbInst_create $block $port_master ${stem}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$box xMin], [$die xMin] + round(2.0 * $dbu)), [$die xMax] - round(4.0 * $dbu))}]
  set y [expr {min(max([$box yMin], [$die yMin] + round(2.0 * $dbu)), [$die yMax] - round(4.0 * $dbu))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock repair: [$bterm getName] buffered apart from the logic on [$net getName]"
}

# Buffer the inputs that meet logic
# Placement's repair can take a port's input buffer out and leave the port's net on the logic, as on apb_paddr[11:2].
# A scan input that feeds its chain's first flop alone stays as the chains leave it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
    continue
  }
  if {[llength $loads] == 1} {
    set cell [get_lib_cells -of_objects [get_cells [[[lindex $loads 0] getInst] getName]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      continue
    }
  }
  set stem [string map {[ _ ] {}} [$bterm getName]]
  set logic_net [odb::dbNet_create $block ${stem}_buffered]
  foreach iterm $loads {
    $iterm connect $logic_net
  }
  set buffer [odb::dbInst_create $block $port_master ${stem}_input_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $logic_net
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$box xMin], [$die xMin] + round(2.0 * $dbu)), [$die xMax] - round(4.0 * $dbu))}]
  set y [expr {min(max([$box yMin], [$die yMin] + round(2.0 * $dbu)), [$die yMax] - round(4.0 * $dbu))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock repair: [$bterm getName] buffered apart from [llength $loads] loads"
}

# Keep every input's net to its buffer
# The repairs after this step rebuild logic and would otherwise hang gates on a port's net again, as on apb_paddr[11:8].
# A scan input's net stays open to hold repair, which buffers it to its chain's first flop.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
    continue
  }
  $net setDoNotTouch 1
}
detailed_placement

# Time with the built tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Repair setup and hold
# A scan input is selected only in shift mode, so functional repair leaves it to passes of its own.
# A shift path within one clock leaf has no skew to cover, and its wire is a few microns, so it takes the smaller margin SCAN_HOLD_SLACK_MARGIN.
# A step between leaves sees the skew of two branches, which routing moves by up to 8 ps, so it takes the functional margin.
# The repair after global routing leaves shift paths alone.
set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing_helper
unset_path_exceptions -hold -to $scan_inputs

# Find the shift paths within one leaf
source $::env(LAYOUT_DIR)/scan_steps.tcl
set same_leaf [same_leaf_scan_inputs $scan_inputs]
puts "clock repair: [llength $same_leaf] of [llength $scan_inputs] scan inputs are driven from their own clock leaf"

# Repair the steps between leaves, then those within one
set_false_path -hold -to $same_leaf
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $same_leaf
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check the scan enable tree
# scan_en is held constant in both modes, so no repair times it. Repair during placement gave it its buffers.
set depth 0
set buffers 0
set widest 0
set nets [get_nets scan_en]
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        incr buffers
        lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set nets $next_nets
  incr depth
}
puts "clock repair: scan_en drives its loads through $buffers buffers in $depth levels, at most $widest loads a net"
if {$depth < 2} {
  puts "clock repair: scan_en drives its loads directly and needs a buffer tree"
  exit 1
}

# Report timing after the tree
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
puts "clock repair: [exec head -4 $report | tr \n { }]"
