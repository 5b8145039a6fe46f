# Moncalieri-MCP synthesis

lassign $argv out_dir lanes level sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count 4
puts "synthesis: LANES=$lanes, LEVEL=$level, [llength $rtl_files] source files, results in $out_dir"

# Read the SS libraries, LVT first and the SRAM last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/fakeram7_64x256.lib]
foreach library $libraries {
    read_liberty $library
}

# Record the libraries for the equivalence check
set listing [open $out_dir/liberty.txt w]
puts $listing [join $libraries \n]
close $listing

# Bar flops without a scan twin, scan flops and the cells that the layout bars
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, so that their cells carry the unit's instance name
set_keep_hierarchy {mcp_input mcp_slot_control mcp_cluster_cull mcp_view_state mcp_triangle_fetch mcp_lane mcp_compact mcp_vertex_out}

# Read the RTL and the functional constraints
read_rtl -top mcp -parameter LANES=$lanes -parameter LEVEL=$level $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
puts "synthesis: mapping"
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt

# Write the flat netlist
write_netlist -flat -paths $out_dir/synth.v
puts "synthesis: wrote $out_dir/synth.v"

# Count cells by unit instance
# Gates that synthesis makes are named after the kept instance that holds them, which finds the units.
set netlist [open $out_dir/synth.v]
set instances {}
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s+[A-Za-z0-9_]+\s+\\?(\S+)\s+\(} $line -> instance]} {
        lappend instances $instance
    }
}
close $netlist
set units {}
foreach instance $instances {
    if {[regexp {^(.+)\._[0-9]+_$} $instance -> unit] && $unit ni $units} {
        lappend units $unit
    }
}
set counts [dict create]
foreach instance $instances {
    set owner top
    foreach unit $units {
        if {[string first $unit. $instance] == 0} {
            set owner $unit
        }
    }
    dict incr counts $owner
}
set table [open $out_dir/unit_cells.txt w]
dict for {unit count} $counts {
    puts $table "$unit $count"
}
close $table
puts "synthesis: [llength $instances] cells, counted by unit in $out_dir/unit_cells.txt"
