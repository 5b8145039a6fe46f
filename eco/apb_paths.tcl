# Worst APB paths of a routed layout: setup at SS and hold at FF, through the ports that the ID register touches
# Read by make eco-apb-paths for a metal revision and for its base, so that the run record compares them.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set delay $::env(PATH_DELAY)
foreach input [list $::env(DESIGN_DEF) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file exists $input]} {
    puts "apb paths: $input is missing"
    puts "FAIL"
    exit 1
  }
}

# Read one corner and the routed layout
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*] {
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
read_def $::env(DESIGN_DEF)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

# The read data and error outputs, and the inputs that the read strobe takes
# The timer gives times in the kit's unit, ps.
set outputs [get_ports {apb_prdata[*] apb_pslverr}]
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*]}]
foreach {label options} [list "to the read data and error" [list -to $outputs] "from the strobe inputs" [list -from $inputs]] {
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "apb paths: no $delay path $label"
    puts "FAIL"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "apb paths: %s at %s, worst %s path %s: %s to %s, slack %.1f ps" $delay $corner $delay $label \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
report_checks -path_delay $delay -to $outputs -group_path_count 1 -fields {fanout} -digits 1 > $::env(REPORT)
puts "apb paths: written to $::env(REPORT)"
