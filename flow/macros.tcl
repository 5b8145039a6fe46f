# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {0.7 * $height}]
set notch_y [expr {0.5 * $height}]

# Find the SRAMs by copy
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_vertex_copy_([0-5])\.} $name -> _ copy]} {
    dict set srams V$copy $inst
  } elseif {[regexp {(^|\.)u_vertex_out_copy\.} $name]} {
    dict set srams VO $inst
  } elseif {[regexp {(^|\.)u_index_copy\.} $name]} {
    dict set srams IX $inst
  } else {
    puts "macros: SRAM $name is no known copy"
    exit 1
  }
}
set master [[ord::get_db] findMaster fakeram7_64x256]
set tech [[ord::get_db] getTech]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Snap to the M4 pitch
# Rounding down onto the M4 pitch puts the pins on tracks and keeps IX out of the notch.
set pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]

# Place the lane copies
# The second column stands at 0.35 H, so that each lane gets the same channel between its own copies and the column or notch east of it.
# Copies stand 20 M4 pitches apart, so that the router reaches each copy's lowest pin from below; abutted copies left spacing faults there.
set columns [list 0.0 [expr {0.35 * $height}]]
set stack_gap [expr {20 * $pitch}]
foreach column $columns copies {{V0 V1 V2} {V3 V4 V5}} {
  set y [expr {floor(($height - $sram_height) / $pitch) * $pitch}]
  foreach copy $copies {
    if {[dict exists $srams $copy]} {
      place_macro -macro_name [[dict get $srams $copy] getName] -location [list $column $y] -orientation MY
      set y [expr {double([[[dict get $srams $copy] getBBox] yMin]) / $dbu - $stack_gap - $sram_height}]
    }
  }
}

# Place IX and VO
# IX hangs under the inner corner and VO in the east corner, both facing west.
set arm_y [expr {floor(($notch_y - $sram_height) / $pitch) * $pitch}]
place_macro -macro_name [[dict get $srams IX] getName] -location [list $notch_x $arm_y] -orientation R0
place_macro -macro_name [[dict get $srams VO] getName] -location [list [expr {$width - $sram_width}] $arm_y] -orientation R0

# Clear the pin edges
# Cells keep 5 um off each pin edge in global placement, so that the 523 pin wires can spread on M4 and M5.
set clearance 5.0
dict for {copy inst} $srams {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {[$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2} {
    set strip [list $right [expr {$right + $clearance}]]
  } else {
    set strip [list [expr {$left - $clearance}] $left]
  }
  create_blockage -soft -region [list [lindex $strip 0] [expr {double([$box yMin]) / $dbu}] [lindex $strip 1] [expr {double([$box yMax]) / $dbu}]]
}

# Check the SRAM placement
set boxes {}
dict for {copy inst} $srams {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    lappend faults "outside the die"
  }
  if {$x1 > round($notch_x * $dbu) && $y1 > round($notch_y * $dbu)} {
    lappend faults "in the notch"
  }
  foreach {other other_corners} $boxes {
    lassign $other_corners u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend faults "over $other"
    }
  }
  if {[llength $faults] > 0} {
    puts "macros: $copy ([$inst getName]) is [join $faults {, }]"
    exit 1
  }
  lappend boxes $copy $corners
  puts [format "macros: %-3s at (%.3f, %.3f) %s" $copy [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [$inst getOrient]]
}
