# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# Equivalence
PROVE_EQUAL = bash tools/equiv.sh
EQUIV_SCRIPT = tools/equiv.sh

# Layout, the ORFS flow run by the router in place of openroad
ROUTER = $(shell command -v laypnr)
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(ROUTER)

# Clock tree
# The router's tree builder spends skew on setup unless -max_skew bounds it, in ps here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
