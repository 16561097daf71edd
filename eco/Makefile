# Release 1.1: the histogram hold-off as a functional ECO on release 1.0's
# final layout, included by the top Makefile. The RTL and testbench change is
# eco/holdoff.patch, applied to a copy in ECO_BUILD. Each stage runs again when
# the content of its inputs changes.

include tools/eco.mk

ECO_BUILD ?= $(CURDIR)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_PATCH = eco/holdoff.patch
ECO_REGISTERS = eco/holdoff_registers.txt
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH = $(ECO_FLOW)/synth/vistula_cdr.v
ECO_PLAN = $(ECO_FLOW)/plan/edits.tcl
ECO_DB = $(ECO_FLOW)/eco/vistula_cdr.odb
ECO_FINAL_DB = $(ECO_FLOW)/final/vistula_cdr.odb
ECO_RESULTS = $(ECO_FLOW)/orfs/results/asap7/vistula_cdr/base
ECO_CONFIG = signoff/vistula_cdr_holdoff.toml

# Settings of the ECO's placement, scan and repair
# The longest chain may grow by 2% (1,111 to 1,133 flops). Repair aims at 10 ps
# of setup and hold on estimated wires, and the routed ECO then gets hold
# buffers (about 12 ps each at FF) where an input it made has under 6 ps.
ECO_CHAIN_LIMIT = 1133
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 10
ECO_HOLD_TARGET = 6
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
ECO_HOLD_BUFFER_PS = 12
ECO_CLOCK_GROUP = 12

.PHONY: eco_sources eco_synth eco_layout eco_final

eco_sources: $(ECO_STAMPS)/sources.sha256
eco_synth: $(ECO_SYNTH)
eco_layout: $(ECO_DB)
eco_final: $(ECO_FINAL_DB)

# Patched copy of the RTL and the testbench
$(ECO_STAMPS)/sources.sha256.in: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv),patch -p1)

$(ECO_STAMPS)/sources.sha256: $(ECO_STAMPS)/sources.sha256.in
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	cp $< $@

# Synthesis of the patched RTL, with the same script and constraints as 1.0
$(ECO_STAMPS)/synth.sha256: $(ECO_STAMPS)/sources.sha256 FORCE
	$(call stamp,$@,$(ECO_STAMPS)/sources.sha256 constraints/func.sdc $(SYNTH_SCRIPT) tools/eco.mk,$(ECO_SYNTHESIZE))

$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(@D)
	@rm -f $(@D)/run.json
	$(ECO_SYNTHESIZE) $(@D) constraints/func.sdc $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'cells$$' $(@D)/cells.txt | head -1

# Plan: the cones of the patch's registers, as edits on 1.0's final layout
$(ECO_STAMPS)/plan.sha256: $(ECO_SYNTH) $(FINAL_DB) FORCE
	$(call stamp,$@,$(ECO_SYNTH) $(SYNTH_NETLIST) $(FLOW_BUILD)/final/vistula_cdr.v $(ECO_REGISTERS) \
	    flow/eco_plan.py checks/scan_chains.py,plan)

$(ECO_PLAN): $(ECO_STAMPS)/plan.sha256
	@mkdir -p $(@D)
	python3 flow/eco_plan.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH) \
	    --layout $(FLOW_BUILD)/final/vistula_cdr.v --top vistula_cdr $(addprefix --lef ,$(CELL_LEFS)) \
	    --expect $(ECO_REGISTERS) --tcl $@ --json $(@D)/plan.json

# The ECO on 1.0's final database: new cells placed around locked start
# cells, clocks, scan, repair of new cells only and incremental routing
$(ECO_STAMPS)/eco.sha256: $(ECO_PLAN) FORCE
	$(call stamp,$@,$(ECO_PLAN) $(FINAL_DB) flow/eco.tcl flow/shift_mode.tcl constraints/func.sdc \
	    constraints/shift.sdc eco/Makefile,$(ECO_LAYOUT_TCL))

$(ECO_DB): $(ECO_STAMPS)/eco.sha256
	@mkdir -p $(@D)
	@date +'ECO started %T'
	START_DB=$(FINAL_DB) EDITS=$(ECO_PLAN) SDC_FILE=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	    PROJECT_ROOT=$(CURDIR) REPORT_DIR=$(@D) OUT_DB=$@.new CHAIN_LIMIT=$(ECO_CHAIN_LIMIT) \
	    SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    HOLD_BUFFER=$(ECO_HOLD_BUFFER) HOLD_BUFFER_PS=$(ECO_HOLD_BUFFER_PS) CLOCK_GROUP=$(ECO_CLOCK_GROUP) \
	    $(ECO_LAYOUT_TCL) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@date +'ECO ended %T'
	mv $@.new $@
	@cat $(@D)/eco.txt
	@echo "router violations: $$(grep -c '^violation type' $(@D)/eco_route_drc.rpt || true)"

