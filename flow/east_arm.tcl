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

# Find VO's write register by the flops that drive VO's pins
# The input stage numbers its write registers by SRAM copy, so VO's number follows the lane count.
# The flops give QN, so an inverter or buffer may stand between a flop and the pin.
proc write_register_of {net depth} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^u_input\.vertex_copy\\?\[([0-9]+)\\?\]\.} [$inst getName] -> copy]} {
      return $copy
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [write_register_of [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}
set copies {}
foreach iterm [[$block findInst u_vertex_out_copy.memory] getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || ![string match wd_in* [[$iterm getMTerm] getName]]} {
    continue
  }
  lappend copies [write_register_of $net 2]
}
set copies [lsort -unique $copies]
if {[llength $copies] != 1 || $copies eq ""} {
  puts "east arm: VO's pins are driven by write registers [expr {[llength $copies] ? $copies : {none}}], not by one"
  exit 1
}
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_input\.vertex_copy\\?\[([0-9]+)\\?\]\.} [$inst getName] -> copy] && $copy == $copies} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  puts "east arm: no write register of VO found"
  exit 1
}
puts "east arm: $members cells of VO's write register, input stage copy $copies, held below VO"
