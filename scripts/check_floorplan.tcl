# Floorplan and scan check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set placed_def $::env(PLACED_DEF)
set failures 0

proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the flow's settings
# A level's variant file comes after the shared settings and overrides them.
set settings [dict create]
set config_files [list $project_dir/flow/config.mk]
if {[info exists ::env(FLOW_CONFIG)] && [file tail $::env(FLOW_CONFIG)] ne "config.mk"} {
  lappend config_files $::env(FLOW_CONFIG)
}
foreach config_file $config_files {
  set config [open $config_file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
set lanes [expr {[info exists ::env(LEVEL_LANES)] ? $::env(LEVEL_LANES) : 2}]

# Check the flow settings
check utilization_setting [expr {[dict get $settings OUTLINE_UTILIZATION] == 50}] \
  "the outline is sized to [dict get $settings OUTLINE_UTILIZATION]% utilization"
check signal_layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
check corners [expr {[dict get $settings CORNERS] eq "slow fast"}] "corners [dict get $settings CORNERS]"

# Read the placed design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_tags {LVT L RVT R SLVT SL}
foreach vt [regsub {^\?=\s*} [dict get $settings ASAP7_USE_VT] {}] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $threshold_tags $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $placed_def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the outline
# The database returns the die polygon's corners in no form that Tcl reads, so they come from the DEF's text.
set def_file [open $placed_def]
while {[gets $def_file line] >= 0} {
  if {[regexp {^DIEAREA\s+(.*);} $line -> points]} {
    break
  }
}
close $def_file
set corners [lmap {x y} [regsub -all {[()]} $points {}] {list $x $y}]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {round(0.7 * $height)}]
set notch_y [expr {round(0.5 * $height)}]
set outline [list [list 0 0] [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]
set same_outline [expr {[llength $corners] == 6}]
foreach corner $outline {
  if {$corner ni $corners} {
    set same_outline 0
  }
}
check outline [expr {$same_outline && $width == round(1.4 * $height)}] \
  [format "L of %.2f x %.2f um, notch above x %.2f and y %.2f um" [um $width] [um $height] [um $notch_x] [um $notch_y]]
set l_area [expr {[um $width] * [um $height] - [um [expr {$width - $notch_x}]] * [um [expr {$height - $notch_y}]]}]

# Check a fixed H
# A level whose outline was fixed from its first synthesis keeps that bounding box, whatever later netlists would give.
if {[dict exists $settings OUTLINE_HEIGHT]} {
  set fixed_height [expr {round([dict get $settings OUTLINE_HEIGHT] * $dbu)}]
  check outline_height [expr {$height == $fixed_height && $width == round(1.4 * $fixed_height)}] \
    [format "bounding box %.2f x %.2f um, fixed at %.2f x %.2f um" [um $width] [um $height] [um [expr {round(1.4 * $fixed_height)}]] [um $fixed_height]]
}

# Measure the utilization
set cell_area 0.0
set macro_area 0.0
set srams {}
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend in_notch [$inst getName]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
check utilization [expr {$utilization <= 60.0}] \
  [format "cells %.0f um2 and SRAMs %.0f um2 fill %.1f%% of the L's %.0f um2, at most 60%%" $cell_area $macro_area $utilization $l_area]

# Check the notch
check notch_cells [expr {[llength $in_notch] == 0}] "[llength $in_notch] instances in the notch [lrange $in_notch 0 4]"
set rows_in_notch 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr rows_in_notch
  }
  if {[um [$box dx]] < 14.0} {
    incr short_rows
  }
}
check notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows reach into the notch"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
check notch_wires [expr {[llength $open_layers] == 0}] "routing layers not blocked over the notch: [expr {[llength $open_layers] ? $open_layers : {none}}]"
check row_pieces [expr {$short_rows == 0}] "$short_rows row pieces shorter than 14 um, which would get no tap"

# Name the SRAMs by their copy
set copies [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {(^|\.)u_vertex_copy_([0-5])\.} $name -> _ copy]} {
    dict set copies V$copy $inst
  } elseif {[regexp {(^|\.)u_vertex_out_copy\.} $name]} {
    dict set copies VO $inst
  } elseif {[regexp {(^|\.)u_index_copy\.} $name]} {
    dict set copies IX $inst
  }
}
check sram_names [expr {[dict size $copies] == [llength $srams] && [llength $srams] == 3 * $lanes + 2 && [dict exists $copies IX] && [dict exists $copies VO]}] \
  "[llength $srams] SRAMs for $lanes lanes, named [lsort [dict keys $copies]]"

