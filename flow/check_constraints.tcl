# Constraint check

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# Record empty object queries
set ::empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
    if {[llength $found] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

# Read each mode's constraints
foreach sdc $::env(CONSTRAINT_FILES) {
  set ::empty_queries {}
  read_sdc $sdc
  if {[llength $::empty_queries] > 0} {
    puts "constraints: [file tail $sdc] names nothing in:"
    puts [join $::empty_queries \n]
    exit 1
  }
  puts "constraints: every object that [file tail $sdc] names is in the netlist"
}
