# Power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
define_pdn_grid -name block -voltage_domains CORE -pins M9

# Add the rails
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins

# Add the M5 and M6 straps
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the main mesh
# The M8 straps lie in the gaps between M6 straps, so that the via stacks from M5 land on M6 clear of the other supply.
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.749
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.7

# Connect the layers
# V6 in the stack through M7 and V8 need wider cut pitches than the generated arrays, or their spacing rules fail.
# A stack under a 1.6 um M8 strap keeps to six rows of cuts, since a full array leaves an M6 pad taller than the 0.64 um that M6 allows.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# Connect the SRAMs' M4 stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
