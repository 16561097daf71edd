# Release 1.3: the full-size layout of full/Makefile, signed off with the scan
# capture mode, included by the top Makefile. Capture hold at the scan enable
# pins is met on this layout as built, so no ECO follows it. This folder holds
# the mask list, the capture simulation, the own checks and the hand-off.

CAPTURE_BUILD = $(CURDIR)/build/capture
CAPTURE_CONFIG = signoff/vistula_cdr_capture.toml
CAPTURE_FLOW = $(FULL_FLOW)
CAPTURE_NETLIST = $(CAPTURE_FLOW)/final/vistula_cdr.v
CAPTURE_DEF = $(CAPTURE_FLOW)/final/vistula_cdr.def
CAPTURE_REPORTS = $(CAPTURE_BUILD)/reports
CAPTURE_CHECKS = $(CAPTURE_BUILD)/checks
CAPTURE_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_capture/parasitics
CAPTURE_HANDOFF = $(CAPTURE_BUILD)/handoff
CAPTURE_MASK_DIR = $(CAPTURE_CHECKS)/capture

.PHONY: capture_final capture_picture

capture_final: eco_sources
	$(FULL_MAKE) final

capture_picture: eco_sources
	$(FULL_MAKE) picture

# The project's own checks on release 1.3's layout, by 3.0's rules at 1.0's
# outline, with the equivalence of the final netlist, the four-state capture
# run and the reset cones
CAPTURE_OWN_CHECKS = capture_scan_flush capture_xcheck capture_latency capture_clock_reports \
    capture_check_floorplan capture_equiv capture_sim_final capture_reset_cones

.PHONY: $(CAPTURE_OWN_CHECKS) capture_mask_list capture_handoff

capture_scan_flush: capture_final
	$(MAKE) --no-print-directory scan_flush NETLIST=$(CAPTURE_NETLIST) SCAN_DIR=$(CAPTURE_CHECKS)/scan_flush

capture_xcheck: capture_final
	$(MAKE) --no-print-directory xcheck NETLIST=$(CAPTURE_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	    XCHECK_DIR=$(CAPTURE_CHECKS)/xcheck

capture_latency: eco_sources
	$(MAKE) --no-print-directory latency RTL_FILES="$(ECO_RTL_FILES)" LATENCY_DIR=$(CAPTURE_CHECKS)/latency

capture_clock_reports: capture_final
	$(MAKE) --no-print-directory clock_reports CLOCK_DEF=$(CAPTURE_DEF) SPEF_DIR=$(CAPTURE_SPEF_DIR) \
	    REPORTS=$(CAPTURE_REPORTS) CLOCK_SLEW_MODES="func shift"

# The outline is 1.0's, and the start follows from the patched netlist.
capture_check_floorplan: capture_final
	python3 flow/check_floorplan.py --def $(CAPTURE_DEF) --netlist $(CAPTURE_FLOW)/synth/vistula_cdr.v \
	    --config flow/config.mk --max-start-utilization 56

capture_equiv: capture_final
	$(FULL_MAKE) CHECK_STAGE=final equiv EQUIV_DIR=$(CAPTURE_CHECKS)/equiv

capture_mask_list: capture_final
	$(MAKE) --no-print-directory mask_list NETLIST=$(CAPTURE_NETLIST) CAPTURE_DIR=$(CAPTURE_MASK_DIR)

capture_sim_final: capture_final
	$(MAKE) --no-print-directory capture_sim NETLIST=$(CAPTURE_NETLIST) CAPTURE_DIR=$(CAPTURE_MASK_DIR)

capture_reset_cones: capture_final
	$(MAKE) --no-print-directory reset_cones NETLIST=$(CAPTURE_NETLIST) RESET_DIR=$(CAPTURE_CHECKS)/reset_cones

# Hand-off views of release 1.3, with the constraints of the three modes and
# the test program's mask list
capture_handoff: capture_mask_list
	$(FULL_MAKE) handoff HANDOFF=$(CAPTURE_HANDOFF) REPORTS=$(CAPTURE_REPORTS) SPEF_DIR=$(CAPTURE_SPEF_DIR) \
	    HANDOFF_MODES="func shift capture" HANDOFF_EXTRA=$(CAPTURE_MASK_DIR)/mask_list.txt \
	    CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(CAPTURE_HANDOFF)/vistula_cdr.lef \
	    --netlist $(CAPTURE_HANDOFF)/vistula_cdr.v --config flow/config.mk"

# CI: the capture configuration with the patched testbench. Its constraints are
# held to their limits on the compact placement by release 3.2's early run.
.PHONY: capture_bench

capture_bench: eco_sources
	signoff run $(CAPTURE_CONFIG) --only lock,design,bench -j 6 --out build/signoff/capture_bench_ci
