# Moncalieri-MCP layout settings of the 1.2 GHz grade
# The grade takes every setting of release 1.0 and changes only those below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# Repair at 833 ps adds cells, and the first run overflowed global routing by a track at four edges in the east arm's inner corner.
# A lower density there spreads the renumbering network further from that corner.
export EAST_ARM_DENSITY = 35

# Pins
# The grade keeps release 1.0's footprint, so its signal pins are placed as release 1.0's abstract has them.
export POST_PDN_TCL = $(LAYOUT_DIR)/pin_footprint.tcl
export PIN_FOOTPRINT = $(PROJECT_DIR)/views/mcp.lef

# Global route
# The grade's worst hold step, from the vertex output skid to VO's write register, kept 3.7 ps at sign-off at FF, where the estimate after the tree gave it over 22 ps.
# Its two ends hang on two clock gates' branches, whose skew only the routed clock wires show, so steps between clock leaves are repaired again after global routing.
export ROUTE_LEAF_STEPS = 1
