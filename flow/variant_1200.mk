# Moncalieri-MCP layout settings of the 1.2 GHz grade
# The grade takes every setting of release 1.0 and changes only those below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# Repair at 833 ps adds cells, and the first run overflowed global routing by a track at four edges in the east arm's inner corner.
# A lower density there spreads the renumbering network further from that corner.
export EAST_ARM_DENSITY = 35

# Pins
export PIN_FOOTPRINT = $(PROJECT_DIR)/views/release_1_2/mcp_1200.lef

# Spare cells
export SPARE_PLAN = $(LAYOUT_DIR)/spares_mcp_1200.txt
