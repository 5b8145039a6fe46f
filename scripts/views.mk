# Hand-off views

VIEW_DIR = $(GRADE_WORK)/views
VIEW_SPEF = $(LAYOUT_RESULTS)/6_final.spef
VIEW_CORNERS = SS FF
VIEW_FILES = mcp.gds mcp.lef $(VIEW_CORNERS:%=mcp_%.lib) mcp_final.v mcp.spef mcp_func.sdc mcp_shift.sdc
VIEW_RUN = openroad -no_init -threads 4 -exit scripts/write_views.tcl
VIEW_CHECK_DIR = $(VIEW_DIR)/check

.PHONY: views check-views footprint

# Every view from the routed block
# Each corner's timing model is written in a session of its own, so that it holds that corner's delays alone.
# The timer writes a pin's timing groups in an order that can change from run to run, so they are sorted after it.
views: final $(FUNC_SDC) $(SHIFT_SDC)
	rm -f $(VIEW_FILES:%=$(VIEW_DIR)/%)
	mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=none VIEW_DEF=$(FINAL_DEF) $(VIEW_RUN)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_DEF=$(FINAL_DEF) VIEW_SDC=$(FUNC_SDC) \
	        VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN) || exit 1; \
	    python3 scripts/liberty_order.py $(VIEW_DIR)/mcp_$$corner.lib || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEW_DIR)/mcp.gds
	cp $(FINAL_NETLIST) $(VIEW_DIR)/mcp_final.v
	cp $(VIEW_SPEF) $(VIEW_DIR)/mcp.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_DIR)/
	@for file in $(VIEW_FILES); do \
	    test -s $(VIEW_DIR)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	ls -l $(VIEW_FILES:%=$(VIEW_DIR)/%)

# Views against the routed block
# It reads the views as they stand, so that it judges what was handed off and not a fresh build.
check-views: $(FUNC_SDC)
	python3 scripts/check_views.py --views $(VIEW_DIR) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	    --spef $(VIEW_SPEF) --sdc $(FUNC_SDC) --signoff $(SIGNOFF_CONFIG) --work $(VIEW_CHECK_DIR)

# Footprint against release 1.2
# Every level's abstract must keep the outline and every pin of the level's release 1.2 abstract, a committed copy that no build writes.
FOOTPRINT_REFERENCE = views/release_1_2/$(GRADE_BASE).lef

footprint:
	python3 scripts/footprint.py $(FOOTPRINT_REFERENCE) $(VIEW_DIR)/mcp.lef
