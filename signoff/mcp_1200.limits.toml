# Moncalieri-MCP sign-off limits, speed grade 1.2 GHz

kind = "block"
kit = "asap7"

# Twice the planned size of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# Crossings bounded by one core clock period
max_delay_ns = 0.833

# Core clock at 1.2 GHz and APB clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Port budgets keep the absolute delays of the neighbours, which do not scale with the period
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
# 4 mW per SRAM at 1.125 GHz, scaled with the clock to 1.2 GHz
macro_mw.fakeram7_64x256 = 4.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained rate, from the workload run's FIGURE line cycles_per_meshlet
[[goal]]
figure = "bench_cycles_per_meshlet"
max = 80

# The outline of release 1.0, so that this grade drops into the same place: the bounding box of the L, 291.06 x 207.90 um
[[goal]]
figure = "die_area_um2"
min = 60511
max = 60512

