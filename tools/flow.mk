# Tool command lines of the flow, included by the top Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 4

# OpenROAD-flow-scripts as installed here, for a shell that does not set it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis: SYNTHESIZE OUT_DIR SDC RTL_FILES..
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTHESIZE = $(GATESYN) --run-record $(FLOW_BUILD)/synth/run.json $(SYNTH_SCRIPT)

# Layout stages of OpenROAD-flow-scripts, run by laypnr
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD)/orfs \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# One of the flow's own Tcl scripts on a database
LAYOUT_TCL = $(LAYPNR) -threads $(THREADS) -exit

# The last fixes on the routed database, on the threads of the later stages
ROUTE_FIX_TCL = $(LAYPNR) -threads $(LONG_THREADS) -exit
