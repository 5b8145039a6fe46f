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

# Faults of the own checks
[[fault]]
name = "unreset_vertex_word"
patch = "tests/faults/unreset_vertex_word.patch"
command = "make xstate -o build/mcp/synth.v"
says = "ERROR vtx_valid is unknown: x"
needs = ["build/mcp/synth.v"]

[[fault]]
name = "slvt_logic"
build = '''sed -i -E '/^ +- [^ ]+ (SDF|DFF|ICG)/!s/^( +- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L /\1SL /' build/mcp/final.def'''
command = "make slvt-share SLVT_DESIGN=build/mcp/final.def"
says = "is above 28%"
needs = ["build/mcp/final.def"]

[[fault]]
name = "late_port_clock"
build = "python3 tests/faults/late_port_clock.py build/mcp/final.def u_input.skid_valid"
command = "make port-skew PORT_SKEW_DEF=build/mcp/final.def PORT_SKEW_SPEF=build/flow/results/asap7/mcp/base/6_final.spef"
says = "above their budget at the slow corner"
needs = ["build/mcp/final.def", "build/flow/results/asap7/mcp/base/6_final.spef"]

[[fault]]
name = "scan_chain_cut"
build = '''sed -i "0,/[.]SI([^)]*)/s//.SI(1'b0)/" build/mcp/final.v'''
command = "make scan-shift SCAN_NETLIST=build/mcp/final.v"
says = "FAIL: 1 of 8 chains broken or not stitched"
needs = ["build/mcp/final.v"]

[[fault]]
name = "packer_lag"
patch = "tests/faults/packer_lag.patch"
command = "make remap-bound"
says = "ERROR meshlet 9: first beat 7 cycles after its last lane result, bound 6"

[[fault]]
name = "index_sram_moved"
build = "sed -i 's/^\\( *- u_index_copy[.]memory fakeram7_64x256 + FIXED ( \\)145530 /\\1135530 /' build/flow/results/asap7/mcp/base/3_place.def"
command = "make check-floorplan -o build/flow/results/asap7/mcp/base/3_place.def LAYOUT_PLACED_DEF=build/flow/results/asap7/mcp/base/3_place.def"
says = "FAIL sram_IX: at (135.530, 57.120) R0, fixed"
needs = ["build/flow/results/asap7/mcp/base/3_place.def"]

# Faults of the view check
[[fault]]
name = "moved_view_pin"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/views/mcp.lef'); t = p.read_text(); j = t.index(' RECT ', t.index('PIN ms_data[0]')) + 1; k = t.index(';', j); x = t[j:k].split(); x[2:5:2] = [f'{float(v) + 1:g}' for v in x[2:5:2]]; p.write_text(t[:j] + ' '.join(x) + ' ' + t[k:])"'''
command = "make check-views"
says = "check-views: FAIL (lef pins)"
needs = ["build/views/mcp.lef", "build/views/mcp_SS.lib", "build/views/mcp_FF.lib", "build/views/mcp_final.v", "build/mcp/final.def", "build/mcp/final.v", "build/mcp/synth.v", "build/flow/results/asap7/mcp/base/6_final.spef"]

[[fault]]
name = "shifted_view_arc"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/views/mcp_SS.lib'); t = p.read_text(); i = t.index('values(', t.index('setup_rising', t.index('ms_data[0]'))) + 8; k = t.index(')', i) - 1; p.write_text(t[:i] + f'{float(t[i:k]) + 20:.5f}' + t[k:])"'''
command = "make check-views"
says = "check-views: FAIL (liberty SS)"
needs = ["build/views/mcp.lef", "build/views/mcp_SS.lib", "build/views/mcp_FF.lib", "build/views/mcp_final.v", "build/mcp/final.def", "build/mcp/final.v", "build/mcp/synth.v", "build/flow/results/asap7/mcp/base/6_final.spef"]

[[fault]]
name = "shifted_comb_arc"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/views/mcp_SS.lib'); t = p.read_text(); i = t.index('values(', t.index('cell_rise', t.index('combinational', t.index('pin(' + chr(34) + 'apb_pready' + chr(34) + ')')))) + 8; k = t.index(chr(34), i); p.write_text(t[:i] + ','.join(f'{float(v) + 20:.5f}' for v in t[i:k].split(',')) + t[k:])"'''
command = "make check-views"
says = "apb_pready comb rise to apb_penable: model"
needs = ["build/views/mcp.lef", "build/views/mcp_SS.lib", "build/views/mcp_FF.lib", "build/views/mcp_final.v", "build/mcp/final.def", "build/mcp/final.v", "build/mcp/synth.v", "build/flow/results/asap7/mcp/base/6_final.spef"]

[[fault]]
name = "shifted_reset_arc"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/views/mcp_SS.lib'); t = p.read_text(); i = t.index('values(', t.index('rise_constraint', t.index('pin(' + chr(34) + 'rst_n' + chr(34) + ')'))) + 8; k = t.index(chr(34), i); p.write_text(t[:i] + ','.join(f'{float(v) + 20:.5f}' for v in t[i:k].split(',')) + t[k:])"'''
command = "make check-views"
says = "rst_n setup rise to clk: model"
needs = ["build/views/mcp.lef", "build/views/mcp_SS.lib", "build/views/mcp_FF.lib", "build/views/mcp_final.v", "build/mcp/final.def", "build/mcp/final.v", "build/mcp/synth.v", "build/flow/results/asap7/mcp/base/6_final.spef"]

# Faults of the spare check
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare_cluster.py build/mcp/final.def c050"
command = "make spares"
says = "cluster c050: missing"
needs = ["build/mcp/final.def", "build/mcp/final.v"]

[[fault]]
name = "spare_input_on_logic"
build = "python3 tests/faults/spare_input_on_logic.py build/mcp/final.v"
command = "make spares"
says = "not on a tie cell"
needs = ["build/mcp/final.def", "build/mcp/final.v"]

# Fault of the footprint check
[[fault]]
name = "moved_footprint_pin"
build = '''python3 -c "import pathlib; p = pathlib.Path('build/views/mcp.lef'); t = p.read_text(); j = t.index(' RECT ', t.index('PIN vtx_data[0]')) + 1; k = t.index(';', j); x = t[j:k].split(); x[1:4:2] = [f'{float(v) + 0.2:g}' for v in x[1:4:2]]; p.write_text(t[:j] + ' '.join(x) + ' ' + t[k:])"'''
command = "make footprint"
says = "footprint: FAIL (pins)"
needs = ["build/views/mcp.lef"]

# Hand-off views, committed as generated files
[[rebuilt]]
committed = "views/mcp.lef"
built = "build/views/mcp.lef"

[[rebuilt]]
committed = "views/mcp_SS.lib"
built = "build/views/mcp_SS.lib"

[[rebuilt]]
committed = "views/mcp_FF.lib"
built = "build/views/mcp_FF.lib"
