# Moncalieri-MCP sign-off, mcp_m1: metal revision 1 of mcp
# The base's release 1.3 layout with the read-only ID register at 0x0F8 on its spare cells, made by eco/eco.mk.
# The limits are the base's, unchanged; the RTL and bench are the patched copies that make writes, and the resynthesized copy is the reference netlist.

include = "signoff/mcp.limits.toml"
design = "design_m1.json"

[files]
synth = "build/mcp_m1/synth.v"
def = "build/mcp_m1/final.def"
gds = "build/mcp_m1/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mcp_period.sdc", "constraints/mcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_period.sdc", "constraints/mcp_shift.sdc"]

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

# The base: release 1.3's final DEF of mcp, which make compares with its recorded hashes before the change
# Only metal and vias may change, and M8, M9 and V8, which carry only power, not at all.
[frozen]
start = "build/mcp/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]

# Targets of the metal-only change
# No cell added, removed, resized or moved: spare gates and tie cells only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The level's ID value, 0x4D430201, read at 0x0F8 by the commit run
[[goal]]
figure = "bench_id_register"
min = 1296237057
max = 1296237057

# Hold at least the parent's reserve of 6 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Setup within 5 ps of the base's +43.5 ps at release 1.3
[[goal]]
figure = "setup_slack_ns"
min = 0.0385

# Faults of the own checks
[[fault]]
name = "unreset_vertex_word"
patch = "tests/faults/unreset_vertex_word.patch"
command = "make GRADE=mcp_m1 xstate -o build/mcp_m1/synth.v"
says = "ERROR vtx_valid is unknown: x"
needs = ["build/mcp_m1/synth.v"]

[[fault]]
name = "slvt_logic"
build = '''sed -i -E '/^ +- [^ ]+ (SDF|DFF|ICG)/!s/^( +- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L /\1SL /' build/mcp_m1/final.def'''
command = "make GRADE=mcp_m1 slvt-share SLVT_DESIGN=build/mcp_m1/final.def"
says = "is above 28%"
needs = ["build/mcp_m1/final.def"]

[[fault]]
name = "late_port_clock"
build = "python3 tests/faults/late_port_clock.py build/mcp_m1/final.def u_input.skid_valid"
command = "make GRADE=mcp_m1 port-skew PORT_SKEW_DEF=build/mcp_m1/final.def PORT_SKEW_SPEF=build/flow/results/asap7/mcp/base_m1/6_final.spef"
says = "above their budget at the slow corner"
needs = ["build/mcp_m1/final.def", "build/flow/results/asap7/mcp/base_m1/6_final.spef"]

[[fault]]
name = "scan_chain_cut"
build = '''sed -i "0,/[.]SI([^)]*)/s//.SI(1'b0)/" build/mcp_m1/final.v'''
command = "make GRADE=mcp_m1 scan-shift SCAN_NETLIST=build/mcp_m1/final.v"
says = "FAIL: 1 of 8 chains broken or not stitched"
needs = ["build/mcp_m1/final.v"]

[[fault]]
name = "packer_lag"
patch = "tests/faults/packer_lag.patch"
command = "make GRADE=mcp_m1 remap-bound"
says = "ERROR meshlet 9: first beat 7 cycles after its last lane result, bound 6"

# Faults of the view check
[[fault]]
name = "moved_view_pin"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/mcp_m1/views/mcp.lef'); t = p.read_text(); j = t.index(' RECT ', t.index('PIN ms_data[0]')) + 1; k = t.index(';', j); x = t[j:k].split(); x[2:5:2] = [f'{float(v) + 1:g}' for v in x[2:5:2]]; p.write_text(t[:j] + ' '.join(x) + ' ' + t[k:])"'''
command = "make GRADE=mcp_m1 check-views"
says = "check-views: FAIL (lef pins)"
needs = ["build/mcp_m1/views/mcp.lef", "build/mcp_m1/views/mcp_SS.lib", "build/mcp_m1/views/mcp_FF.lib", "build/mcp_m1/views/mcp_final.v", "build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/synth.v", "build/flow/results/asap7/mcp/base_m1/6_final.spef"]

