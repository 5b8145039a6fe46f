# East arm screen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Screen the east arm
# A lower density there spreads the renumbering network out from the inner corner.
# Detailed placement refuses fixed taps under such a blockage, so global placement lifts it again.
set screen $::env(EAST_ARM_DENSITY)
create_blockage -region [list [expr {0.7 * $height}] 0 $width [expr {0.5 * $height}]] -max_density $screen
puts "east arm: held to $screen% density for global placement"

# Hold VO's write register below VO
# The input stage copies each descriptor beat into a write register beside every SRAM copy.
# Beside VO's pins, that register's 256 inputs would cross over IX, where only M6 runs east to west, so it is held in the south channel, which has every layer.
set vertex_out_box [[$block findInst u_vertex_out_copy.memory] getBBox]
set index_box [[$block findInst u_index_copy.memory] getBBox]
set region [odb::dbRegion_create $block vertex_out_write]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {([$index_box xMax] + [$vertex_out_box xMin]) / 2}] [expr {round(2.0 * $dbu)}] \
  [$vertex_out_box xMax] [expr {[$vertex_out_box yMin] - round(2.0 * $dbu)}]
set group [odb::dbGroup_create $region vertex_out_write]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_input\.vertex_copy\\?\[6\\?\]\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  puts "east arm: no write register of VO found"
  exit 1
}
puts "east arm: $members cells of VO's write register held below VO"
