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
