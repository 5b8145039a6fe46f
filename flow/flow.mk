# Layout flow through placement

# Goals and results
LAYOUT_GOALS = run place
LAYOUT_ARGS = RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=0_constraints
LAYOUT_RESULTS = $(CURDIR)/build/flow/results/asap7/mcp/base
LAYOUT_REPORTS = $(CURDIR)/build/flow/reports/asap7/mcp/base
LAYOUT_PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
LAYOUT_TIMING = $(LAYOUT_REPORTS)/3_3_place_gp_timing.rpt

# Draw the placed design
LAYOUT_PICTURE = runs/place.png

.PHONY: layout-picture
layout-picture: $(LAYOUT_PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(LAYOUT_PLACED_DEF) PICTURE=$(LAYOUT_RESULTS)/3_place.png \
	    openroad -no_init -exit flow/picture.tcl
	convert $(LAYOUT_RESULTS)/3_place.png -resize 50% -colors 64 $(LAYOUT_PICTURE)
