# Own checks

CHECKS_DIR = $(GRADE_WORK)/checks
CHECKS = xstate slvt-share port-skew scan-shift remap-bound spares
CHECK_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["files"])')
CHECK_MODELS = sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_64x256.sv
CHECK_CELLS = $(CHECKS_DIR)/cells.v
SIMULATE = bash tools/simulate.sh

# Inputs from synthesis and the routed layout
CHECK_RESULTS = $(LAYOUT_RESULTS)
XSTATE_NETLIST ?= $(SYNTH_DIR)/synth.v
SLVT_DESIGN ?= $(FINAL_DEF)
PORT_SKEW_DEF ?= $(FINAL_DEF)
PORT_SKEW_SDC ?= $(FUNC_SDC)
PORT_SKEW_SPEF ?= $(CHECK_RESULTS)/6_final.spef
SCAN_NETLIST ?= $(FINAL_NETLIST)
SPARE_DEF ?= $(FINAL_DEF)
SPARE_NETLIST ?= $(FINAL_NETLIST)

.PHONY: checks $(CHECKS) xstate-rtl xstate-netlist

# Every check, each run whatever the others gave
checks:
	@passed=""; failed=""; \
	for check in $(CHECKS); do \
	    echo "checks: $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed="$$passed $$check"; else failed="$$failed $$check"; fi; \
	done; \
	echo "checks passed:$${passed:- none}"; \
	echo "checks failed:$${failed:- none}"; \
	test -z "$$failed"

# Kit cell models under every threshold flavour's name
$(CHECK_CELLS): scripts/cell_models.py sim/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_models.py --keep sim/ICGx1_ASAP7_75t_L.sv $@.part
	mv $@.part $@

# Four-state reset on the RTL and on the synthesized netlist, with the level's ID register read on both
xstate: xstate-rtl xstate-netlist

xstate-rtl:
	$(SIMULATE) $(CHECKS_DIR)/xstate_rtl xstate_tb "XSTATE PASS" $(GRADE_DEFINES) +define+EXPECTED_ID=$(GRADE_ID) $(CHECK_RTL_FILES) $(CHECK_MODELS) tests/xstate/xstate_tb.sv

xstate-netlist: $(XSTATE_NETLIST) $(CHECK_CELLS)
	$(SIMULATE) $(CHECKS_DIR)/xstate_netlist xstate_tb "XSTATE PASS" +define+EXPECTED_ID=$(GRADE_ID) $(CHECK_CELLS) $(CHECK_MODELS) $(XSTATE_NETLIST) tests/xstate/xstate_tb.sv

# SLVT share of the standard cells
slvt-share: $(SLVT_DESIGN)
	python3 scripts/slvt_share.py $(SLVT_DESIGN)

# Clock arrival and skew at the port registers
port-skew: $(PORT_SKEW_DEF) $(PORT_SKEW_SDC)
	SPEF_FILE=$(PORT_SKEW_SPEF) bash scripts/port_skew.sh $(PORT_SKEW_DEF) $(PORT_SKEW_SDC) $(CHECKS_DIR)/port_skew

# Scan shift through every chain of the stitched netlist
scan-shift: $(SCAN_NETLIST) $(CHECK_CELLS)
	mkdir -p $(CHECKS_DIR)/scan_shift
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_DIR)/scan_shift/chains.txt
	$(SIMULATE) $(CHECKS_DIR)/scan_shift scan_shift_tb "SCAN PASS" $(CHECK_CELLS) $(CHECK_MODELS) $(SCAN_NETLIST) \
	    tests/scan/scan_shift_tb.sv $$(cat $(CHECKS_DIR)/scan_shift/chains.txt)

# Remap bound of the compaction unit
# The log is read even when the simulation fails, so that every case's bound is shown.
remap-bound:
	status=0; \
	$(SIMULATE) $(CHECKS_DIR)/remap_bound compact_tb "BENCH PASS" $(GRADE_DEFINES) $(CHECK_RTL_FILES) sim/ICGx1_ASAP7_75t_L.sv tests/unit/compact_tb.sv || status=1; \
	python3 scripts/remap_bound.py $(CHECKS_DIR)/remap_bound/sim.log --limit 6 && exit $$status

# Spare clusters of the routed block against the level's plan
# It reads the files as they stand and builds nothing, so that a fault planted in them is judged as planted.
# Set SPARE_ECO_LIST to the list of spares that a metal-only change took, to check the changed layout.
SPARE_ECO_LIST ?=
spares:
	python3 scripts/spares.py --plan flow/spares_$(GRADE_BASE).txt --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
	    $(if $(SPARE_ECO_LIST),--eco-list $(SPARE_ECO_LIST))
