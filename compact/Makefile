# The compact layout: release 3.0's outline and settings, included by the top
# Makefile. It is a fresh layout of the patched RTL (the copy that eco/Makefile
# makes) at 1.125 GHz, built by the rules of flow/Makefile in a folder of its
# own. Release 3.2 is this layout with the capture ECO of compact_capture/Makefile.

COMPACT_BUILD ?= $(CURDIR)/build/compact
COMPACT_FLOW = $(COMPACT_BUILD)/flow
COMPACT_JSON = eco/design.json
COMPACT_CONFIG = signoff/vistula_cdr_compact.toml
COMPACT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_JSON)"))["files"]))')
COMPACT_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_compact/parasitics

# The flow's variables for the compact part
# The start follows from the patched netlist on the planned core and is held at
# 62% or less. Sign-off's extraction read the hold of the APB inputs about
# 5 to 7 ps lower than the last fixes' own (pwdata[31] at +0.5 ps at FF in shift,
# run 041), so the last fixes aim at 10 ps of hold here.
COMPACT_VARS = FLOW_BUILD=$(COMPACT_FLOW) DESIGN_JSON=$(COMPACT_JSON) RTL_FILES="$(COMPACT_RTL_FILES)" \
    FUNC_SDC=constraints/func.sdc FLOW_CONFIGS="flow/config.mk flow/config_compact.mk" \
    BACKEND_CONFIGS="flow/config_backend.mk flow/config_compact_backend.mk" CTS_EXTRA_SCRIPTS="flow/cts_finish_1200.tcl flow/cts_finish_compact.tcl flow/clock_slew_repair.tcl" \
    FLOORPLAN_CHECK_ARGS="--max-start-utilization 62 --core 3525 440 --min-pin-pitch 0.57" CHECKS_BUILD=$(COMPACT_BUILD)/checks \
    REPORTS=$(COMPACT_BUILD)/reports SPEF_DIR=$(COMPACT_SPEF_DIR) HANDOFF=$(COMPACT_BUILD)/handoff \
    PICTURE=$(COMPACT_BUILD)/vistula_cdr_compact.png FINAL_FROM=route_fix FIX_HOLD_TARGET=10 \
    CLOCK_SLEW_MODES="func shift"
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)

COMPACT_STAGES = compact_synth compact_floorplan compact_place compact_cts compact_grt compact_route \
    compact_route_fix compact_final
COMPACT_PLACE_CHECKS = compact_check_place compact_check_floorplan compact_check_floorplan_test compact_equiv \
    compact_reset_cones

.PHONY: $(COMPACT_STAGES) $(COMPACT_PLACE_CHECKS) compact_early compact_bench

$(COMPACT_STAGES) $(COMPACT_PLACE_CHECKS): compact_%: eco_sources
	$(COMPACT_MAKE) $*

compact_early: eco_sources
	$(COMPACT_MAKE) place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/place/vistula_cdr.def

compact_bench: eco_sources
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j 6 --out build/signoff/compact_bench_ci

# The project's own checks on the compact layout, by 1.0's rules at 1.125 GHz,
# with the slew at every clock-tree pin held in both modes
COMPACT_OWN_CHECKS = compact_scan_flush compact_xcheck compact_latency compact_clock_reports \
    compact_check_floorplan_final

.PHONY: $(COMPACT_OWN_CHECKS) compact_handoff compact_picture

$(COMPACT_OWN_CHECKS): compact_%: eco_sources
	$(COMPACT_MAKE) CHECK_STAGE=final $*

# Hand-off views of the compact part. Its abstract has an outline of its own,
# with 1.0's pins on the same sides, in the same order and on the same layers.
compact_handoff: eco_sources $(HANDOFF_VIEWS)
	$(COMPACT_MAKE) handoff CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(COMPACT_BUILD)/handoff/vistula_cdr.lef \
	    --netlist $(COMPACT_BUILD)/handoff/vistula_cdr.v --config flow/config_compact.mk --order-as $(HANDOFF)/vistula_cdr.lef"

compact_picture: eco_sources
	$(COMPACT_MAKE) picture
