# Moncalieri-MCP layout settings of the one-lane derivative
# The derivative takes every setting of release 1.0 and changes only those below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline
# The derivative's first synthesis gave 9,111.8 um2 of cells and 7,780.5 um2 of SRAMs, which 50% utilization of the L turns into H = 180.90 um.
# H is fixed at that value, so that later netlists keep the outline, the pins and the views; the floorplan check fails on any other bounding box.
export OUTLINE_HEIGHT = 180.9

# Pins
export PIN_FOOTPRINT = $(PROJECT_DIR)/views/release_1_2/mcp_1lane.lef

# Spare cells
export SPARE_PLAN = $(LAYOUT_DIR)/spares_mcp_1lane.txt
