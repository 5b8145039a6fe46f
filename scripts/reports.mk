# Reports on the routed layout

REPORT_DIR = $(GRADE_WORK)/reports
REPORT_DEF ?= $(FINAL_DEF)
REPORT_NETLIST ?= $(FINAL_NETLIST)
REPORT_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
REPORT_CASES = func_SS_max func_FF_min shift_FF_min

# The layout is read as it stands, and never rebuilt from here
.PHONY: layout-reports hold-buffers scan-enable scan-hops worst-paths $(addprefix worst-paths-,$(REPORT_CASES)) path-classes

layout-reports: hold-buffers scan-enable scan-hops worst-paths

scan-enable scan-hops: SHELL = /bin/bash
scan-enable scan-hops: .SHELLFLAGS = -o pipefail -c

# Hold buffers by the pins that they delay
hold-buffers:
	python3 scripts/hold_buffers.py $(REPORT_NETLIST)

# Scan enable tree at SS in shift mode
scan-enable: $(SHIFT_SDC)
	DESIGN_DEF=$(REPORT_DEF) SPEF_FILE=$(REPORT_SPEF) SDC_FILE=$(SHIFT_SDC) \
	    openroad -no_init -exit -threads 1 scripts/scan_enable.tcl 2>&1 | grep -E "^(scan enable:|PASS|FAIL|Error)"

# Steps between scan flops at FF
# Functional constraints time them, since the clock gates pass no edge in the timer with their test enable held at 1.
scan-hops: $(FUNC_SDC)
	DESIGN_DEF=$(REPORT_DEF) SPEF_FILE=$(REPORT_SPEF) SDC_FILE=$(FUNC_SDC) \
	    openroad -no_init -exit -threads 1 scripts/scan_hops.tcl 2>&1 | grep -E "^(scan hops:|PASS|FAIL|Error)"

# Worst paths by mode and corner, and the paths through the SRAMs
# In functional mode the scan inputs are still timed, and the worst hold paths end there, so those that end at a flop's data input are listed apart.
worst-paths: $(addprefix worst-paths-,$(REPORT_CASES))
	for case in $(REPORT_CASES); do \
	    echo "worst paths: $$case"; \
	    python3 scripts/worst_paths.py $(REPORT_DIR)/$$case.rpt || exit 1; \
	done
	echo "worst paths: func_FF_min, data inputs only"
	python3 scripts/worst_paths.py $(REPORT_DIR)/func_FF_min.rpt.data
	for case in SS_max.from SS_max.to FF_min.to; do \
	    echo "worst paths: SRAM $$case"; \
	    python3 scripts/worst_paths.py --count 3 $(REPORT_DIR)/sram_func_$$case.rpt || exit 1; \
	done

$(addprefix worst-paths-,$(REPORT_CASES)): worst-paths-%: $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(REPORT_DIR)
	case=$*; set -- $$(echo $$case | tr _ ' '); \
	DESIGN_DEF=$(REPORT_DEF) SPEF_FILE=$(REPORT_SPEF) SDC_FILE=$(GRADE_SDC_DIR)/mcp_$$1.sdc CORNER=$$2 PATH_DELAY=$$3 \
	    REPORT=$(REPORT_DIR)/$*.rpt SRAM_REPORT=$(REPORT_DIR)/sram_$* \
	    openroad -no_init -exit -threads 1 scripts/worst_paths.tcl > $(REPORT_DIR)/$*.log 2>&1 || (tail -n 20 $(REPORT_DIR)/$*.log; exit 1)
	grep "^worst paths:" $(REPORT_DIR)/$*.log

# Worst paths by class of endpoint
# Functional mode, setup at SS and hold at FF, against the grade's constraints or PATH_CLASS_SDC, such as another grade's.
# Each endpoint counts once, by its worst path, in the first class that this path matches; scripts/path_classes.tcl lists them.
# The two corners run side by side on two threads each.
PATH_CLASS_SDC ?=
PATH_CLASS_CONSTRAINTS = $(or $(PATH_CLASS_SDC),$(FUNC_SDC))
PATH_CLASS_THREADS = 2

path-classes: SHELL = /bin/bash
path-classes: .SHELLFLAGS = -o pipefail -c
path-classes: $(if $(PATH_CLASS_SDC),,$(FUNC_SDC))
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/path_classes*
	for case in SS_max FF_min; do \
	    set -- $$(echo $$case | tr _ ' '); \
	    DESIGN_DEF=$(REPORT_DEF) SPEF_FILE=$(REPORT_SPEF) SDC_FILE=$(PATH_CLASS_CONSTRAINTS) CORNER=$$1 PATH_DELAY=$$2 \
	        REPORT=$(REPORT_DIR)/path_classes_$$case.tsv \
	        openroad -no_init -exit -threads $(PATH_CLASS_THREADS) scripts/path_classes.tcl > $(REPORT_DIR)/path_classes_$$case.log 2>&1 & \
	done; \
	failed=0; \
	for case in SS_max FF_min; do \
	    wait -n || failed=1; \
	done; \
	for case in SS_max FF_min; do \
	    grep -E "^(path classes:|FAIL|Error)" $(REPORT_DIR)/path_classes_$$case.log || failed=1; \
	done; \
	if [ $$failed != 0 ]; then echo "path classes: a timing run failed, see $(REPORT_DIR)/path_classes_*.log"; echo FAIL; exit 1; fi
	python3 scripts/path_classes.py $(REPORT_DIR)/path_classes_SS_max.tsv --hold $(REPORT_DIR)/path_classes_FF_min.tsv \
	    | tee $(REPORT_DIR)/path_classes.txt
