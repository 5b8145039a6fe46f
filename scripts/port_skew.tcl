# Clock arrival at the port registers

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_def $::env(DESIGN_DEF)
set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set clock_ports {clk pclk}

proc fail {message} {
  puts "port skew: $message"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach input [concat $design_def $sdc_file $spef_file] {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "no corner named $corner"
}

# Read the corner's libraries
# Each corner runs in a session of its own, so that every arrival belongs to that corner alone.
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_[dict get $corner_tags $corner]_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $design_def
set block [ord::get_db_block]

# Find out whether a clock tree is built
# Before the tree, each clock port drives the registers of its domain directly.
set tree_built 1
set root_pins [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port in $design_def"
  }
  set loads [[$bterm getNet] getITerms]
  puts "port skew: $port drives [llength $loads] pins directly"
  if {[llength $loads] > 16} {
    set tree_built 0
  }
  dict set root_pins $port [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}
set ::clock_tree_built $tree_built

# Read the constraints and the parasitics
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clock_kind "propagated through the built tree"
} else {
  set clock_kind "ideal, since the layout has no clock tree"
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "port skew: $corner corner, clocks $clock_kind, parasitics $parasitics"

# Time each clock from the first pins after its port
# This leaves out the driver that the constraints set on the port.
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set root_time [dict create]
foreach port $clock_ports {
  set times [lmap pin [dict get $root_pins $port] {midway $pin}]
  dict set root_time [get_full_name [get_property [lindex [dict get $root_pins $port] 0] clocks]] [tcl::mathfunc::min {*}$times]
}

# Name the port groups
set groups {
  {ms_* launch} {ms_ready} fanin
  {prim_* launch} {prim_valid prim_data* prim_count* prim_last} fanin
  {vtx_* launch} {vtx_valid vtx_data* vtx_last} fanin
  {apb_* launch} {apb_prdata* apb_pready apb_pslverr} fanin
  {ms_* capture} {ms_valid ms_data* ms_kind* ms_last} fanout
  {prim_* capture} {prim_ready} fanout
  {vtx_* capture} {vtx_ready} fanout
  {apb_* capture} {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} fanout
}

# Collect the edge-triggered registers
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}

# Measure each group
# A register's arrival is taken midway between its early and late value, so that the derates do not count as skew.
set rows {}
set failures 0
foreach {group patterns direction} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    fail "no port matches $patterns"
  }
  if {$direction eq "fanin"} {
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $ports -endpoints_only -only_cells]
  }
  set arrivals {}
  set clocks {}
  set others 0
  foreach cell $cells {
    if {![dict exists $registers [get_full_name $cell]]} {
      incr others
      continue
    }
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pins] != 1} {
      fail "[get_full_name $cell] has [llength $clock_pins] clock pins"
    }
    set clock [get_full_name [get_property [lindex $clock_pins 0] clocks]]
    if {[llength $clock] != 1 || ![dict exists $root_time $clock]} {
      fail "[get_full_name $cell] is clocked by '$clock'"
    }
    lappend clocks $clock
    lappend arrivals [expr {[midway [lindex $clock_pins 0]] - [dict get $root_time $clock]}]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $arrivals] == 0} {
    fail "no register on the paths of $group"
  }
  if {[llength $clocks] != 1} {
    fail "$group mixes the clocks $clocks"
  }
  set period [get_property [get_clocks $clocks] period]

  # Allow the larger of 5% of the period and 30 ps
  set budget [expr {max(0.05 * $period, 30.0)}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  if {!$tree_built} {
    set verdict ideal
  } elseif {$skew <= $budget} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "port skew: %s, %d ports, %d registers on %s, %d other path ends left out, skew %.1f ps" \
    $group [llength $ports] [llength $arrivals] $clocks $others $skew]
  lappend rows [format "%-16s %-5s %9d %-6s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $group $clocks [llength $arrivals] $corner $low $high $mean $skew $budget $verdict]
}

# Write the corner's rows
set output [open $report_file w]
puts $output "# layout $design_def"
puts $output "# $corner corner, clocks $clock_kind, parasitics $parasitics"
puts $output [join $rows \n]
close $output
puts "port skew: rows written to $report_file"

# Give the verdict
if {!$tree_built} {
  fail "no clock tree in $design_def, so the clocks are ideal and no insertion delay or skew was measured"
}
if {$failures > 0} {
  fail "$failures groups above their budget at the $corner corner"
}
puts "PASS"
