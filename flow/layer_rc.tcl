# Layer parasitics

# Read the kit's values
source $::env(PLATFORM_DIR)/setRC.tcl

# Add M8 and M9 resistance
# The kit leaves M8 and M9 without resistance, which stops the grid's drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
