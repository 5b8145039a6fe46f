# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Keep supply pins on M9
# The grid also makes pins where the M6 and M8 straps meet the die edge.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
    puts "pins: $net has [llength $straps] M9 straps as pins"
  }
}

# Find the lowest edge SRAMs
set west_sram_bottom $height
set east_sram_bottom $height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set west_sram_bottom [expr {min($west_sram_bottom, $bottom)}]
  }
  if {[$box xMax] == [$die xMax]} {
    set east_sram_bottom [expr {min($east_sram_bottom, $bottom)}]
  }
}

# Collect the ports of each interface
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set export_ports [ports_matching $block {ms_*}]
set output_ports [ports_matching $block {prim_* vtx_*}]
set apb_ports [ports_matching $block {apb_* pclk presetn}]
set test_ports [ports_matching $block {clk rst_n test_mode scan_*}]

# Set the pin margin
set margin 5.0

# Constrain the export pins
set_io_pin_constraint -pin_names $export_ports -region [format "left:%.3f-%.3f" $margin [expr {$west_sram_bottom - $margin}]]

# Constrain the output pins
set_io_pin_constraint -pin_names $output_ports -region [format "right:%.3f-%.3f" $margin [expr {$east_sram_bottom - $margin}]]

# Constrain the APB pins
set_io_pin_constraint -pin_names $apb_ports -region [format "bottom:%.3f-%.3f" $margin [expr {0.35 * $height}]]

# Constrain the clock and test pins
set_io_pin_constraint -pin_names $test_ports -region [format "bottom:%.3f-%.3f" [expr {0.4 * $height}] [expr {$width - 0.4 * $height}]]

# Place the pins
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Fix the pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts [format "pins: %d ports placed, clk at x %.2f um" [llength [$block getBTerms]] [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]]
