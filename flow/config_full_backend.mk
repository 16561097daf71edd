# Vistula-CDR at full size from the patched RTL: release 1.0's settings from the
# clock tree on, with the compact part's clock steps

include $(dir $(DESIGN_CONFIG))config_backend.mk

# Clock tree
# The divider's clock loads go beside the core gate and the clock drivers are
# sized for slew, as on the compact part, since fresh layouts of the patched RTL
# left the divider's clock pins 11 to 19 um from the gate.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish_compact.tcl
export CLOCK_SLEW_TARGET = 50
