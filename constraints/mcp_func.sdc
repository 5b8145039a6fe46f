# Moncalieri-MCP functional mode

# Core clock period in ps, from the grade's period file, which is read first
if {![info exists core_period]} {
    error "core_period is not set: read the grade's period file ahead of [info script]"
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays are derated by 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Test inputs
# Normal operation holds both low, so the scan flops take their data inputs and the synchronized resets act.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The specification gives every port, the clocks among them, the same driver and load.
# On an input the load stands for the parent's wire to the pin, and the hand-off views are written without the driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Export input, west edge
set export_inputs [get_ports {ms_valid ms_data* ms_kind* ms_last}]
set_input_delay {*}$core_clock -max 445 $export_inputs
set_input_delay {*}$core_clock -min 0 $export_inputs
set_output_delay {*}$core_clock -max 445 [get_ports ms_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ms_ready]

# Primitive output, east edge
set primitive_outputs [get_ports {prim_valid prim_data* prim_count* prim_last}]
set_input_delay {*}$core_clock -max 355 [get_ports prim_ready]
set_input_delay {*}$core_clock -min 0 [get_ports prim_ready]
set_output_delay {*}$core_clock -max 355 $primitive_outputs
set_output_delay {*}$core_clock -min 0 $primitive_outputs

# Vertex output, east edge
set vertex_outputs [get_ports {vtx_valid vtx_data* vtx_last}]
set_input_delay {*}$core_clock -max 355 [get_ports vtx_ready]
set_input_delay {*}$core_clock -min 0 [get_ports vtx_ready]
set_output_delay {*}$core_clock -max 355 $vertex_outputs
set_output_delay {*}$core_clock -min 0 $vertex_outputs

# APB, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan pins, south edge
# Chains 0 to 6 shift on clk and chain 7 on pclk. They carry no data in this mode and take the budgets of the other ports on their clock.
set core_scan_pins [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 445 $core_scan_pins
set_input_delay {*}$core_clock -min 0 $core_scan_pins
set_output_delay {*}$core_clock -max 445 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# The router's timer takes a register whose only path starts at a port without an input delay for unconstrained, so each reset has a zero input delay on its own clock. The bound below replaces that clock's requirement.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n and presetn are asynchronous to both clocks and reach only the first stages of their reset synchronizers, rst_n those on clk and on pclk.
# The handshake ports are gated by the synchronized reset, so no port path starts at either pin.
# Each path is bounded to one core clock period, so that the synchronizers that one reset feeds see it within a cycle of each other, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB to core crossing
# The commit request enters a two-flop synchronizer on clk, and the shadow bank is copied only after the synchronized request, while the bank is held. Both are bounded to one core clock period, with no phase relation to time.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB crossing
# The commit acknowledge enters a two-flop synchronizer on pclk, bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
