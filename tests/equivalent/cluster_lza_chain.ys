# Chain of anticipation, normalization and rounding beside its mutant copy
read_verilog -sv -formal cluster_lza_chain.sv
hierarchy -top cluster_lza_chain
proc
flatten
memory
opt -full
