# Moncalieri-MCP scan shift mode

# Core clock period in ps, from the grade's period file, which is read first
if {![info exists core_period]} {
    error "core_period is not set: read the grade's period file ahead of [info script]"
}

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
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
# Shift holds both high, so every flop but the reset synchronizers takes its scan input and the synchronized resets stay inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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

# Ports on the core clock
set core_inputs [get_ports {ms_valid ms_data* ms_kind* ms_last prim_ready vtx_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ms_ready prim_valid prim_data* prim_count* prim_last vtx_valid vtx_data* vtx_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on the APB clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# APB to core crossing
# The commit request and the shadow bank reach clk as in functional mode, and the tester's two clocks have no fixed phase.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB crossing
# The commit acknowledge reaches pclk as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
