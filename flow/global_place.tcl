# After global placement

# Lift the east arm screen
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Add the spare clusters
# Their flops join the chains and the scan enable tree below.
source $::env(LAYOUT_DIR)/spares.tcl

# Stitch the scan chains
source $::env(LAYOUT_DIR)/scan_stitch.tcl

# Build the scan enable tree
source $::env(LAYOUT_DIR)/scan_enable.tcl

# Move clk to its flops' centroid
# A level that keeps a reference footprint leaves clk where the reference has it. Spare flops never move it.
if {[info exists ::env(PIN_FOOTPRINT)]} {
  puts "global place: clk pin kept where [file tail $::env(PIN_FOOTPRINT)] has it"
} else {
  set centroid_x 0.0
  set logic_flops 0
  foreach flop $core_flops {
    if {![string match spare_* [[lindex $flop 0] getName]]} {
      set centroid_x [expr {$centroid_x + [lindex $flop 1]}]
      incr logic_flops
    }
  }
  set centroid_x [expr {$centroid_x / $logic_flops / $dbu}]
  place_pin -pin_name clk -layer M5 -location [list $centroid_x 0] -force_to_die_boundary
  puts [format "global place: clk pin moved to x %.2f um" $centroid_x]
}

# Report setup slack
# Setup is worst at the slow corner, whose paths the report shows.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -digits 1 >> $report

# Report SRAM input paths
# They will lose about 110 ps to the early SRAM clock once the tree is built.
set sram_inputs [get_pins -of_objects [get_cells -filter {ref_name == fakeram7_64x256} *] -filter {direction == input}]
report_checks -path_delay max -corner slow -to $sram_inputs -group_path_count 10 -format end >> $report
puts "global place: [exec head -2 $report | tr \n { }]"

# Fail on unconstrained endpoints
set unconstrained $::env(REPORTS_DIR)/3_3_place_gp_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained
if {[file size $unconstrained] > 0} {
  puts "global place: unconstrained endpoints, listed in $unconstrained"
  puts [exec head -20 $unconstrained]
  exit 1
}
