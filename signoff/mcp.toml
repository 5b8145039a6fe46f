# Moncalieri-MCP sign-off

include = "signoff/mcp.limits.toml"
design = "design.json"

[files]
synth = "build/mcp/synth.v"
def = "build/mcp/final.def"
gds = "build/mcp/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_shift.sdc"]

# SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous at the pin, synchronized on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive in shift, so the raw resets reach only the synchronizers, which stay out of the chains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and scan_out is tied low until then"
