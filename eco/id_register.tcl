# ID register on the spare cells

# Read the routed base
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set value [expr {"0x$::env(ECO_ID_VALUE)"}]
puts "eco: base [file tail $::env(ECO_BASE_ODB)], ID value 0x$::env(ECO_ID_VALUE)"

# Find a port buffer's inner net
# An input's buffer drives the logic from its output net, and an output's buffer takes the logic's net on its input.
proc pin_of {inst io} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq $io} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no signal pin of direction $io"
}

proc port_buffer {port io} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "eco: port $port meets [llength $iterms] pins, not one buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]]} {
    error "eco: port $port meets [$inst getName], not a buffer"
  }
  return $inst
}

proc input_net {port} {
  return [[pin_of [port_buffer $port INPUT] OUTPUT] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the free spare gates
# A spare is free while every input is on its cluster's tie net and its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\w+)_(inv|and2|or2)_\d+$} $name -> cluster kind]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        set tied 0
      }
    } elseif {$net eq "NULL" || ![string match "spare_${cluster}_*" [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
foreach kind {or2 and2 inv} {
  puts "eco: [llength [dict get $free $kind]] free $kind spares"
}

# Take the nearest free spare of a kind
# The APB clusters come first, then the grid clusters, nearest to the centre of the pins that the gate joins.
set taken {}
set touched {}

proc take {kind label points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_cost ""
  foreach inst [dict get $::free $kind] {
    lassign [centre $inst] cx cy
    set cost [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![string match "spare_a*" [$inst getName]]} {
      set cost [expr {$cost + 1e9}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare left for $label"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  lappend ::taken [list [$best getName] [[$best getMaster] getName] $label]
  puts [format "eco: %-8s %-22s at %.3f %.3f um" $label [$best getName] \
    [expr {double([lindex [centre $best] 0]) / $::units}] [expr {double([lindex [centre $best] 1]) / $::units}]]
  return $best
}

# Lift and restore dont_touch around an edit
# Spares, tie nets and port buffers are dont_touch in the base, and keep it after the change.
proc with_edit {objects body} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Wire a taken spare
# Its inputs leave the tie net for the logic nets, and its output drives a new net.
proc connect {inst inputs label} {
  set nets [list $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  foreach net $inputs {
    lappend nets $net
  }
  set output ""
  with_edit $nets {
    set output [wire_spare $inst $inputs $label]
  }
  return $output
}

proc wire_spare {inst inputs label} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend ::touched [$iterm getNet]
      $iterm disconnect
      lappend pins $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "eco: [$inst getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  foreach iterm $pins net $inputs {
    $iterm connect $net
    lappend ::touched $net
  }
  set output [odb::dbNet_create $::block eco_id_$label]
  [pin_of $inst OUTPUT] connect $output
  lappend ::touched $output
  return $output
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [centre [$iterm getInst]]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc gate {kind label inputs {extra {}}} {
  set points $extra
  foreach net $inputs {
    lappend points [driver_point $net]
  }
  set inst [take $kind $label $points]
  return [connect $inst $inputs $label]
}

# Start the incremental global route
source $::env(LAYOUT_DIR)/layer_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -start_incremental

# Read data and error into the output buffers
# The old read data is zero at 0x0F8, so each one-bit of the value is an OR with the strobe.
# Only a read of 0x0F8 changes its error, so the old error is masked by the inverted strobe.
set outputs {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($value >> $bit) & 1} {
    lappend outputs prdata_$bit "apb_prdata\[$bit\]"
  }
}
lappend outputs pslverr apb_pslverr

set placeholders {}
foreach {label port} $outputs {
  set buffer [port_buffer $port OUTPUT]
  set pin [pin_of $buffer INPUT]
  set old [$pin getNet]
  dict set placeholders $label [list $buffer $pin $old]
}

# Build the read strobe from the input buffers
# It is apb_psel and apb_penable with apb_pwrite low, apb_paddr[7:3] high, and apb_paddr[11:8], [2] and [1:0] low.
set high {}
foreach port {apb_psel apb_penable apb_paddr[3] apb_paddr[4] apb_paddr[5] apb_paddr[6] apb_paddr[7]} {
  lappend high [input_net $port]
}
set low {}
foreach port {apb_pwrite apb_paddr[8] apb_paddr[9] apb_paddr[10] apb_paddr[11] apb_paddr[2] apb_paddr[0] apb_paddr[1]} {
  lappend low [input_net $port]
}

# Join a list of nets two at a time
proc tree {kind name nets} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set index 0
    foreach {first second} $nets {
      if {$second eq ""} {
        lappend next $first
      } else {
        lappend next [gate $kind ${name}_${level}_$index [list $first $second]]
      }
      incr index
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

set all_high [tree and2 high $high]
set any_low [tree or2 low $low]
set not_high [gate inv not_high [list $all_high]]
set not_strobe [gate or2 not_strobe [list $not_high $any_low]]

# Place the strobe inverter among the read data gates
set data_points {}
dict for {label entry} $placeholders {
  lappend data_points [centre [lindex $entry 0]]
}
set strobe [gate inv strobe [list $not_strobe] $data_points]

# Insert the read data and error gates
dict for {label entry} $placeholders {
  lassign $entry buffer pin old
  if {$label eq "pslverr"} {
    set new [gate and2 $label [list $old $not_strobe] [list [centre $buffer]]]
  } else {
    set new [gate or2 $label [list $old $strobe] [list [centre $buffer]]]
  }
  with_edit [list $buffer $old $new] {
    $pin disconnect
    $pin connect $new
  }
}
puts "eco: [llength $taken] spares taken"

# Destroy the wires of every touched net
set names {}
foreach net $touched {
  if {[lsearch -exact $names [$net getName]] >= 0} {
    continue
  }
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $names] nets lose their wires: [lsort $names]"

# Route the touched nets
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt

proc violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Route until clean
# Where the new nets cross a full region the router moves neighbours, and a call can stop while the count still falls, so it goes on from its wires.
set calls 0
while {1} {
  file delete -force $drc_report
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1
  incr calls
  set left [violations $drc_report]
  puts "eco: detailed route call $calls leaves $left violations"
  if {$left == 0 || $calls == 4} {
    break
  }
}
if {$left > 0} {
  error "eco: $left routing violations left after $calls calls, see $drc_report"
}

# Write the spare list and the database
set list [open $::env(ECO_SPARES) w]
puts $list "# Spares taken by the ID register change, value 0x$::env(ECO_ID_VALUE), written by eco/id_register.tcl"
foreach entry $taken {
  puts $list [join $entry " "]
}
close $list
write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT)"
