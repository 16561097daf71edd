# Release 1.2: release 1.1 with the scan capture mode, included by the top
# Makefile. Capture hold at the scan enable pins is mended by an ECO on 1.1's
# final database in CAPTURE_BUILD. Each stage runs again when the content of
# its inputs changes. Release 3.1 runs the same two stages on 3.0's final
# database, with the CAPTURE_START and settings variables of
# compact_capture/Makefile.

include tools/capture.mk

CAPTURE_BUILD ?= $(CURDIR)/build/capture
CAPTURE_START_DB ?= $(ECO_FINAL_DB)
CAPTURE_START_STAMP ?= $(ECO_STAMPS)/final.sha256
CAPTURE_START_SDC ?= $(ECO_FLOW)/final/vistula_cdr.sdc
CAPTURE_BACKEND_CONFIG ?= flow/config_backend.mk
CAPTURE_FLOW = $(CAPTURE_BUILD)/flow
CAPTURE_STAMPS = $(CAPTURE_FLOW)/stamps
CAPTURE_DB = $(CAPTURE_FLOW)/eco/vistula_cdr.odb
CAPTURE_FINAL_DB = $(CAPTURE_FLOW)/final/vistula_cdr.odb
CAPTURE_RESULTS = $(CAPTURE_FLOW)/orfs/results/asap7/vistula_cdr/base
CAPTURE_CONFIG = signoff/vistula_cdr_capture.toml

# Settings of the scan_en delay
# The trial missed hold at one enable pin by 29.9 ps at FF and 40.3 ps at SS
# (own report, run 029). A BUFx2 adds about 12 ps at FF and twice that at SS,
# so the target of 15 ps takes four of them in the trunk. Enable setup has
# over 3.8 ns to spare.
CAPTURE_HOLD_TARGET ?= 15
CAPTURE_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
CAPTURE_HOLD_BUFFER_PS ?= 24 12
CAPTURE_SETUP_MARGIN ?= 1000
CAPTURE_SETTINGS = HOLD_TARGET=$(CAPTURE_HOLD_TARGET) HOLD_BUFFER=$(CAPTURE_HOLD_BUFFER) \
    HOLD_BUFFER_PS="$(CAPTURE_HOLD_BUFFER_PS)" SETUP_MARGIN=$(CAPTURE_SETUP_MARGIN)

.PHONY: capture_layout capture_final

capture_layout: $(CAPTURE_DB)
capture_final: $(CAPTURE_FINAL_DB)

# The ECO on the start's final database
$(CAPTURE_STAMPS)/eco.sha256: $(CAPTURE_START_DB) FORCE
	$(call stamp,$@,$(CAPTURE_START_STAMP) flow/capture_eco.tcl constraints/capture.sdc,$(CAPTURE_LAYOUT_TCL) $(CAPTURE_SETTINGS))

$(CAPTURE_DB): $(CAPTURE_STAMPS)/eco.sha256
	@mkdir -p $(@D)
	@date +'capture ECO started %T'
	START_DB=$(CAPTURE_START_DB) CAPTURE_SDC=constraints/capture.sdc REPORT_DIR=$(@D) OUT_DB=$@.new $(CAPTURE_SETTINGS) \
	    $(CAPTURE_LAYOUT_TCL) flow/capture_eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@date +'capture ECO ended %T'
	mv $@.new $@
	@cat $(@D)/eco.txt
	@echo "router violations: $$(grep -c '^violation type' $(@D)/eco_route_drc.rpt || true)"

# Filler cells, metal fill, the final database, netlist, parasitics and GDS,
# by the same stages as the start's finishing
$(CAPTURE_STAMPS)/final.sha256: $(CAPTURE_DB) FORCE
	$(call stamp,$@,$(CAPTURE_STAMPS)/eco.sha256 $(FINAL_SCRIPTS),$(CAPTURE_ORFS))

