# Scan enable timing in shift mode

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_def $::env(DESIGN_DEF)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set shift_period 10000.0

proc fail {message} {
  puts "scan enable: $message"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach input [list $design_def $spef_file $sdc_file] {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}

# Read the slow corner and the routed layout
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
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

# Time scan_en as data
# Shift mode holds it at 1, so its case is lifted here and it launches from the core clock's port edge.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

# Walk the tree
set levels 0
set buffers 0
set widest 0
set nets [get_nets scan_en]
set loads {}
while {[llength $nets] > 0} {
  set next_nets {}
  foreach net $nets {
    set pins [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $pins])}]
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        incr buffers
        lappend next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  if {[llength $next_nets] > 0} {
    incr levels
  }
  set nets $next_nets
}
if {[llength $loads] == 0} {
  fail "scan_en reaches no load"
}

# Check that the tree reaches every scan enable pin
# Logic that repair put on the net, such as a pair of inverters, hides the pins behind it from the walk.
set enable_pins [get_pins -hierarchical */SE]
set reached 0
set others {}
foreach pin $loads {
  if {[get_property $pin lib_pin_name] eq "SE"} {
    incr reached
  } else {
    lappend others [get_full_name $pin]
  }
}
puts [format "scan enable: %d of %d scan enable pins reached through buffers alone" $reached [llength $enable_pins]]

# Measure arrival and transition at every scan enable pin
set latest 0.0
set earliest 1e9
set slowest 0.0
foreach pin $enable_pins {
  set arrival [get_property $pin arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
}
puts [format "scan enable: %d loads through %d buffers in %d levels, at most %d pins a net" \
  [llength $loads] $buffers $levels $widest]
puts [format "scan enable: insertion delay %.1f to %.1f ps, transition at most %.1f ps at SS" $earliest $latest $slowest]
puts [format "scan enable: %.1f%% of the %.0f ps shift period" [expr {100.0 * $latest / $shift_period}] $shift_period]
if {$levels < 2} {
  fail "scan_en drives its loads without a tree"
}
if {$reached < [llength $enable_pins]} {
  fail "[expr {[llength $enable_pins] - $reached}] scan enable pins lie behind other cells than buffers, such as [lindex $others 0]"
}
puts "PASS"
