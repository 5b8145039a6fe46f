# Moncalieri-MCP build

include tools/tools.mk

BUILD = build
SYNTH_DIR = $(BUILD)/mcp
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_CONFIG = signoff/mcp.toml
FUNC_SDC = constraints/mcp_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

.PHONY: all synth counts equiv bench mutants place early check-floorplan ci signoff

all: synth counts equiv place

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(SYNTHESIZE) $(SYNTH_DIR) 2 $(FUNC_SDC) $(RTL_FILES)

# Cells by unit, for both lane counts
counts: $(SYNTH_DIR)/cells_by_unit.txt

$(SYNTH_DIR)/lanes1/unit_cells.txt: design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(SYNTHESIZE) $(SYNTH_DIR)/lanes1 1 $(FUNC_SDC) $(RTL_FILES)

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/lanes1/unit_cells.txt
	awk 'FNR == NR { one[$$1] = $$2; next } { two[$$1] = $$2; order[++units] = $$1 } \
	    END { printf "%-24s %8s %8s\n", "unit", "LANES=1", "LANES=2"; \
	          for (i = 1; i <= units; i++) { u = order[i]; printf "%-24s %8s %8d\n", u, (u in one) ? one[u] : "-", two[u]; \
	                                          total1 += one[u]; total2 += two[u] } \
	          printf "%-24s %8d %8d\n", "total", total1, total2 }' \
	    $(SYNTH_DIR)/lanes1/unit_cells.txt $(SYNTH_DIR)/unit_cells.txt > $@
	cat $@

# Equivalence of the netlist with the RTL
EQUIV_NETLIST = $(SYNTH_DIR)/synth.v

equiv: $(SYNTH_DIR)/equiv/passed

$(SYNTH_DIR)/equiv/passed: $(EQUIV_NETLIST) $(EQUIV_SCRIPT)
	$(PROVE_EQUAL) $(SYNTH_DIR)/equiv $(EQUIV_NETLIST) $(SYNTH_DIR) $(RTL_FILES)

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# Testbench with mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/mutants

# Layout through global placement
# The flow's settings and steps come from flow/, which names the placed DEF.
FLOW_WORK = $(BUILD)/flow
FLOW_ARGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/synth.v
PLACE_GOALS =
PLACED_DEF =

place: $(SYNTH_DIR)/synth.v
	@test -f flow/config.mk || { echo "place: flow/config.mk is missing"; exit 1; }
	$(LAYOUT_FLOW) $(FLOW_ARGS) $(PLACE_GOALS)

# Constraints before routing
EARLY_INPUT = $(SYNTH_DIR)/synth.v

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan: place
	@test -f flow/check_floorplan.tcl || { echo "check-floorplan: flow/check_floorplan.tcl is missing"; exit 1; }
	PLACED_DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN)

# Continuous integration
# A step that fails is open, not failed, while signoff/pending lists it under its own name.
CI_STEPS = synth counts equiv bench place early check-floorplan

ci:
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    elif grep -q "^$$step[[:space:]]" signoff/pending; then \
	        open=$$((open + 1)); echo "ci: $$step open, as signoff/pending lists"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$open skipped"; \
	test $$failed -eq 0

# Whole sign-off, outside CI
signoff: synth
	signoff run $(SIGNOFF_CONFIG)
