# Release 3.1: release 3.0, the compact part, with the scan capture mode,
# included by the top Makefile. Capture hold at the scan enable pins is mended
# by release 1.2's ECO stages (capture/Makefile), run on 3.0's final database
# in a build folder of their own.

COMPACT_CAPTURE_BUILD = $(CURDIR)/build/compact_capture
COMPACT_CAPTURE_FLOW = $(COMPACT_CAPTURE_BUILD)/flow
COMPACT_CAPTURE_CONFIG = signoff/vistula_cdr_compact_capture.toml
COMPACT_CAPTURE_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_compact_capture/parasitics

# Settings of the scan_en delay
# These are 1.2's. On 3.0's layout the trial missed hold at one enable pin by
# 26.5 ps at SS and 19.7 ps at FF (run 034), which with a target of 15 ps and
# a BUFx2 of about 24 ps at SS and 12 ps at FF takes three buffers in the
# trunk. Enable setup has over 3.2 ns to spare.
COMPACT_CAPTURE_VARS = CAPTURE_BUILD=$(COMPACT_CAPTURE_BUILD) \
    CAPTURE_START_DB=$(COMPACT_FLOW)/final/vistula_cdr.odb CAPTURE_START_STAMP=$(COMPACT_FLOW)/stamps/final.sha256 \
    CAPTURE_START_SDC=$(COMPACT_FLOW)/final/vistula_cdr.sdc CAPTURE_BACKEND_CONFIG=flow/config_compact_backend.mk \
    CAPTURE_HOLD_TARGET=15 CAPTURE_HOLD_BUFFER=BUFx2_ASAP7_75t_R CAPTURE_HOLD_BUFFER_PS="24 12" \
    CAPTURE_SETUP_MARGIN=1000
COMPACT_CAPTURE_MAKE = $(MAKE) --no-print-directory $(COMPACT_CAPTURE_VARS)

.PHONY: compact_capture_layout compact_capture_final

compact_capture_layout: eco_sources
	$(COMPACT_MAKE) final
	$(COMPACT_CAPTURE_MAKE) capture_layout

compact_capture_final: eco_sources
	$(COMPACT_MAKE) final
	$(COMPACT_CAPTURE_MAKE) capture_final

# The project's own checks on release 3.1's layout: 3.0's, on the ECO's
# netlist, layout and parasitics, with the ECO's equivalence and the
# four-state capture run
COMPACT_CAPTURE_NETLIST = $(COMPACT_CAPTURE_FLOW)/final/vistula_cdr.v
COMPACT_CAPTURE_DEF = $(COMPACT_CAPTURE_FLOW)/final/vistula_cdr.def
COMPACT_CAPTURE_REPORTS = $(COMPACT_CAPTURE_BUILD)/reports
COMPACT_CAPTURE_CHECKS = $(COMPACT_CAPTURE_BUILD)/checks
COMPACT_CAPTURE_HANDOFF = $(COMPACT_CAPTURE_BUILD)/handoff
COMPACT_CAPTURE_MASK_DIR = $(COMPACT_CAPTURE_CHECKS)/capture
COMPACT_CAPTURE_OWN_CHECKS = compact_capture_scan_flush compact_capture_xcheck compact_capture_latency \
    compact_capture_clock_reports compact_capture_check_floorplan compact_capture_equiv compact_capture_sim_final

.PHONY: $(COMPACT_CAPTURE_OWN_CHECKS) compact_capture_mask_list compact_capture_handoff compact_capture_picture

compact_capture_scan_flush: compact_capture_final
	$(MAKE) --no-print-directory scan_flush NETLIST=$(COMPACT_CAPTURE_NETLIST) \
	    SCAN_DIR=$(COMPACT_CAPTURE_CHECKS)/scan_flush

