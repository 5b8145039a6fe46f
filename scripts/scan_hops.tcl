# Shift paths at the fast corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_def $::env(DESIGN_DEF)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)

proc fail {message} {
  puts "scan hops: $message"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach input [list $design_def $spef_file $sdc_file] {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}

# Read the fast corner and the routed layout
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $design_def
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file

# Find each scan input's launching flop
# The scan input's driver is followed back through buffers. A step between flops is counted by the clock nets at both ends and by the clock arrivals there.
set same_leaf 0
set hops 0
set skews {}
set slacks {}
foreach pin [get_pins -hierarchical */SI] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  while {[llength $driver] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    continue
  }
  set launch [get_cells -of_objects $driver]
  set capture [get_cells -of_objects $pin]
  set launch_clock [get_pins -of_objects $launch -filter "is_clock"]
  set capture_clock [get_pins -of_objects $capture -filter "is_clock"]
  if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} {
    continue
  }
  incr hops
  if {[get_full_name [get_nets -of_objects $launch_clock]] eq [get_full_name [get_nets -of_objects $capture_clock]]} {
    incr same_leaf
  }
  lappend skews [expr {[get_property $capture_clock arrival_min_rise] - [get_property $launch_clock arrival_min_rise]}]
  lappend slacks [get_property $pin slack_min]
}
if {$hops == 0} {
  fail "no step between flops found"
}

# Summarize
proc share {values test} {
  set count 0
  foreach value $values {
    if {[expr $test]} {
      incr count
    }
  }
  return $count
}
set skews [lsort -real $skews]
set slacks [lsort -real $slacks]
puts [format "scan hops: %d steps between flops, %d on one clock leaf (%.1f%%)" $hops $same_leaf [expr {100.0 * $same_leaf / $hops}]]
puts [format "scan hops: capture minus launch clock arrival %.1f to %.1f ps, median %.1f ps" \
  [lindex $skews 0] [lindex $skews end] [lindex $skews [expr {[llength $skews] / 2}]]]
puts [format "scan hops: %d steps with the capture clock 5 ps or more late, %d with 10 ps or more" \
  [share $skews {$value >= 5.0}] [share $skews {$value >= 10.0}]]
puts [format "scan hops: hold slack %.1f to %.1f ps, median %.1f ps, %d below 0" \
  [lindex $slacks 0] [lindex $slacks end] [lindex $slacks [expr {[llength $slacks] / 2}]] [share $slacks {$value < 0.0}]]
puts "PASS"