$(CAPTURE_FINAL_DB): $(CAPTURE_STAMPS)/final.sha256
	@mkdir -p $(@D) $(CAPTURE_RESULTS)
	cp $(CAPTURE_DB) $(CAPTURE_RESULTS)/5_2_route.odb
	cp $(CAPTURE_START_SDC) $(CAPTURE_RESULTS)/5_1_grt.sdc
	@date +'capture finishing started %T'
	$(CAPTURE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	$(CAPTURE_ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@date +'capture finishing ended %T'
	$(call saved_stage,$(CAPTURE_RESULTS)/6_final.odb,$(@D))
	cp $(CAPTURE_RESULTS)/6_final.gds $(@D)/vistula_cdr.gds
	cp $(CAPTURE_RESULTS)/6_final.v $(@D)/vistula_cdr.v
	cp $(CAPTURE_RESULTS)/6_final.spef $(@D)/vistula_cdr.spef
	$(call stage_report,$(@D),extraction)

# The project's own checks on release 1.2's layout: 1.1's, with the ECO's
# netlist, layout and parasitics, and the four-state capture run
CAPTURE_NETLIST = $(CAPTURE_FLOW)/final/vistula_cdr.v
CAPTURE_DEF = $(CAPTURE_FLOW)/final/vistula_cdr.def
CAPTURE_REPORTS = $(CAPTURE_BUILD)/reports
CAPTURE_CHECKS = $(CAPTURE_BUILD)/checks
CAPTURE_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_capture/parasitics
CAPTURE_HANDOFF = $(CAPTURE_BUILD)/handoff
CAPTURE_MASK_DIR = $(CAPTURE_CHECKS)/capture
CAPTURE_OWN_CHECKS = capture_scan_flush capture_xcheck capture_latency capture_clock_reports \
    capture_check_floorplan capture_equiv capture_sim_final

.PHONY: $(CAPTURE_OWN_CHECKS) capture_mask_list capture_handoff capture_picture

capture_scan_flush: $(CAPTURE_FINAL_DB)
	$(MAKE) --no-print-directory scan_flush NETLIST=$(CAPTURE_NETLIST) SCAN_DIR=$(CAPTURE_CHECKS)/scan_flush

capture_xcheck: $(CAPTURE_FINAL_DB)
	$(MAKE) --no-print-directory xcheck NETLIST=$(CAPTURE_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	    XCHECK_DIR=$(CAPTURE_CHECKS)/xcheck

capture_latency: $(ECO_STAMPS)/sources.sha256
	$(MAKE) --no-print-directory latency RTL_FILES="$(ECO_RTL_FILES)" LATENCY_DIR=$(CAPTURE_CHECKS)/latency

capture_clock_reports: $(CAPTURE_FINAL_DB)
	$(MAKE) --no-print-directory clock_reports CLOCK_DEF=$(CAPTURE_DEF) SPEF_DIR=$(CAPTURE_SPEF_DIR) \
	    REPORTS=$(CAPTURE_REPORTS)

# The outline was frozen from 1.0's synthesis, and the chains keep the lengths
# of 1.1's ECO record.
capture_check_floorplan: $(CAPTURE_FINAL_DB)
	python3 flow/check_floorplan.py --def $(CAPTURE_DEF) --netlist $(SYNTH_NETLIST) --config flow/config.mk \
	    --chain-record $(ECO_FLOW)/eco/eco_cells.tsv

# Equivalence of the ECO's final netlist with 1.1's patched RTL, with the
# stages of 1.1's synthesis as hints
capture_equiv: $(CAPTURE_FINAL_DB)
	$(MAKE) --no-print-directory -o $(ECO_SYNTH) equiv FLOW_BUILD=$(ECO_FLOW) NETLIST=$(CAPTURE_NETLIST) \
	    RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(CAPTURE_CHECKS)/equiv

# Mask list and four-state capture run on the final netlist
capture_mask_list: $(CAPTURE_FINAL_DB)
	$(MAKE) --no-print-directory mask_list NETLIST=$(CAPTURE_NETLIST) CAPTURE_DIR=$(CAPTURE_MASK_DIR)

capture_sim_final: $(CAPTURE_FINAL_DB)
	$(MAKE) --no-print-directory capture_sim NETLIST=$(CAPTURE_NETLIST) CAPTURE_DIR=$(CAPTURE_MASK_DIR)

# Hand-off views of release 1.2, by the rules of 1.0's, with the capture
# constraints and the test program's mask list. The abstract keeps 1.0's
# outline and pins.
capture_handoff: capture_mask_list $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory -o $(CAPTURE_FINAL_DB) handoff FLOW_BUILD=$(CAPTURE_FLOW) HANDOFF=$(CAPTURE_HANDOFF) \
	    REPORTS=$(CAPTURE_REPORTS) SPEF_DIR=$(CAPTURE_SPEF_DIR) HANDOFF_MODES="func shift capture" \
	    HANDOFF_EXTRA=$(CAPTURE_MASK_DIR)/mask_list.txt \
	    CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(CAPTURE_HANDOFF)/vistula_cdr.lef \
	    --netlist $(CAPTURE_HANDOFF)/vistula_cdr.v --config flow/config.mk --same-as $(HANDOFF)/vistula_cdr.lef"

# Layout picture with the ECO's delay buffers marked
CAPTURE_PICTURE = $(CAPTURE_BUILD)/vistula_cdr_capture.png

capture_picture: $(CAPTURE_PICTURE)

$(CAPTURE_PICTURE): $(CAPTURE_FINAL_DB) flow/picture_eco.tcl
	rm -f $@
	DEF_FILE=$(CAPTURE_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=800 MARK_CELLS=$(CAPTURE_FLOW)/eco/eco_cells.tsv \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture_eco.tcl > $(CAPTURE_FLOW)/final/picture.log 2>&1
	@test -s $@ || { tail -5 $(CAPTURE_FLOW)/final/picture.log; exit 1; }

# CI: the capture configuration with 1.1's testbench. Its constraints are held
# to their limits on the compact placement by release 3.1's early run.
.PHONY: capture_bench

capture_bench: $(ECO_STAMPS)/sources.sha256
	signoff run $(CAPTURE_CONFIG) --only lock,design,bench -j 6 --out build/signoff/capture_bench_ci
