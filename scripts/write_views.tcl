# Hand-off views

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
puts "views: corner $corner into $out"

# Read the technology, the cells and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Read one corner's Liberty only, so that its view gets that corner's delays
if {$corner ne "none"} {
    foreach flavour {LVT SLVT} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}

# Read the routed design
read_def $::env(VIEW_DEF)

# Write the abstract and the netlist once
if {$corner eq "none"} {
    write_abstract_lef $out/mcp.lef
    write_verilog $out/mcp.v
    puts "views: wrote mcp.lef and mcp.v"
    exit
}

# Time the block with its tree and parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the timing model of this corner
write_timing_model -library_name mcp_$corner $out/mcp_$corner.lib
puts "views: wrote mcp_$corner.lib"
