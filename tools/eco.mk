# Tool command lines of the functional ECO, included by eco/Makefile. They sit
# apart from flow.mk so that the release's own stages keep their inputs.

# Synthesis of the patched copy into ECO_FLOW
ECO_SYNTHESIZE = $(GATESYN) --run-record $(ECO_FLOW)/synth/run.json $(SYNTH_SCRIPT)

# The ECO script on the release's threads of the later stages
ECO_LAYOUT_TCL = $(LAYPNR) -threads $(LONG_THREADS) -exit

# The finishing stages of OpenROAD-flow-scripts, in a work folder of their own
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk FLOW_BUILD=$(ECO_FLOW) WORK_HOME=$(ECO_FLOW)/orfs \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LONG_THREADS)