# Check each SRAM's place
# Lane copies face east from columns hanging from the top edge, each under 2 um below the one above, and IX and VO face west from the notch edge.
set second_column [expr {round(0.35 * $height)}]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set track 48
dict for {copy inst} $copies {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {[regexp {^V([0-5])$} $copy -> index]} {
    set want_x [expr {$index < 3 ? 0 : $second_column}]
    if {$index % 3 == 0} {
      set above_gap [expr {$height - [$box yMax]}]
    } else {
      set above_gap [expr {[[[dict get $copies V[expr {$index - 1}]] getBBox] yMin] - [$box yMax]}]
    }
    set placed [expr {abs([$box xMin] - $want_x) <= 54 && $above_gap >= 0 && $above_gap < 2000 && $orient eq "MY"}]
  } else {
    set want_x [expr {$copy eq "IX" ? $notch_x : $width - [$box getDX]}]
    set placed [expr {abs([$box xMin] - $want_x) <= 54 && abs([$box yMax] - $notch_y) <= $track && $orient eq "R0"}]
  }
  check sram_$copy [expr {$placed && $fixed}] \
    [format "at (%.3f, %.3f) %s, %s" [um [$box xMin]] [um [$box yMin]] $orient [expr {$fixed ? "fixed" : "not fixed"}]]
}

# Check the SRAM channels
# A channel under 15 um must hold no row. Edges are the die's sides and the notch's two sides.
set edges [list \
  [list 0 0 0 $height] [list $width 0 $width $notch_y] [list 0 0 $width 0] [list 0 $height $notch_x $height] \
  [list $notch_x $notch_y $notch_x $height] [list $notch_x $notch_y $width $notch_y]]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc holds_row {row_boxes x0 y0 x1 y1} {
  foreach row $row_boxes {
    lassign $row u0 v0 u1 v1
    if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      return 1
    }
  }
  return 0
}
set narrow {}
foreach inst $srams {
  set box [$inst getBBox]
  set others $edges
  foreach other $srams {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      lappend others [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
  }
  foreach other $others {
    lassign $other x0 y0 x1 y1
    set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
    set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
    set low_y [expr {max($y0, [$box yMin])}]
    set high_y [expr {min($y1, [$box yMax])}]
    set low_x [expr {max($x0, [$box xMin])}]
    set high_x [expr {min($x1, [$box xMax])}]
    if {$gap_y < 0 && $gap_x > 0 && $gap_x < 15000 && [holds_row $row_boxes [expr {min($x1, [$box xMax])}] $low_y [expr {max($x0, [$box xMin])}] $high_y]} {
      lappend narrow "[$inst getName] [format %.2f [um $gap_x]] um across"
    }
    if {$gap_x < 0 && $gap_y > 0 && $gap_y < 15000 && [holds_row $row_boxes $low_x [expr {min($y1, [$box yMax])}] $high_x [expr {max($y0, [$box yMin])}]]} {
      lappend narrow "[$inst getName] [format %.2f [um $gap_y]] um up or down"
    }
  }
}
check channels [expr {[llength $narrow] == 0}] "channels under 15 um: [expr {[llength $narrow] ? [lrange $narrow 0 3] : {none}}]"

# Find the lowest edge SRAMs
set west_bottom $height
set east_bottom $height
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] == 0} {
    set west_bottom [expr {min($west_bottom, [$box yMin])}]
  }
  if {[$box xMax] == $width} {
    set east_bottom [expr {min($east_bottom, [$box yMin])}]
  }
}

