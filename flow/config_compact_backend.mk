# Vistula-CDR on the compact outline: release 1.0's settings from the clock
# tree on, with the compact part's floorplan and placement settings

include $(dir $(DESIGN_CONFIG))config_backend.mk
include $(dir $(DESIGN_CONFIG))config_compact.mk

# Clock tree
# The speed grade's steps, which place the divider's clock loads beside the
# core gate (the trial left them 11 um away, at 91 ps of clock slew at SS),
# then clock drivers sized until no load of a tree net sees more than 50 ps at
# SS on estimated wires, which read 20 to 25% above extraction on the trial's
# longest tree nets.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish_compact.tcl
export CLOCK_SLEW_TARGET = 50
