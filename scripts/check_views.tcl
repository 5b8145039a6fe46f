# Routed block facts for the view check

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECK_MODE)
set result [open $::env(CHECK_RESULT) w]
puts "check-views: $mode session"

# Read the technology, the cells and the SRAM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Read the corner's Liberty alone
if {$mode ne "layout"} {
    foreach flavour {LVT SLVT} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${mode}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Write a rectangle of the layout in database units
proc put_box {kind name layer box} {
    puts $::result "$kind $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if {$mode eq "layout"} {
    puts $result "units [$block getDefUnits]"

    # List the routing layers
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            puts $result "routing [$layer getName]"
        }
    }

    # List the pins with their shapes
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                put_box pin "[$bterm getName] [$bterm getIoType]" [[$box getTechLayer] getName] $box
            }
        }
    }

    # List the SRAMs with their own obstructions, in the SRAM's own frame
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        lappend srams [$inst getBBox]
        put_box sram "[$inst getName] [$inst getOrient]" - [$inst getBBox]
        foreach box [$master getObstructions] {
            put_box sram_obstruction [$inst getName] [[$box getTechLayer] getName] $box
        }
    }

    # List the power grid's metal over the SRAMs
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set shapes {}
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {[$layer getType] ne "ROUTING"} continue
                        lappend shapes [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                    }
                } else {
                    lappend shapes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                foreach {layer rect} $shapes {
                    lassign $rect x1 y1 x2 y2
                    foreach sram $srams {
                        if {$x1 < [$sram xMax] && [$sram xMin] < $x2 && $y1 < [$sram yMax] && [$sram yMin] < $y2} {
                            puts $result "grid [$net getName] $layer $rect"
                            break
                        }
                    }
                }
            }
        }
    }
    close $result
    puts "check-views: layout facts written"
    exit
}

# Time the block under the model's own conditions
# The model sets port delays, port loads and derates aside and has no port driver, so the flat timing
# drops them too, keeps the 4 fF output load at which the model is read, and starts each path at zero.
set channel [open $::env(CHECK_SDC)]
set skipped {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_timing_derate)}
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] $skipped]
close $channel
set channel [file tempfile flat_sdc .sdc]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $flat_sdc
file delete $flat_sdc
read_spef $::env(CHECK_SPEF)

# Port groups and their clocks
set chain_ports {}
foreach chain {0 1 2 3 4 5 6} {
    lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
}
set port_clocks [list \
    clk [get_ports {ms_* prim_* vtx_*}] \
    clk [get_ports $chain_ports] \
    pclk [get_ports {apb_* scan_in[7] scan_out[7]}]]

# Convert a time from seconds to ps
proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# Find each input's setup and hold against its clock
# As in the model, the setup figure is the data arrival less the capture clock's latency plus the flop's
# setup time, and the hold figure is the latency less the early arrival plus the hold time.
foreach {clock ports} $port_clocks {
    foreach port [get_ports -quiet $ports -filter "direction == input"] {
        set_input_delay 0 -clock $clock $port
    }
}
foreach {clock ports} $port_clocks {
    foreach port [get_ports -quiet $ports -filter "direction == input"] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set worst [dict create]
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000 \
                -endpoint_path_count 1] {
                if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} continue
                set arrival [$path_end data_arrival_time]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                if {[$path_end min_max] eq "max"} {
                    set check setup
                    set figure [expr {$arrival - $latency + $margin}]
                } else {
                    set check hold
                    set figure [expr {$latency - $arrival + $margin}]
                }
                if {![dict exists $worst $check] || $figure > [dict get $worst $check]} {
                    dict set worst $check $figure
                }
            }
            dict for {check figure} $worst {
                puts $result "$check $name $edge $clock [ps $figure]"
            }
        }
    }
}
puts "check-views: $mode inputs timed"

# Find each output's clock-to-output delay
foreach {clock ports} $port_clocks {
    foreach port [get_ports -quiet $ports -filter "direction == input"] {
        unset_input_delay -clock $clock $port
    }
    foreach port [get_ports -quiet $ports -filter "direction == output"] {
        set_output_delay 0 -clock $clock $port
    }
}
foreach {clock ports} $port_clocks {
    foreach port [get_ports -quiet $ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000] {
                set arrival [$path_end data_arrival_time]
                if {$worst eq "" || $arrival > $worst} {
                    set worst $arrival
                }
            }
            if {$worst ne ""} {
                puts $result "output $name $edge $clock [ps $worst]"
            }
        }
    }
}
puts "check-views: $mode outputs timed"

# Find the reset pins' setup against each clock whose synchronizer they reach
# The constraints bound rst_n and presetn by a maximum delay that leaves out the clock latency, which a timing model
# cannot hold; the model gives a setup arc at the synchronizers' first flops instead, and so the bound is lifted here.
unset_path_exceptions -from [get_ports {rst_n presetn}]
foreach {clock port} {clk rst_n pclk rst_n pclk presetn} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
}
foreach port {rst_n presetn} {
    foreach edge {rise fall} {
        set worst [dict create]
        foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1] {
            if {![$path_end is_check]} continue
            set clock [get_name [$path_end target_clk]]
            set figure [expr {[$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin]}]
            if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
                dict set worst $clock $figure
            }
        }
        dict for {clock figure} $worst {
            puts $result "setup $port $edge $clock [ps $figure]"
        }
    }
}
puts "check-views: $mode reset pins timed"

# Find each combinational delay from an input port to an output port, unclocked
set outputs [get_ports -filter "direction == output" *]
foreach input [get_ports -filter "direction == input" *] {
    set input_name [get_full_name $input]
    if {$input_name in {clk pclk}} continue
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -unconstrained -from $input -${edge}_to $outputs -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
            set output_name [get_full_name [[$path_end vertex] pin]]
            puts $result "comb $output_name $edge $input_name [ps [$path_end data_arrival_time]]"
        }
    }
}
close $result
puts "check-views: $mode combinational arcs timed"
