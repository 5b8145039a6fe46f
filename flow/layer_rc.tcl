# Layer parasitics

# Take the kit's values for M1 to M7
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply layers the resistance of the extraction rules
# The kit leaves M8 and M9 without resistance, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
