# Picture of a metal-only change: the changed nets and the taken spares over the routed layout

# Read the design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# The taken spares, one '<instance> <master> <label>' a line of the change's list
set taken {}
set file [open $::env(ECO_SPARES)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend taken [lindex $line 0]
}
close $file
if {[llength $taken] == 0} {
  error "picture: no spares in $::env(ECO_SPARES)"
}

# The area that holds them and every pin of their nets, with a margin
set xs {}
set ys {}
set nets {}
foreach name $taken {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
set margin [expr {10 * $units}]
set die [$block getDieArea]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($units)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($units)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($units)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]
puts [format "picture: %d spares and %d nets in (%.1f %.1f) to (%.1f %.1f) um" [llength $taken] [llength $nets] $x0 $y0 $x1 $y1]

# Highlight the spares in one colour and their nets in another; tie nets keep their place but show where a spare left them
foreach name $taken {
  select -name $name -type Inst -highlight 3
}
foreach name $nets {
  select -name $name -type Net -highlight 1
}

# Hide the grid, the tracks, the names and the other wires, so that the change stands out over the cells
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names Misc/Instances/Pins}
set options {}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.05 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
