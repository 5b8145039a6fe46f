# Placed netlist

# Read the placed design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(PLACED_DEF)

# Write its logic
write_verilog $::env(NETLIST)
puts "placed netlist: wrote $::env(NETLIST)"
