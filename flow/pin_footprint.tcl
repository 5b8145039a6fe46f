# Pins from a reference abstract

source $::env(LAYOUT_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Read the signal pins of the reference
# The pin placer follows the netlist, so a grade of its own would move pins. Each signal pin takes the layer and shape that the reference gives it instead.
set reference $::env(PIN_FOOTPRINT)
if {![file exists $reference]} {
  puts "pin footprint: $reference is missing"
  exit 1
}
set channel [open $reference]
set shapes [dict create]
set pin {}
set layer {}
foreach line [split [read $channel] \n] {
  set words [string map {; {}} $line]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne {} && $pin ni {VDD VSS}} {
        dict lappend shapes $pin [list $layer {*}[lrange $words end-3 end]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin {}
      }
    }
  }
}
close $channel

# Place every signal pin where the reference has it
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    puts "pin footprint: $name is not in $reference"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes] > 0} {
  puts "pin footprint: [dict size $shapes] pins of $reference are not ports here, such as [lindex [dict keys $shapes] 0]"
  exit 1
}
puts "pin footprint: $placed signal pins placed as $reference has them"
