# Layout picture

# Read the placed design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(PLACED_DEF)

# Draw without grid and wires
set options {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $option false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
