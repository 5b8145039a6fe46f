# Layout flow

# Goals and results
LAYOUT_GOALS = run place
LAYOUT_ARGS = RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=0_constraints
LAYOUT_WORK ?= $(CURDIR)/build/flow
LAYOUT_VARIANT ?= base
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/mcp/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/mcp/$(LAYOUT_VARIANT)
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/mcp/$(LAYOUT_VARIANT)
LAYOUT_PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
LAYOUT_TIMING = $(LAYOUT_REPORTS)/3_3_place_gp_timing.rpt
# A grade's variant file takes the shared settings and changes its own; the grade's joined constraints stand in for the committed ones.
LAYOUT_DESIGN_CONFIG = $(CURDIR)/$(or $(LAYOUT_VARIANT_CONFIG),flow/config.mk)
LAYOUT_CONFIG = DESIGN_CONFIG=$(LAYOUT_DESIGN_CONFIG) WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) \
    SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/synth.v SDC_FILE=$(CURDIR)/$(FUNC_SDC) FUNCTIONAL_SDC=$(CURDIR)/$(FUNC_SDC) \
    CONSTRAINT_FILES="$(CURDIR)/$(FUNC_SDC) $(CURDIR)/$(SHIFT_SDC)"

# Inputs of each stage
# A grade's variant file, and the files that it reads, count for that grade alone.
LAYOUT_LATER_FILES = flow/flow.mk flow/clock_tree.tcl flow/clock_repair.tcl flow/scan_restitch.tcl flow/scan_steps.tcl flow/global_route.tcl flow/picture.tcl
LAYOUT_VARIANT_FILES = $(wildcard flow/variant_*.mk) $(wildcard flow/spares_*.txt)
LAYOUT_LEVEL_FILES = flow/spares_$(GRADE).txt views/release_1_2/$(GRADE).lef
LAYOUT_PLACE_FILES = $(filter-out $(LAYOUT_LATER_FILES) $(LAYOUT_VARIANT_FILES),$(wildcard flow/*)) $(LAYOUT_VARIANT_CONFIG) $(LAYOUT_LEVEL_FILES)
LAYOUT_CTS_FILES = flow/config.mk $(LAYOUT_VARIANT_CONFIG) flow/layer_rc.tcl flow/clock_tree.tcl flow/clock_repair.tcl flow/scan_restitch.tcl flow/scan_steps.tcl
LAYOUT_ROUTE_FILES = flow/config.mk $(LAYOUT_VARIANT_CONFIG) flow/layer_rc.tcl flow/scan_steps.tcl flow/global_route.tcl

# Content stamps
# A stage runs again when the content of its committed inputs changes, not their dates, so that a new checkout keeps what was built.
# A stamp's name holds the digest of the files that it stands for.
stamp = $(1)/$(2).$(shell cat $(3) | sha1sum | cut -c1-16).stamp

%.stamp:
	mkdir -p $(dir $@)
	rm -f $(basename $(basename $@)).*.stamp
	touch $@

CTS_STAMP := $(call stamp,$(LAYOUT_WORK),cts,$(LAYOUT_CTS_FILES))
ROUTE_STAMP := $(call stamp,$(LAYOUT_WORK),route,$(LAYOUT_ROUTE_FILES))

# Steps after placement
# Each runs its own stage of the flow on the database of the stage before, so that a change restarts at its stage.
LAYOUT_CTS = $(LAYOUT_RESULTS)/4_cts.odb
LAYOUT_ROUTED = $(LAYOUT_RESULTS)/5_route.odb
LAYOUT_FINAL = $(LAYOUT_RESULTS)/6_final.gds

# Sign-off inputs
FINAL_DEF = $(CURDIR)/$(SYNTH_DIR)/final.def
FINAL_GDS = $(CURDIR)/$(SYNTH_DIR)/final.gds
FINAL_NETLIST = $(CURDIR)/$(SYNTH_DIR)/final.v

.PHONY: cts route final layout-picture unit-map route-picture

# Clock tree, timing and hold repair
cts: $(LAYOUT_CTS)

$(LAYOUT_CTS): $(LAYOUT_PLACED_DEF) $(CTS_STAMP)
	$(LAYOUT_FLOW) $(LAYOUT_CONFIG) do-cts

# Global and detailed routing, filler cells
route: $(LAYOUT_ROUTED)

$(LAYOUT_ROUTED): $(LAYOUT_CTS) $(ROUTE_STAMP)
	$(LAYOUT_FLOW) $(LAYOUT_CONFIG) do-route

# Final DEF, netlist and merged GDS
$(LAYOUT_FINAL): $(LAYOUT_ROUTED)
	$(LAYOUT_FLOW) $(LAYOUT_CONFIG) do-finish
	$(LAYOUT_FLOW) $(LAYOUT_CONFIG) do-gds

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

$(FINAL_DEF): $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(FINAL_GDS): $(LAYOUT_FINAL)
	cp $< $@

$(FINAL_NETLIST): $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.v $@

# Draw the placed design
layout-picture: $(LAYOUT_PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_PLACED_DEF) PICTURE=$(LAYOUT_RESULTS)/3_place.png \
	    openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_RESULTS)/3_place.png -resize 50% -colors 64 runs/place$(GRADE_SUFFIX).png

# Draw the placed design with each cell coloured by its unit
unit-map: $(LAYOUT_PLACED_DEF) scripts/unit_map.py
	python3 scripts/unit_map.py $(LAYOUT_PLACED_DEF) $(LAYOUT_RESULTS)/3_place_units.ppm
	convert $(LAYOUT_RESULTS)/3_place_units.ppm -colors 64 runs/units$(GRADE_SUFFIX).png

# Draw the routed design
route-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(LAYOUT_RESULTS)/6_final.png WIRES=1 \
	    openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_RESULTS)/6_final.png -resize 50% -colors 64 runs/route$(GRADE_SUFFIX).png

# Spare cluster plan
# The plan is written once from the level's placed DEF of release 1.2, which has no spares, and is an input of placement from then on.
# Release 1.5 moved the logic behind apb_prdata, so its APB clusters were placed again from that release's first placement, with the grid kept.
# The three APB clusters hold 48 gates, half as many again as the 28 that a metal-only ID register on the read path takes by the trial synthesis.
SPARE_APB_CONTENTS = OR2x2_ASAP7_75t_L:7 AND2x2_ASAP7_75t_L:4 NAND2xp5_ASAP7_75t_L:1 NOR2xp33_ASAP7_75t_L:1 INVx2_ASAP7_75t_L:3 TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1
SPARE_APB_CLUSTERS = 3
SPARE_PLAN_DEF ?= $(LAYOUT_PLACED_DEF)

.PHONY: spare-plan spare-plan-kept spare-picture

spare-plan:
	python3 scripts/spare_plan.py $(SPARE_PLAN_DEF) $(GRADE) --apb "$(SPARE_APB_CONTENTS)" --apb-clusters $(SPARE_APB_CLUSTERS) > flow/spares_$(GRADE).txt.part
	mv flow/spares_$(GRADE).txt.part flow/spares_$(GRADE).txt

# Place the far-corner and APB clusters again on the placed DEF, keeping the grid of the level's release 1.3 plan
spare-plan-kept:
	python3 scripts/spare_plan.py $(SPARE_PLAN_DEF) $(GRADE) --apb "$(SPARE_APB_CONTENTS)" --apb-clusters $(SPARE_APB_CLUSTERS) \
	    --keep-grid flow/spares_$(GRADE).txt > flow/spares_$(GRADE).txt.part
	mv flow/spares_$(GRADE).txt.part flow/spares_$(GRADE).txt

# Draw the spare clusters over the routed design
spare-picture: $(FINAL_DEF) scripts/spare_map.py
	python3 scripts/spare_map.py $(FINAL_DEF) $(LAYOUT_RESULTS)/6_final_spares.ppm
	convert $(LAYOUT_RESULTS)/6_final_spares.ppm -colors 64 runs/spares$(GRADE_SUFFIX).png
