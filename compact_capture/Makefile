# Release 3.2: the compact layout of compact/Makefile, signed off with the scan
# capture mode, included by the top Makefile. Capture hold at the scan enable
# pins is met on this layout as built, so no ECO follows it. This folder holds
# the mask list, the capture simulation, the own checks and the hand-off.

COMPACT_CAPTURE_BUILD = $(CURDIR)/build/compact_capture
COMPACT_CAPTURE_CONFIG = signoff/vistula_cdr_compact_capture.toml
COMPACT_CAPTURE_FLOW = $(COMPACT_FLOW)
COMPACT_CAPTURE_NETLIST = $(COMPACT_CAPTURE_FLOW)/final/vistula_cdr.v
COMPACT_CAPTURE_DEF = $(COMPACT_CAPTURE_FLOW)/final/vistula_cdr.def
COMPACT_CAPTURE_REPORTS = $(COMPACT_CAPTURE_BUILD)/reports
COMPACT_CAPTURE_CHECKS = $(COMPACT_CAPTURE_BUILD)/checks
COMPACT_CAPTURE_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_compact_capture/parasitics
COMPACT_CAPTURE_HANDOFF = $(COMPACT_CAPTURE_BUILD)/handoff
COMPACT_CAPTURE_MASK_DIR = $(COMPACT_CAPTURE_CHECKS)/capture

.PHONY: compact_capture_final compact_capture_picture

compact_capture_final: eco_sources
	$(COMPACT_MAKE) final

compact_capture_picture: eco_sources
	$(COMPACT_MAKE) picture

# The project's own checks on release 3.2's layout: 3.0's, with the
# equivalence of the final netlist, the four-state capture run and the reset
# cones
COMPACT_CAPTURE_OWN_CHECKS = compact_capture_scan_flush compact_capture_xcheck compact_capture_latency \
    compact_capture_clock_reports compact_capture_check_floorplan compact_capture_equiv compact_capture_sim_final \
    compact_capture_reset_cones

.PHONY: $(COMPACT_CAPTURE_OWN_CHECKS) compact_capture_mask_list compact_capture_handoff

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

compact_capture_equiv: compact_capture_final
	$(COMPACT_MAKE) CHECK_STAGE=final equiv EQUIV_DIR=$(COMPACT_CAPTURE_CHECKS)/equiv

compact_capture_mask_list: compact_capture_final
	$(MAKE) --no-print-directory mask_list NETLIST=$(COMPACT_CAPTURE_NETLIST) CAPTURE_DIR=$(COMPACT_CAPTURE_MASK_DIR)

compact_capture_sim_final: compact_capture_final
	$(MAKE) --no-print-directory capture_sim NETLIST=$(COMPACT_CAPTURE_NETLIST) CAPTURE_DIR=$(COMPACT_CAPTURE_MASK_DIR)

compact_capture_reset_cones: compact_capture_final
	$(MAKE) --no-print-directory reset_cones NETLIST=$(COMPACT_CAPTURE_NETLIST) \
	    RESET_DIR=$(COMPACT_CAPTURE_CHECKS)/reset_cones

# Hand-off views of release 3.2, with the constraints of the three modes and
# the test program's mask list. The abstract is held to the compact outline.
compact_capture_handoff: compact_capture_mask_list
	$(COMPACT_MAKE) handoff HANDOFF=$(COMPACT_CAPTURE_HANDOFF) REPORTS=$(COMPACT_CAPTURE_REPORTS) \
	    SPEF_DIR=$(COMPACT_CAPTURE_SPEF_DIR) HANDOFF_MODES="func shift capture" \
	    HANDOFF_EXTRA=$(COMPACT_CAPTURE_MASK_DIR)/mask_list.txt \
	    CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(COMPACT_CAPTURE_HANDOFF)/vistula_cdr.lef \
	    --netlist $(COMPACT_CAPTURE_HANDOFF)/vistula_cdr.v --config flow/config_compact.mk"

# CI: release 3.2's configuration with the patched testbench, and its
# constraints on the compact placement, its own layout before the clock tree
.PHONY: compact_capture_bench compact_capture_early

compact_capture_bench: eco_sources
	signoff run $(COMPACT_CAPTURE_CONFIG) --only lock,design,bench -j 6 --out build/signoff/compact_capture_bench_ci

compact_capture_early: eco_sources
	$(COMPACT_MAKE) place
	signoff run $(COMPACT_CAPTURE_CONFIG) --early $(COMPACT_FLOW)/place/vistula_cdr.def
