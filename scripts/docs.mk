# Figures for the documents

DOCS_DIR = $(GRADE_WORK)/docs
DOCS_DEF ?= $(FINAL_DEF)
DOCS_NETLIST ?= $(FINAL_NETLIST)
EXCEPTION_MODES = func shift
EXCEPTION_TARGETS = $(foreach mode,$(EXCEPTION_MODES),exceptions-$(mode))

# The layout is read as it stands, and never rebuilt from here
.PHONY: exceptions gated-flops $(EXCEPTION_TARGETS)

# Endpoints under each timing exception, one session per mode
exceptions: $(EXCEPTION_TARGETS)
	awk '$$1 == "statements" { count += $$4 } $$1 == "sum" { sum += $$4 } \
	    END { printf "exceptions: %d statements, %d endpoints summed over the path exceptions of both modes\n", count, sum }' \
	    $(foreach mode,$(EXCEPTION_MODES),$(DOCS_DIR)/exceptions_$(mode).txt)

$(EXCEPTION_TARGETS): SHELL = /bin/bash
$(EXCEPTION_TARGETS): .SHELLFLAGS = -o pipefail -c
$(EXCEPTION_TARGETS): exceptions-%: $(GRADE_SDC_DIR)/mcp_%.sdc
	mkdir -p $(DOCS_DIR)
	rm -f $(DOCS_DIR)/exceptions_$*.txt
	MODE=$* SDC_FILE=$(GRADE_SDC_DIR)/mcp_$*.sdc DESIGN_DEF=$(DOCS_DEF) REPORT=$(DOCS_DIR)/exceptions_$*.txt \
	    openroad -no_init -exit -threads 1 scripts/exceptions.tcl 2>&1 | tee $(DOCS_DIR)/exceptions_$*.log | grep -E "^(exceptions:|PASS|FAIL|Error)"
	cat $(DOCS_DIR)/exceptions_$*.txt

# Flops behind a clock gate, by unit
gated-flops:
	python3 scripts/gated_flops.py $(DOCS_NETLIST)
