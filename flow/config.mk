# Moncalieri-MCP layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export LAYOUT_DIR = $(PROJECT_DIR)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = mcp
export DESIGN_NICKNAME = mcp
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/mcp/synth.v
# The build joins each mode's constraints to the grade's period file, and passes the joined files to the flow.
export SDC_FILE ?= $(PROJECT_DIR)/build/mcp/constraints/mcp_func.sdc
export CONSTRAINT_FILES ?= $(PROJECT_DIR)/build/mcp/constraints/mcp_func.sdc $(PROJECT_DIR)/build/mcp/constraints/mcp_shift.sdc
export NUM_CORES ?= 8

# Libraries and corners
# Repair may use SLVT beside the netlist's LVT.
export ASAP7_USE_VT ?= LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_rc.tcl

# Floorplan
export OUTLINE_UTILIZATION = 50
# H is fixed at the first synthesis's 207.90 um, since the outline is frozen with the RTL and the pins stand where release 1.2 has them.
# The mended RTL of release 1.5 has 0.5% more cell area, which alone would round H up to 210.60 um.
export OUTLINE_HEIGHT ?= 207.9
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# Pins
# Every level keeps its release 1.2 footprint, so its signal pins are placed as that abstract has them.
export POST_PDN_TCL = $(LAYOUT_DIR)/pin_footprint.tcl
export PIN_FOOTPRINT = $(PROJECT_DIR)/views/release_1_2/mcp.lef

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/supplies.tcl
export PLACE_DENSITY = 0.55
export EAST_ARM_DENSITY = 40
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/east_arm.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place.tcl

# Spare cells
# The plan gives each cluster's place and contents. Clusters are added after global placement and fixed after detailed placement.
export SPARE_PLAN = $(LAYOUT_DIR)/spares_mcp.txt

# Scan enable tree
# Root, one buffer a chain, middle and leaf buffers, each driving at most SCAN_ENABLE_FANOUT.
export SCAN_ENABLE_FANOUT = 32
export SCAN_ENABLE_BUFFERS = root BUFx16f_ASAP7_75t_L chain BUFx12f_ASAP7_75t_L middle BUFx8_ASAP7_75t_L leaf BUFx4f_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/detail_place.tcl

# Clock tree
# The SDC is sourced again once the tree stands, so that port budgets count from the registers' mean arrival.
export PRE_CTS_TCL = $(LAYOUT_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/clock_repair.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC ?= $(PROJECT_DIR)/build/mcp/constraints/mcp_func.sdc

# SRAM clock
# The SRAMs take their clock 110 ps before the registers' mean at the slow corner, about 60 ps at the fast one, so that their 50 ps input hold needs no delay cells.
# Each is fed from a tree buffer at most 100 um from its clock pin.
export SRAM_CLOCK_LEAD = 110
export SRAM_CLOCK_REACH = 100

# Output ports
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Timing repair
# Both margins are in ps and cover the step from estimated to extracted wires.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SCAN_HOLD_SLACK_MARGIN = 10

# Global route
# Placement keeps the platform's adjustments, and routing takes its own from this hook.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route.tcl

# Steps between clock leaves
# A step between two clock gates' branches can lose over 18 ps of hold from the estimate after the tree to sign-off, since only the routed clock wires show their skew.
# Every level repairs those steps again after global routing.
export ROUTE_LEAF_STEPS = 1
