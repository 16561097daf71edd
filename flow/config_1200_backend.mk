# Vistula-CDR at the 1.2 GHz speed grade: release 1.0's settings from the clock
# tree on, with the grade's constraints and its own placement settings

include $(dir $(DESIGN_CONFIG))config_backend.mk
include $(dir $(DESIGN_CONFIG))config_1200.mk

export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/func_1200.sdc

# Clock tree
# The grade's hook runs 1.0's and then places the divider's clock loads beside
# the core gate.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish_1200.tcl
