# Global route layers

# Route signals on M2 to M7 and clocks from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep tracks in hand for detailed routing
# The SRAM pin edges fill the horizontal layers, M4 beside the pins and M6 above, and the M6 straps already take an eighth of that layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# Leave shift paths to their own repair
# They were repaired after the clock tree at SCAN_HOLD_SLACK_MARGIN, and the repair after global routing takes the functional margin.
# With ROUTE_LEAF_STEPS set, the steps between clock leaves are repaired here again, on routed clock wires.
# A step between two clock gates' branches lost over 18 ps of hold from the estimate after the tree to sign-off.
set scan_inputs [get_pins -hierarchical */SI]
if {[info exists ::env(ROUTE_LEAF_STEPS)]} {
  source $::env(LAYOUT_DIR)/scan_steps.tcl
  set same_leaf [same_leaf_scan_inputs $scan_inputs]
  puts "global route: [expr {[llength $scan_inputs] - [llength $same_leaf]}] steps between clock leaves take the functional margin"
  set scan_inputs $same_leaf
}
set_false_path -hold -to $scan_inputs

