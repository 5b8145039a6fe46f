# Notch

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {0.7 * $height}]
set notch_y [expr {0.5 * $height}]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]

# Block the notch for cells
create_blockage -region [list $notch_x $notch_y $width $height]

# Obstruct the notch on every layer
# The die polygon already keeps rows out of the notch, but the router and the grid work in the bounding box.
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer $notch_x_dbu $notch_y_dbu [$die xMax] [$die yMax]
}
puts "floorplan: notch blocked above x [format %.2f $notch_x] um and y [format %.2f $notch_y] um"

# Shorten the row under the notch
# Its upper rail would run along the notch edge, where the obstructions leave no room for vias to the straps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  set sites [expr {($notch_x_dbu - [lindex $origin 0]) / $spacing}]
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  puts "floorplan: row $name ends at the notch"
}
