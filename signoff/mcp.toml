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

# Scan pins in functional mode
# They carry no data there and take the budgets of the other ports on their chain's clock, pclk for chain 7.
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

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

# Commit handshake and shadow bank
[[crossing]]
scheme = "synchroniser"
from = ["u_view_state.shadow_side.commit_request*", "u_view_state.shadow_side.commit_abort*", "u_view_state.bank_side.commit_ack*"]
reason = "four-phase commit handshake, each signal through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_view_state.shadow_side.word*"]
reason = "the shadow bank holds still from the commit request until the acknowledge returns, and the synchronized request enables the copy"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and scan_out is tied low until then"
