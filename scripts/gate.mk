# Workload run on the routed netlist

GATE_DIR = $(GRADE_WORK)/gate
GATE_NETLIST ?= $(FINAL_NETLIST)
GATE_CELLS = $(GATE_DIR)/cells.v
GATE_FLOPS = tests/gate/flop_models.sv
GATE_MODELS = sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_64x256.sv $(GATE_FLOPS)
GATE_BENCH := $(shell python3 -c 'import json; print(*json.load(open("$(GRADE_DESIGN)"))["bench"]["files"])')
GATE_INPUTS = $(GATE_CELLS) $(GATE_MODELS) $(GATE_NETLIST) $(GATE_BENCH)
GATE_BINARY = $(GATE_DIR)/obj/mcp_tb
GATE_THREADS = 4
# The level's rate limit: 80 cycles a meshlet with two lanes, 140 with one
GATE_LIMIT = $(GRADE_RATE_LIMIT)
GATE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
GATE_SECONDS = 600

# Every flop and memory word starts at a random value, as in silicon
GATE_FLAGS = --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module mcp_tb \
    --output-groups 0 -j $(GATE_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
GATE_RUN_FLAGS = +test=workload +period_ns=$(GATE_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1

.PHONY: gate-workload

# Kit cell models under every threshold flavour's name, less the clock gate and the flops modelled here
$(GATE_CELLS): scripts/cell_models.py sim/ICGx1_ASAP7_75t_L.sv $(GATE_FLOPS)
	mkdir -p $(GATE_DIR)
	python3 scripts/cell_models.py --keep sim/ICGx1_ASAP7_75t_L.sv --keep $(GATE_FLOPS) $@.part
	mv $@.part $@

# Sustained rate against its limit
# The netlist is no prerequisite, so that a stale layout is reported here rather than rebuilt.
gate-workload: $(GATE_CELLS)
	@for file in $(GATE_INPUTS); do \
	    test -f $$file || { echo "gate-workload: $$file is missing"; echo "FAIL"; exit 1; }; \
	done

# Build the bench around the netlist, with the scan ports held at 0, unless it is newer than every input
	@if [ -x $(GATE_BINARY) ] && [ -z "$$(find $(GATE_INPUTS) -newer $(GATE_BINARY))" ]; then \
	    echo "gate-workload: bench on $(GATE_NETLIST) is up to date"; \
	else \
	    echo "gate-workload: building the bench on $(GATE_NETLIST), log in $(GATE_DIR)/build.log"; \
	    rm -rf $(GATE_DIR)/obj; \
	    start=$$(date +%s); \
	    verilator $(GATE_FLAGS) --Mdir $(GATE_DIR)/obj -o mcp_tb $(GATE_INPUTS) > $(GATE_DIR)/build.log 2>&1 || { \
	        tail -n 20 $(GATE_DIR)/build.log; echo "gate-workload: the bench did not build"; echo "FAIL"; exit 1; }; \
	    echo "gate-workload: built in $$(( $$(date +%s) - start )) s"; \
	fi

# Run the workload and judge its figure
	@echo "gate-workload: running $(GATE_RUN_FLAGS), log in $(GATE_DIR)/workload.log"
	@start=$$(date +%s); \
	timeout $(GATE_SECONDS) $(GATE_BINARY) $(GATE_RUN_FLAGS) > $(GATE_DIR)/workload.log 2>&1; \
	status=$$?; \
	echo "gate-workload: run ended after $$(( $$(date +%s) - start )) s with exit $$status"; \
	grep -E "segment|BENCH|FIGURE" $(GATE_DIR)/workload.log; \
	figure=$$(awk '$$1 == "FIGURE" && $$2 == "cycles_per_meshlet" { print $$3 }' $(GATE_DIR)/workload.log); \
	if [ $$status -eq 124 ]; then echo "gate-workload: no end after $(GATE_SECONDS) s"; fi; \
	if [ -z "$$figure" ]; then \
	    echo "gate-workload: no figure cycles_per_meshlet"; echo "FAIL"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(GATE_DIR)/workload.log; then \
	    echo "gate-workload: cycles_per_meshlet $$figure, but the run did not pass"; echo "FAIL"; exit 1; \
	fi; \
	if awk -v figure=$$figure -v limit=$(GATE_LIMIT) 'BEGIN { exit !(figure <= limit) }'; then \
	    echo "gate-workload: cycles_per_meshlet $$figure, limit $(GATE_LIMIT)"; echo "PASS"; \
	else \
	    echo "gate-workload: cycles_per_meshlet $$figure over the limit of $(GATE_LIMIT)"; echo "FAIL"; exit 1; \
	fi
