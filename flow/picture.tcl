# Layout picture

# Read the design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# Hide the grid, tracks and names
# A routed picture keeps its signal and clock wires, and a placed one shows cells alone.
set hidden {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names Misc/Instances/Pins}
if {![info exists ::env(WIRES)]} {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