# Check the pin groups
proc pin_faults {block patterns edge low high layers} {
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set die [$block getDieArea]
        switch $edge {
          west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y}
          east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y}
          south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x}
        }
        if {!$on_edge || $along < $low || $along > $high || $layer ni $layers} {
          lappend faults "$name on $layer at ([um $x], [um $y])"
        }
      }
    }
  }
  return [list $count $faults]
}
foreach {group patterns edge low high layers} [list \
  export {ms_*} west 0 $west_bottom {M4 M6} \
  outputs {prim_* vtx_*} east 0 $east_bottom {M4 M6} \
  apb {apb_* pclk presetn} south 0 [expr {round(0.35 * $height)}] {M5 M7} \
  test {clk rst_n test_mode scan_*} south [expr {round(0.35 * $height)}] [expr {$width - round(0.35 * $height)}] {M5 M7}] {
  lassign [pin_faults $block $patterns $edge $low $high $layers] count faults
  check pins_$group [expr {$count > 0 && [llength $faults] == 0}] \
    "$count ports on the $edge edge from [format %.1f [um $low]] to [format %.1f [um $high]] um on $layers[expr {[llength $faults] ? ", off: [lrange $faults 0 3]" : ""}]"
}

# Check the supply pins
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq "M9"}] "VDD and VSS pins on $supply_layers"

# Follow a net through buffers
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Trace a clock to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the synchronizers
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\.first_stage(\[[0-9]+\])?\$} [$inst getName] -> path]} {
    lappend synchronizers $path
    if {[regexp {^(.+)\.sync$} $path -> parent]} {
      lappend synchronizers $parent
    }
  }
}
proc in_synchronizer {name} {
  foreach path $::synchronizers {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# Check the scan flops
set scan_flops [dict create]
set plain_flops {}
set scanned_synchronizers {}
set clock_x 0.0
set clock_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] [clock_root [$inst findITerm CLK]]
    if {[in_synchronizer [$inst getName]]} {
      lappend scanned_synchronizers [$inst getName]
    }
    if {[dict get $scan_flops [$inst getName]] eq "clk"} {
      set box [$inst getBBox]
      set clock_x [expr {$clock_x + ([$box xMin] + [$box xMax]) / 2.0}]
      incr clock_flops
    }
  } elseif {[string match DFF* $master] && ![in_synchronizer [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
check scan_flops [expr {[llength $plain_flops] == 0 && [llength $scanned_synchronizers] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops outside synchronizers, [llength $scanned_synchronizers] scan flops inside them"

# Check the clock pin
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set centroid_x [expr {$clock_x / max($clock_flops, 1)}]
check clock_pin [expr {abs($clock_pin_x - $centroid_x) <= 0.1 * $width}] \
  [format "clk at x %.1f um, its flops' centroid at x %.1f um, within %.1f um" [um $clock_pin_x] [um $centroid_x] [um [expr {0.1 * $width}]]]

# Check the scan enables
set enable_reach [reached [[$block findBTerm scan_en] getNet]]
set enabled 0
foreach iterm $enable_reach {
  if {[string match *BTerm* $iterm]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
check scan_enable [expr {$enabled == [dict size $scan_flops] + $gates}] \
  "scan_en reaches $enabled SE pins of [dict size $scan_flops] scan flops and $gates clock gates"

# Trace each chain
set chained [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set fault ""
  while {$fault eq ""} {
    set next ""
    set scan_out 0
    foreach target [reached $net] {
      if {[string match *BTerm* $target]} {
        if {[$target getName] eq "scan_out\[$chain\]"} {
          set scan_out 1
        }
      } elseif {[[$target getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          set fault "forks after $length flops"
        }
        set next [$target getInst]
      }
    }
    if {$fault ne ""} {
      break
    }
    if {$next eq ""} {
      if {!$scan_out} {
        set fault "ends after $length flops without reaching scan_out"
      }
      break
    }
    set name [$next getName]
    if {[dict exists $chained $name]} {
      set fault "meets $name twice"
      break
    }
    if {[dict get $scan_flops $name] ne $clock} {
      set fault "takes $name on [dict get $scan_flops $name]"
      break
    }
    dict set chained $name $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend chain_lengths $length
  check chain_$chain [expr {$fault eq "" && $length > 0}] \
    "$length flops on $clock[expr {$fault ne "" ? ", $fault" : ""}]"
}
set core_lengths [lrange $chain_lengths 0 6]
check chain_balance [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "clk chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
check chain_cover [expr {[dict size $chained] == [dict size $scan_flops]}] \
  "[dict size $chained] of [dict size $scan_flops] scan flops in the chains"

puts "check floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
