# Cluster cull unit with the compare stage's pass strobes and the anticipated position as outputs
read_slang --top mcp_cluster_cull --single-unit --ignore-assertions mcp_pkg.sv ICGx1_ASAP7_75t_L.sv mcp_clock_gate.sv mcp_cluster_subtract.sv mcp_cluster_multiplier.sv mcp_cluster_align.sv mcp_cluster_compress.sv mcp_cluster_lza.sv mcp_cluster_normalize.sv mcp_cluster_round.sv mcp_cluster_compare.sv mcp_cluster_cull.sv
proc
cd mcp_cluster_cull

# Check that the anticipated position reaches only the stages the chain and masking tasks model
# Of the unit's outputs it must reach result_reject alone.
select -assert-min 1 w:anticipated %co* o:result_reject %i
select -assert-none w:anticipated %co* o:* %i o:result_reject %d
select -assert-none w:anticipated %co* c:* %i c:$driver$anticipated_q t:$buf %u a:src=*mcp_cluster_normalize.sv* %u a:src=*mcp_cluster_round.sv* %u a:src=*mcp_cluster_compare.sv* %u a:src=*mcp_cluster_multiplier.sv* %u %d

rename -output u_compare.d_valid compare_d_valid
rename -output u_compare.s_valid compare_s_valid
rename -output anticipated lza_position
cd ..