compact_capture_xcheck: compact_capture_final
	$(MAKE) --no-print-directory xcheck NETLIST=$(COMPACT_CAPTURE_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	    XCHECK_DIR=$(COMPACT_CAPTURE_CHECKS)/xcheck

compact_capture_latency: eco_sources
	$(MAKE) --no-print-directory latency RTL_FILES="$(ECO_RTL_FILES)" LATENCY_DIR=$(COMPACT_CAPTURE_CHECKS)/latency

compact_capture_clock_reports: compact_capture_final
	$(MAKE) --no-print-directory clock_reports CLOCK_DEF=$(COMPACT_CAPTURE_DEF) SPEF_DIR=$(COMPACT_CAPTURE_SPEF_DIR) \
	    REPORTS=$(COMPACT_CAPTURE_REPORTS) CLOCK_SLEW_MODES="func shift"

compact_capture_check_floorplan: compact_capture_final
	python3 flow/check_floorplan.py --def $(COMPACT_CAPTURE_DEF) --netlist $(COMPACT_FLOW)/synth/vistula_cdr.v \
	    --config flow/config_compact.mk --max-start-utilization 62 --core 3525 440 --min-pin-pitch 0.57

# Equivalence of the ECO's final netlist with 1.1's patched RTL, with the
# stages of 3.0's synthesis as hints
compact_capture_equiv: compact_capture_final
	$(MAKE) --no-print-directory -o $(COMPACT_FLOW)/synth/vistula_cdr.v equiv FLOW_BUILD=$(COMPACT_FLOW) \
	    NETLIST=$(COMPACT_CAPTURE_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(COMPACT_CAPTURE_CHECKS)/equiv

# Mask list and four-state capture run on the netlist that is handed over
compact_capture_mask_list: compact_capture_final
	$(MAKE) --no-print-directory mask_list NETLIST=$(COMPACT_CAPTURE_NETLIST) CAPTURE_DIR=$(COMPACT_CAPTURE_MASK_DIR)

compact_capture_sim_final: compact_capture_final
	$(MAKE) --no-print-directory capture_sim NETLIST=$(COMPACT_CAPTURE_NETLIST) CAPTURE_DIR=$(COMPACT_CAPTURE_MASK_DIR)

# Hand-off views of release 3.1, by the rules of 3.0's, with the capture
# constraints and the test program's mask list. The abstract keeps 3.0's
# outline and pins.
compact_capture_handoff: compact_capture_mask_list
	$(COMPACT_MAKE) $(COMPACT_BUILD)/handoff/logs/views.sha256
	$(COMPACT_MAKE) -o $(COMPACT_CAPTURE_FLOW)/final/vistula_cdr.odb handoff FLOW_BUILD=$(COMPACT_CAPTURE_FLOW) \
	    HANDOFF=$(COMPACT_CAPTURE_HANDOFF) REPORTS=$(COMPACT_CAPTURE_REPORTS) SPEF_DIR=$(COMPACT_CAPTURE_SPEF_DIR) \
	    HANDOFF_MODES="func shift capture" HANDOFF_EXTRA=$(COMPACT_CAPTURE_MASK_DIR)/mask_list.txt \
	    CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(COMPACT_CAPTURE_HANDOFF)/vistula_cdr.lef \
	    --netlist $(COMPACT_CAPTURE_HANDOFF)/vistula_cdr.v --config flow/config_compact.mk \
	    --same-as $(COMPACT_BUILD)/handoff/vistula_cdr.lef"

# Layout picture with the ECO's delay buffers marked
COMPACT_CAPTURE_PICTURE = $(COMPACT_CAPTURE_BUILD)/vistula_cdr_compact_capture.png

compact_capture_picture: compact_capture_final
	$(COMPACT_CAPTURE_MAKE) capture_picture CAPTURE_PICTURE=$(COMPACT_CAPTURE_PICTURE)

# CI: release 3.1's configuration with 1.1's testbench, and its constraints
# on the compact part's placement, its own layout up to the ECO
.PHONY: compact_capture_bench compact_capture_early

compact_capture_bench: eco_sources
	signoff run $(COMPACT_CAPTURE_CONFIG) --only lock,design,bench -j 6 --out build/signoff/compact_capture_bench_ci

compact_capture_early: eco_sources
	$(COMPACT_MAKE) place
	signoff run $(COMPACT_CAPTURE_CONFIG) --early $(COMPACT_FLOW)/place/vistula_cdr.def
