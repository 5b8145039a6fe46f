# L-shaped outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "outline: cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2"

# Size the L
# The L is 1.4 H wide and H tall less its north-east quarter, so its area is 1.05 H^2.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set height [expr {sqrt(($cell_area + $macro_area) / $utilization / 1.05)}]

# Round H up to the grid
# 2.7 um is ten rows and fifty sites, so 0.5 H, 0.7 H and 1.4 H fall on the row and site grid.
set grid 2.7
set height [expr {ceil($height / $grid - 1e-6) * $grid}]

# Keep a fixed H
# A level whose outline was fixed from its first synthesis gives H as a value, so that later netlists keep the outline, pins and views.
if {[info exists ::env(OUTLINE_HEIGHT)] && $::env(OUTLINE_HEIGHT) ne ""} {
  puts [format "outline: this netlist gives H %.2f um, the level fixes H at %.2f um" $height $::env(OUTLINE_HEIGHT)]
  set height $::env(OUTLINE_HEIGHT)
}
set width [expr {1.4 * $height}]
set notch_x [expr {0.7 * $height}]
set notch_y [expr {0.5 * $height}]
set l_area [expr {1.05 * $height * $height}]
puts [format "outline: H %.2f um, bounding box %.2f x %.2f um, L area %.1f um2, utilization %.1f%%" \
  $height $width $height $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Set the die and core
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set outline [lmap value $outline {format %.3f $value}]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline
