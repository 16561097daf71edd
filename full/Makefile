# Release 1.3's layout: the patched RTL on release 1.0's outline and pins,
# included by the top Makefile. It is a fresh layout built by the rules of
# flow/Makefile in a folder of its own. Release 1.3 is this layout with the
# capture ECO of capture/Makefile.

FULL_BUILD ?= $(CURDIR)/build/full
FULL_FLOW = $(FULL_BUILD)/flow
FULL_JSON = eco/design.json
FULL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FULL_JSON)"))["files"]))')
FULL_SPEF_DIR = $(FULL_BUILD)/parasitics

# The flow's variables for the full-size layout
# The outline stays 1.0's, so the start follows from the patched netlist and is
# held at 56% or less, as for the speed grade.
FULL_VARS = FLOW_BUILD=$(FULL_FLOW) DESIGN_JSON=$(FULL_JSON) RTL_FILES="$(FULL_RTL_FILES)" \
    FUNC_SDC=constraints/func.sdc FLOW_CONFIGS="flow/config.mk" \
    BACKEND_CONFIGS="flow/config_backend.mk flow/config_full_backend.mk" \
    CTS_EXTRA_SCRIPTS="flow/cts_finish_1200.tcl flow/cts_finish_compact.tcl flow/clock_slew_repair.tcl" \
    FLOORPLAN_CHECK_ARGS="--max-start-utilization 56" CHECKS_BUILD=$(FULL_BUILD)/checks \
    REPORTS=$(FULL_BUILD)/reports SPEF_DIR=$(FULL_SPEF_DIR) HANDOFF=$(FULL_BUILD)/handoff \
    PICTURE=$(FULL_BUILD)/vistula_cdr_full.png FINAL_FROM=route_fix CLOCK_SLEW_MODES="func shift"
FULL_MAKE = $(MAKE) --no-print-directory $(FULL_VARS)

FULL_STAGES = full_synth full_floorplan full_place full_cts full_grt full_route full_route_fix full_final
FULL_PLACE_CHECKS = full_check_place full_check_floorplan full_equiv

.PHONY: $(FULL_STAGES) $(FULL_PLACE_CHECKS) full_picture

$(FULL_STAGES) $(FULL_PLACE_CHECKS): full_%: eco_sources
	$(FULL_MAKE) $*

full_picture: eco_sources
	$(FULL_MAKE) picture
