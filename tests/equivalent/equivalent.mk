# Mutant proof and all-ones RTL runs

EQUIVALENT_DIR ?= build/equivalent
EQUIVALENT_JOB = tests/equivalent/hold_plane_enable.sby
EQUIVALENT_LZA_JOB = tests/equivalent/lza_tree_index.sby
EQUIVALENT_LZA_TASKS = bound reach chain chain_control masking masking_control
EQUIVALENT_FILES = $(EQUIVALENT_JOB) $(EQUIVALENT_LZA_JOB) $(wildcard tests/equivalent/*.sv tests/equivalent/*.ys)
EQUIVALENT_EXPECTED = hold_plane_enable:spacing:PASS hold_plane_enable:equal:PASS hold_plane_enable:control:FAIL \
    lza_tree_index:bound:PASS lza_tree_index:reach:FAIL lza_tree_index:chain:PASS lza_tree_index:chain_control:FAIL \
    lza_tree_index:masking:PASS lza_tree_index:masking_control:FAIL
ONES_DIR ?= $(GRADE_WORK)/ones
ONES_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["files"])')
ONES_BENCH := $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["bench"]["files"])')
ONES_TOP := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["bench"]["top"])')
ONES_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
ONES_FLAGS = --binary --timing --assert --timescale 1ns/1ps --x-initial unique -Wno-fatal -Irtl -j 2 $(GRADE_DEFINES)

.PHONY: equivalent ones-rtl

# The hold_plane_enable mutant of the cone compare, proved equal at the cluster cull unit's ports
# The control task inverts ready_plane_enable instead, which the bench catches, and must fail.
#
# The tree[2].index[279] stuck-at-0 mutant of the anticipation, proved equal at the same ports
# It reads a highest mark at field bit 466 or 467 two places low, so only a sum near 2^168 sees it.
# bound shows that no d pass anticipates those bits or comes in the first four cycles, and that s follows d.
# chain shows that both copies then round alike, or both to infinity or zero.
# masking shows that the compare ignores an s that is infinite or zero in both copies.
# reach finds an s pass at bit 466 or 467, and chain_control sticks the same pin for field bits 296 to 303,
# which the unit bench catches. masking_control lets a d pass differ too. All three must fail.
equivalent: $(EQUIVALENT_FILES)
	@mkdir -p $(EQUIVALENT_DIR)
	@rm -rf $(EQUIVALENT_DIR)/hold_plane_enable_* $(EQUIVALENT_DIR)/lza_tree_index_*
	@echo "equivalent: proving d pass spacing, the hold_plane_enable mutant's equality and the control's difference"
	-sby -f -j 2 --prefix $(EQUIVALENT_DIR)/hold_plane_enable $(EQUIVALENT_JOB) spacing equal control \
	    > $(EQUIVALENT_DIR)/sby.log 2>&1
	@grep "summary: \|DONE" $(EQUIVALENT_DIR)/sby.log
	@echo "equivalent: proving the tree[2].index[279] mutant's bound, chain and masking, and their controls"
	-sby -f -j 2 --prefix $(EQUIVALENT_DIR)/lza_tree_index $(EQUIVALENT_LZA_JOB) $(EQUIVALENT_LZA_TASKS) \
	    > $(EQUIVALENT_DIR)/lza_tree_index.log 2>&1
	@grep "summary: \|DONE" $(EQUIVALENT_DIR)/lza_tree_index.log
	@status=0; \
	for expected in $(EQUIVALENT_EXPECTED); do \
	    job=$${expected%%:*}; rest=$${expected#*:}; task=$${rest%%:*}; want=$${rest##*:}; \
	    got=$$(cut -d' ' -f1 $(EQUIVALENT_DIR)/$${job}_$$task/status 2>/dev/null); \
	    if [ "$$got" = "$$want" ]; then \
	        echo "equivalent: $$job $$task $${got:-no status}, as expected"; \
	    else \
	        echo "equivalent: $$job $$task $${got:-no status}, expected $$want"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "equivalent: PASS"; else echo "equivalent: FAIL"; fi; \
	exit $$status

# Every bench run on the RTL from an all-ones start, with the RTL's assertions on
ones-rtl: $(ONES_RTL) $(ONES_BENCH)
	@mkdir -p $(ONES_DIR)
	@echo "ones-rtl: building the bench with assertions, log in $(ONES_DIR)/build.log"
	verilator $(ONES_FLAGS) --top-module $(ONES_TOP) --Mdir $(ONES_DIR)/obj -o bench \
	    $(ONES_RTL) sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_64x256.sv $(ONES_BENCH) \
	    > $(ONES_DIR)/build.log 2>&1
	@python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"], sep="\n")' > $(ONES_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
	    timeout 120 $(ONES_DIR)/obj/bench +verilator+rand+reset+1 $$plusargs +period_ns=$(ONES_PERIOD) \
	        > $(ONES_DIR)/$$name.log 2>&1 < /dev/null; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && tail -n 8 $(ONES_DIR)/$$name.log | grep -qx "BENCH PASS" \
	        && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" $(ONES_DIR)/$$name.log; then \
	        passed=$$((passed + 1)); echo "ones-rtl: $$name passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ones-rtl: $$name FAILED (exit $$code)"; \
	        grep -m 3 "BENCH FAIL\|Assertion failed\|%Error" $(ONES_DIR)/$$name.log; \
	    fi; \
	done < $(ONES_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
