# Miter of the compare stage and its mutant copy
read_verilog -sv -formal cluster_compare_miter.sv
hierarchy -top cluster_compare_miter
proc
flatten

# Merge the registers that both copies hold alike, so that both start from one state
opt -full
select -list t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$dlatch