[[fault]]
name = "shifted_view_arc"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/mcp_m1/views/mcp_SS.lib'); t = p.read_text(); i = t.index('values(', t.index('setup_rising', t.index('ms_data[0]'))) + 8; k = t.index(')', i) - 1; p.write_text(t[:i] + f'{float(t[i:k]) + 20:.5f}' + t[k:])"'''
command = "make GRADE=mcp_m1 check-views"
says = "check-views: FAIL (liberty SS)"
needs = ["build/mcp_m1/views/mcp.lef", "build/mcp_m1/views/mcp_SS.lib", "build/mcp_m1/views/mcp_FF.lib", "build/mcp_m1/views/mcp_final.v", "build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/synth.v", "build/flow/results/asap7/mcp/base_m1/6_final.spef"]

[[fault]]
name = "shifted_comb_arc"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/mcp_m1/views/mcp_SS.lib'); t = p.read_text(); i = t.index('values(', t.index('cell_rise', t.index('combinational', t.index('pin(' + chr(34) + 'apb_pready' + chr(34) + ')')))) + 8; k = t.index(chr(34), i); p.write_text(t[:i] + ','.join(f'{float(v) + 20:.5f}' for v in t[i:k].split(',')) + t[k:])"'''
command = "make GRADE=mcp_m1 check-views"
says = "apb_pready comb rise to apb_penable: model"
needs = ["build/mcp_m1/views/mcp.lef", "build/mcp_m1/views/mcp_SS.lib", "build/mcp_m1/views/mcp_FF.lib", "build/mcp_m1/views/mcp_final.v", "build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/synth.v", "build/flow/results/asap7/mcp/base_m1/6_final.spef"]

[[fault]]
name = "shifted_reset_arc"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/mcp_m1/views/mcp_SS.lib'); t = p.read_text(); i = t.index('values(', t.index('rise_constraint', t.index('pin(' + chr(34) + 'rst_n' + chr(34) + ')'))) + 8; k = t.index(chr(34), i); p.write_text(t[:i] + ','.join(f'{float(v) + 20:.5f}' for v in t[i:k].split(',')) + t[k:])"'''
command = "make GRADE=mcp_m1 check-views"
says = "rst_n setup rise to clk: model"
needs = ["build/mcp_m1/views/mcp.lef", "build/mcp_m1/views/mcp_SS.lib", "build/mcp_m1/views/mcp_FF.lib", "build/mcp_m1/views/mcp_final.v", "build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/synth.v", "build/flow/results/asap7/mcp/base_m1/6_final.spef"]

# Faults of the spare check
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare_cluster.py build/mcp_m1/final.def c050"
command = "make GRADE=mcp_m1 spares"
says = "cluster c050: missing"
needs = ["build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/eco_spares.txt"]

[[fault]]
name = "spare_input_on_logic"
build = "python3 tests/faults/spare_input_on_logic.py build/mcp_m1/final.v --taken build/mcp_m1/eco_spares.txt"
command = "make GRADE=mcp_m1 spares"
says = "not on a tie cell"
needs = ["build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/eco_spares.txt"]

[[fault]]
name = "spare_clock_gated"
build = "python3 tests/faults/spare_clock_gated.py build/mcp_m1/final.v"
command = "make GRADE=mcp_m1 spares"
says = "CLK: on a gated clock"
needs = ["build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/eco_spares.txt"]

[[fault]]
name = "spare_se_on_tie"
build = "python3 tests/faults/spare_se_on_tie.py build/mcp_m1/final.v"
command = "make GRADE=mcp_m1 spares"
says = "SE: on a tie cell"
needs = ["build/mcp_m1/final.def", "build/mcp_m1/final.v", "build/mcp_m1/eco_spares.txt"]

# Fault of the footprint check
[[fault]]
name = "moved_footprint_pin"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/mcp_m1/views/mcp.lef'); t = p.read_text(); j = t.index(' RECT ', t.index('PIN vtx_data[0]')) + 1; k = t.index(';', j); x = t[j:k].split(); x[1:4:2] = [f'{float(v) + 0.2:g}' for v in x[1:4:2]]; p.write_text(t[:j] + ' '.join(x) + ' ' + t[k:])"'''
command = "make GRADE=mcp_m1 footprint"
says = "footprint: FAIL (pins)"
needs = ["build/mcp_m1/views/mcp.lef"]

# Hand-off views of the metal revision, committed as generated files
[[rebuilt]]
committed = "views/mcp_m1/mcp.lef"
built = "build/mcp_m1/views/mcp.lef"

[[rebuilt]]
committed = "views/mcp_m1/mcp_SS.lib"
built = "build/mcp_m1/views/mcp_SS.lib"

[[rebuilt]]
committed = "views/mcp_m1/mcp_FF.lib"
built = "build/mcp_m1/views/mcp_FF.lib"
