# Synthesis, floorplan and placement of vistula_cdr, included by the top Makefile.
# A stage runs again only when the content of its inputs changes: each has a
# stamp holding their SHA-256 sums, which is rewritten only when they differ.

FLOW_BUILD ?= $(CURDIR)/build/flow
STAMPS = $(FLOW_BUILD)/stamps
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/vistula_cdr/base
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_LEF)/fakeregfile_128x64.lef

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST = $(FLOW_BUILD)/synth/vistula_cdr.v
FLOORPLAN_DB = $(FLOW_BUILD)/floorplan/vistula_cdr.odb
PLACE_DB = $(FLOW_BUILD)/place/vistula_cdr.odb

FLOORPLAN_SCRIPTS = flow/config.mk flow/dont_touch.tcl flow/pins.tcl flow/floorplan.tcl flow/macros.tcl \
    flow/taps.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_SCRIPTS = flow/config.mk flow/scan_chains.tcl flow/report_timing.tcl

# stamp FILE, INPUTS, WORDS: the sums of INPUTS and the WORDS (command lines)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.sha256=)) changed"; fi
endef

.PHONY: synth floorplan place check_floorplan check_floorplan_test FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# Synthesis
$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$@,design.json $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/flow.mk flow/outline.py,$(SYNTHESIZE))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	@rm -f $(@D)/run.json
	@date +'synthesis started %T'
	$(SYNTHESIZE) $(@D) constraints/func.sdc $(RTL_FILES) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }
	@date +'synthesis ended %T'
	python3 flow/outline.py $@ $(@D)/outline.mk $(CELL_LEFS)

# Floorplan: outline, pins, corridors, scan flops, macros, taps and the power grid
$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FLOW_BUILD)/synth/outline.mk constraints/func.sdc $(FLOORPLAN_SCRIPTS) \
	    tools/flow.mk,$(ORFS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	@mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	@date +'floorplan started %T'
	$(ORFS) do-1_synth do-floorplan > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	@date +'floorplan ended %T'
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	ODB_FILE=$@ DEF_FILE=$(@D)/vistula_cdr.def $(LAYOUT_TCL) flow/write_def.tcl > $(@D)/write_def.log 2>&1

# Placement: global placement, scan chains, repair and detailed placement
$(STAMPS)/place.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(STAMPS)/floorplan.sha256 $(PLACE_SCRIPTS) tools/flow.mk,$(ORFS))

$(PLACE_DB): $(STAMPS)/place.sha256
	@mkdir -p $(@D)
	@date +'placement started %T'
	$(ORFS) do-place > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	@date +'placement ended %T'
	cp $(ORFS_RESULTS)/3_place.odb $@
	ODB_FILE=$@ DEF_FILE=$(@D)/vistula_cdr.def $(LAYOUT_TCL) flow/write_def.tcl > $(@D)/write_def.log 2>&1
	ODB_FILE=$@ SDC_FILE=constraints/func.sdc $(LAYOUT_TCL) flow/report_timing.tcl > $(@D)/timing.txt 2>&1

# Floorplan and scan targets on the placed layout
check_floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py --def $(FLOW_BUILD)/place/vistula_cdr.def --netlist $(SYNTH_NETLIST) \
	    --config flow/config.mk

check_floorplan_test: $(PLACE_DB)
	FLOW_BUILD=$(FLOW_BUILD) python3 flow/test_check_floorplan.py
