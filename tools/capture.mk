# Tool command lines of release 1.2's capture ECO, included by capture/Makefile

# The ECO script on the release's threads of the later stages
CAPTURE_LAYOUT_TCL = $(LAYPNR) -threads $(LONG_THREADS) -exit

# The finishing stages of OpenROAD-flow-scripts, in a work folder of their own
CAPTURE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(CAPTURE_BACKEND_CONFIG) FLOW_BUILD=$(CAPTURE_FLOW) WORK_HOME=$(CAPTURE_FLOW)/orfs \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LONG_THREADS)
