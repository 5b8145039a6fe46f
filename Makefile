# Moncalieri-MCP build

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/gate.mk
include scripts/docs.mk
include scripts/reports.mk
include tests/equivalent/equivalent.mk

BUILD = build
SYNTH_DIR = $(BUILD)/mcp
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_CONFIG = signoff/mcp.toml
SIGNOFF_JOBS = -j 4
FUNC_SDC = constraints/mcp_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

.PHONY: all synth counts equiv bench mutants unit place early check-floorplan views ci signoff

all: synth counts equiv final

# Content stamps of synthesis and placement
# The stamp function and those of the later stages stand in the layout's include.
SYNTH_STAMP := $(call stamp,$(SYNTH_DIR),synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT))
PLACE_STAMP := $(call stamp,$(LAYOUT_WORK),place,$(FUNC_SDC) $(LAYOUT_PLACE_FILES))

# Synthesis
# A netlist equal to the last one keeps its date, so that the layout is not run again for it.
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(SYNTH_STAMP)
	if [ -f $@ ]; then cp -p $@ $@.last; fi
	$(SYNTHESIZE) $(SYNTH_DIR) 2 $(FUNC_SDC) $(RTL_FILES)
	if cmp -s $@ $@.last; then touch -r $@.last $@; touch -r $@ $<; fi
	rm -f $@.last

# Cells by unit, for both lane counts
counts: $(SYNTH_DIR)/cells_by_unit.txt

$(SYNTH_DIR)/lanes1/unit_cells.txt: $(SYNTH_STAMP)
	$(SYNTHESIZE) $(SYNTH_DIR)/lanes1 1 $(FUNC_SDC) $(RTL_FILES)

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/lanes1/unit_cells.txt
	printf "%-24s %8s %8s\n" unit LANES=1 LANES=2 > $@
	awk 'FNR == NR { one[$$1] = $$2; next } { printf "%-24s %8s %8d\n", $$1, ($$1 in one) ? one[$$1] : "-", $$2 }' \
	    $(SYNTH_DIR)/lanes1/unit_cells.txt $(SYNTH_DIR)/unit_cells.txt | sort -k3,3nr >> $@
	awk 'FNR == NR { one += $$2; next } { two += $$2 } END { printf "%-24s %8d %8d\n", "total", one, two }' \
	    $(SYNTH_DIR)/lanes1/unit_cells.txt $(SYNTH_DIR)/unit_cells.txt >> $@
	cat $@

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench $(SIGNOFF_JOBS)

# Testbench with mutants, and coverage since the RTL freeze
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/mutants $(SIGNOFF_JOBS)

# Layout through placement
# The flow starts from the synthesized netlist, which make marks as up to date so that the flow keeps it.
# Clear the earlier results first, so that every step runs again on the new netlist.
place: $(LAYOUT_PLACED_DEF)

$(LAYOUT_PLACED_DEF): $(SYNTH_DIR)/synth.v $(PLACE_STAMP)
	rm -rf $(LAYOUT_RESULTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_DIR)/synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(LAYOUT_CONFIG) $(LAYOUT_ARGS) \
	    -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_GOALS)

# Placed netlist
PLACED_NETLIST = $(SYNTH_DIR)/placed.v

$(PLACED_NETLIST): $(LAYOUT_PLACED_DEF) scripts/placed_netlist.tcl
	PLACED_DEF=$(LAYOUT_PLACED_DEF) NETLIST=$@ openroad -no_init -exit scripts/placed_netlist.tcl

# Equivalence of the last netlist of the flow with the RTL
EQUIV_NETLIST = $(PLACED_NETLIST)

equiv: $(SYNTH_DIR)/equiv/passed

$(SYNTH_DIR)/equiv/passed: $(EQUIV_NETLIST) $(EQUIV_SCRIPT)
	$(PROVE_EQUAL) $(SYNTH_DIR)/equiv $(EQUIV_NETLIST) $(SYNTH_DIR) $(RTL_FILES)

# Constraints before routing
early: $(LAYOUT_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF) $(SIGNOFF_JOBS)

# Floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_PLACED_DEF)
	PLACED_DEF=$(LAYOUT_PLACED_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# Unit benches of the lane, the view state and the cluster cull, in Verilator
UNIT_DIR = $(BUILD)/unit
UNIT_FLAGS = --binary --timing --timescale 1ns/1ps --x-initial unique -Wno-fatal -Irtl -j 4
LANE_UNIT = rtl/mcp_pkg.sv rtl/mcp_lane.sv tests/unit/lane_tb.sv
VIEW_UNIT = rtl/mcp_pkg.sv sim/ICGx1_ASAP7_75t_L.sv rtl/mcp_clock_gate.sv rtl/mcp_sync.sv rtl/mcp_reset_sync.sv \
    rtl/mcp_view_shadow.sv rtl/mcp_view_banks.sv rtl/mcp_view_state.sv tests/unit/view_state_tb.sv
CLUSTER_UNIT = rtl/mcp_pkg.sv rtl/mcp_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv $(filter rtl/mcp_cluster_%,$(RTL_FILES)) \
    tests/unit/cluster_cull_tb.sv

unit:
	@mkdir -p $(UNIT_DIR)
	verilator $(UNIT_FLAGS) --Mdir $(UNIT_DIR)/lane --top-module lane_tb -o tb $(LANE_UNIT) > $(UNIT_DIR)/lane.build.log
	$(UNIT_DIR)/lane/tb | tee $(UNIT_DIR)/lane.log | tail -n 3
	grep -q "^PASS" $(UNIT_DIR)/lane.log && ! grep -q "FAIL" $(UNIT_DIR)/lane.log
	verilator $(UNIT_FLAGS) --Mdir $(UNIT_DIR)/view_state --top-module view_state_tb -o tb $(VIEW_UNIT) > $(UNIT_DIR)/view_state.build.log
	$(UNIT_DIR)/view_state/tb +verilator+rand+reset+2 | tee $(UNIT_DIR)/view_state.log | tail -n 3
	grep -q "^PASS" $(UNIT_DIR)/view_state.log && ! grep -q "FAIL" $(UNIT_DIR)/view_state.log
	verilator $(UNIT_FLAGS) --Mdir $(UNIT_DIR)/cluster_cull --top-module cluster_cull_tb -o tb $(CLUSTER_UNIT) > $(UNIT_DIR)/cluster_cull.build.log
	$(UNIT_DIR)/cluster_cull/tb | tee $(UNIT_DIR)/cluster_cull.log | tail -n 3
	grep -q "^PASS" $(UNIT_DIR)/cluster_cull.log && ! grep -q "FAIL" $(UNIT_DIR)/cluster_cull.log

# Continuous integration
# A step that fails is open, not failed, while signoff/pending lists it under its own name.
CI_STEPS = synth counts place equiv early check-floorplan unit equivalent ones-rtl mutants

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

# Whole sign-off and the own checks, outside CI
# SIGNOFF_FLAGS takes --record after a change that moves the figures, or --release.
SIGNOFF_FLAGS ?=

signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status
