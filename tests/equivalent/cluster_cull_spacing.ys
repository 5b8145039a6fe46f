# Cluster cull unit with the compare stage's d_valid as an output
read_slang --top mcp_cluster_cull --single-unit --ignore-assertions mcp_pkg.sv ICGx1_ASAP7_75t_L.sv mcp_clock_gate.sv mcp_cluster_subtract.sv mcp_cluster_multiplier.sv mcp_cluster_align.sv mcp_cluster_compress.sv mcp_cluster_lza.sv mcp_cluster_normalize.sv mcp_cluster_round.sv mcp_cluster_compare.sv mcp_cluster_cull.sv
proc
cd mcp_cluster_cull
rename -output u_compare.d_valid compare_d_valid
cd ..

# Property wrapper
read_verilog -sv -formal cluster_cull_spacing.sv
hierarchy -top cluster_cull_spacing
proc
flatten
memory -nomap
opt -fast
