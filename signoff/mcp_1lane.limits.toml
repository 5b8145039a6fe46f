# Moncalieri-MCP sign-off limits, derivative with one cull lane

kind = "block"
kit = "asap7"

# Twice the derivative's planned size of about 45,000 cells
cells = 90000

[limits]
ir_drop_pct = 3

[timing]
# Crossings bounded by one core clock period
max_delay_ns = 0.889

# Core clock at 1.125 GHz and APB clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Export input, west edge
[[timing.port]]
name = "ms_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Primitive and vertex outputs, east edge
[[timing.port]]
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[power]
# 4 mW per SRAM for the drop analysis
macro_mw.fakeram7_64x256 = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained rate with one lane, from the workload run's FIGURE line cycles_per_meshlet
[[goal]]
figure = "bench_cycles_per_meshlet"
max = 140

# The L from 50% utilization with one lane: H of 178.2, 180.9 or 183.6 um, bounding box 1.4 H x H
[[goal]]
figure = "die_area_um2"
min = 44400
max = 47200