# Filler cells, metal fill, the final database, netlist, parasitics and GDS,
# by the same stages as 1.0's finishing
$(ECO_STAMPS)/final.sha256: $(ECO_DB) FORCE
	$(call stamp,$@,$(ECO_STAMPS)/eco.sha256 $(FINAL_SCRIPTS),$(ECO_ORFS))

$(ECO_FINAL_DB): $(ECO_STAMPS)/final.sha256
	@mkdir -p $(@D) $(ECO_RESULTS)
	cp $(ECO_DB) $(ECO_RESULTS)/5_2_route.odb
	cp $(FLOW_BUILD)/final/vistula_cdr.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@date +'ECO finishing started %T'
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	    > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	$(ECO_ORFS) do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@date +'ECO finishing ended %T'
	$(call saved_stage,$(ECO_RESULTS)/6_final.odb,$(@D))
	cp $(ECO_RESULTS)/6_final.gds $(@D)/vistula_cdr.gds
	cp $(ECO_RESULTS)/6_final.v $(@D)/vistula_cdr.v
	cp $(ECO_RESULTS)/6_final.spef $(@D)/vistula_cdr.spef
	$(call stage_report,$(@D),extraction)

# The project's own checks on the ECO's layout, by the rules of release 1.0's
# with the ECO's RTL, netlist, layout and parasitics
ECO_NETLIST = $(ECO_FLOW)/final/vistula_cdr.v
ECO_DEF = $(ECO_FLOW)/final/vistula_cdr.def
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_holdoff/parasitics
ECO_OWN_CHECKS = eco_scan_flush eco_xcheck eco_latency eco_clock_reports eco_check_floorplan eco_release_bench
ECO_HANDOFF = $(ECO_BUILD)/handoff

.PHONY: $(ECO_OWN_CHECKS) eco_handoff eco_picture

eco_scan_flush: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory scan_flush NETLIST=$(ECO_NETLIST) SCAN_DIR=$(ECO_CHECKS)/scan_flush

eco_xcheck: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory xcheck NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	    XCHECK_DIR=$(ECO_CHECKS)/xcheck

eco_latency: $(ECO_STAMPS)/sources.sha256
	$(MAKE) --no-print-directory latency RTL_FILES="$(ECO_RTL_FILES)" LATENCY_DIR=$(ECO_CHECKS)/latency

eco_clock_reports: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory clock_reports CLOCK_DEF=$(ECO_DEF) SPEF_DIR=$(ECO_SPEF_DIR) REPORTS=$(ECO_REPORTS)

# The outline was frozen from 1.0's synthesis, and each chain is held to the
# length that the ECO's record gives it.
eco_check_floorplan: $(ECO_FINAL_DB)
	python3 flow/check_floorplan.py --def $(ECO_DEF) --netlist $(SYNTH_NETLIST) --config flow/config.mk \
	    --chain-record $(ECO_FLOW)/eco/eco_cells.tsv

# Release 1.0's testbench, unchanged, with its own runs on the ECO's RTL and
# on the ECO's final netlist: with HOLDOFF at 0 the block is release 1.0.
eco_release_bench: $(ECO_FINAL_DB) $(CELL_MODEL_FILE)
	$(MAKE) --no-print-directory -f tools/sim.mk bench-run RTL_DIR=$(ECO_SRC)/rtl SIM_BUILD=$(ECO_CHECKS)/release_bench/rtl
	$(MAKE) --no-print-directory -f tools/sim.mk bench-run GATE_NETLIST="$(ECO_SRC)/rtl/cdr_pkg.sv $(CELL_MODEL_FILE) $(ECO_NETLIST)" \
	    SIM_BUILD=$(ECO_CHECKS)/release_bench/netlist BENCH_JOBS=6

# Hand-off views of the ECO's layout, by the rules of 1.0's, whose database
# they must not rebuild. The abstract keeps 1.0's outline and pins.
eco_handoff: $(ECO_FINAL_DB)
	$(MAKE) --no-print-directory -o $(ECO_FINAL_DB) handoff FLOW_BUILD=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) \
	    REPORTS=$(ECO_REPORTS) SPEF_DIR=$(ECO_SPEF_DIR) \
	    CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(ECO_HANDOFF)/vistula_cdr.lef \
	    --netlist $(ECO_HANDOFF)/vistula_cdr.v --config flow/config.mk --same-as $(HANDOFF)/vistula_cdr.lef"

# Layout picture with the ECO's new cells marked
ECO_PICTURE = $(ECO_BUILD)/vistula_cdr_holdoff.png

eco_picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DB) flow/picture_eco.tcl
	rm -f $@
	DEF_FILE=$(ECO_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=800 MARK_CELLS=$(ECO_FLOW)/eco/eco_cells.tsv \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture_eco.tcl > $(ECO_FLOW)/final/picture.log 2>&1
	@test -s $@ || { tail -5 $(ECO_FLOW)/final/picture.log; exit 1; }

# CI: the ECO's configuration with its patched testbench
.PHONY: eco_bench

eco_bench: $(ECO_STAMPS)/sources.sha256
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 6 --out build/signoff/eco_bench_ci
