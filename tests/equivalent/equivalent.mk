# Mutant proof

EQUIVALENT_DIR ?= build/equivalent
EQUIVALENT_JOB = tests/equivalent/hold_plane_enable.sby
EQUIVALENT_FILES = $(EQUIVALENT_JOB) $(wildcard tests/equivalent/*.sv tests/equivalent/*.ys)
.PHONY: equivalent

# The hold_plane_enable mutant of the cone compare, proved equal at the cluster cull unit's ports
# The control task inverts ready_plane_enable instead, which the bench catches, and must fail.
equivalent: $(EQUIVALENT_FILES)
	@mkdir -p $(EQUIVALENT_DIR)
	@echo "equivalent: proving d pass spacing, the mutant's equality and the control's difference"
	-sby -f -j 2 --prefix $(EQUIVALENT_DIR)/hold_plane_enable $(EQUIVALENT_JOB) spacing equal control \
	    > $(EQUIVALENT_DIR)/sby.log 2>&1
	@grep "summary: \|DONE" $(EQUIVALENT_DIR)/sby.log
	@status=0; \
	for expected in spacing:PASS equal:PASS control:FAIL; do \
	    task=$${expected%%:*}; want=$${expected##*:}; \
	    got=$$(cut -d' ' -f1 $(EQUIVALENT_DIR)/hold_plane_enable_$$task/status 2>/dev/null); \
	    if [ "$$got" = "$$want" ]; then \
	        echo "equivalent: $$task $${got:-no status}, as expected"; \
	    else \
	        echo "equivalent: $$task $${got:-no status}, expected $$want"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "equivalent: PASS"; else echo "equivalent: FAIL"; fi; \
	exit $$status
