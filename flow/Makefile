# Synthesis, floorplan and placement of vistula_cdr, included by the top Makefile.
# A stage runs again only when the content of its inputs changes: each has a
# stamp holding their SHA-256 sums, which is rewritten only when they differ.

FLOW_BUILD ?= $(CURDIR)/build/flow
STAMPS = $(FLOW_BUILD)/stamps
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/vistula_cdr/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/vistula_cdr/base
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_LEF)/fakeregfile_128x64.lef

# Design, constraints and settings. The speed grade passes its own (grade/Makefile).
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC ?= constraints/func.sdc
FLOW_CONFIGS ?= flow/config.mk
BACKEND_CONFIGS ?= flow/config_backend.mk
FLOW_CONFIG = $(lastword $(FLOW_CONFIGS))
BACKEND_CONFIG = $(lastword $(BACKEND_CONFIGS))
SYNTH_NETLIST = $(FLOW_BUILD)/synth/vistula_cdr.v
FLOORPLAN_DB = $(FLOW_BUILD)/floorplan/vistula_cdr.odb
PLACE_DB = $(FLOW_BUILD)/place/vistula_cdr.odb

FLOORPLAN_SCRIPTS = $(FLOW_CONFIGS) flow/dont_touch.tcl flow/pins.tcl flow/floorplan.tcl flow/macros.tcl \
    flow/taps.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_SCRIPTS = $(FLOW_CONFIGS) flow/scan_chains.tcl flow/report_timing.tcl

# stamp FILE, INPUTS, WORDS: the sums of INPUTS and the WORDS (command lines)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.sha256=)) changed"; fi
endef

.PHONY: synth floorplan place check_floorplan check_floorplan_final check_floorplan_test FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

# Synthesis
$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$@,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/flow.mk flow/outline.py,$(SYNTHESIZE))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	@rm -f $(@D)/run.json
	@date +'synthesis started %T'
	$(SYNTHESIZE) $(@D) $(FUNC_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; exit 1; }
	@date +'synthesis ended %T'
	python3 flow/outline.py $@ $(@D)/outline.mk $(CELL_LEFS)

# Floorplan: outline, pins, corridors, scan flops, macros, taps and the power grid
$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FLOW_BUILD)/synth/outline.mk $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) \
	    tools/flow.mk,$(ORFS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	@mkdir -p $(@D) $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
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
	ODB_FILE=$@ SDC_FILE=$(FUNC_SDC) $(LAYOUT_TCL) flow/report_timing.tcl > $(@D)/timing.txt 2>&1

# Floorplan and scan targets on the placed layout
check_floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py --def $(FLOW_BUILD)/place/vistula_cdr.def --netlist $(SYNTH_NETLIST) \
	    --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_ARGS)

check_floorplan_test: $(PLACE_DB)
	FLOW_BUILD=$(FLOW_BUILD) FLOW_CONFIG=$(FLOW_CONFIG) python3 flow/test_check_floorplan.py

# Clock tree, routing and finishing
# These stages read flow/config_backend.mk, which adds their settings to those
# of the placement, and run on more threads.

LONG_THREADS ?= 8
BACKEND = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BACKEND_CONFIG) NUM_CORES=$(LONG_THREADS)
CTS_DB = $(FLOW_BUILD)/cts/vistula_cdr.odb
GRT_DB = $(FLOW_BUILD)/grt/vistula_cdr.odb
ROUTE_DB = $(FLOW_BUILD)/route/vistula_cdr.odb
FINAL_DB = $(FLOW_BUILD)/final/vistula_cdr.odb

CTS_SCRIPTS = $(BACKEND_CONFIGS) flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_trunks.tcl \
    flow/shift_mode.tcl constraints/shift.sdc $(CTS_EXTRA_SCRIPTS)

.PHONY: cts grt route final

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)

# saved_stage ODB, DIR: copies a stage's database and constraints and writes its DEF
define saved_stage
	@mkdir -p $(2)
	cp $(1) $(2)/vistula_cdr.odb
	cp $(basename $(1)).sdc $(2)/vistula_cdr.sdc
	ODB_FILE=$(2)/vistula_cdr.odb DEF_FILE=$(2)/vistula_cdr.def $(LAYOUT_TCL) flow/write_def.tcl > $(2)/write_def.log 2>&1
endef

# stage_report DIR, PARASITICS: timing, clock tree and cell figures of a saved stage
define stage_report
	ODB_FILE=$(1)/vistula_cdr.odb SDC_FILE=$(1)/vistula_cdr.sdc SHIFT_SDC=constraints/shift.sdc PARASITICS=$(2) \
	    $(LAYOUT_TCL) flow/report_layout.tcl > $(1)/report.txt 2>&1 || { tail -20 $(1)/report.txt; exit 1; }
	@grep -E '^(tns|wns|worst slack|clock |slvt|Design area)' $(1)/report.txt
endef

# Clock tree: the tree, macro clock drivers, root delays, repair behind the tree
$(STAMPS)/cts.sha256: $(PLACE_DB) FORCE
	$(call stamp,$@,$(STAMPS)/place.sha256 $(CTS_SCRIPTS) tools/flow.mk,$(BACKEND))

$(CTS_DB): $(STAMPS)/cts.sha256
	@mkdir -p $(@D)
	cp $(PLACE_DB) $(ORFS_RESULTS)/3_place.odb
	@date +'clock tree started %T'
	$(BACKEND) do-cts > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	@date +'clock tree ended %T'
	$(call saved_stage,$(ORFS_RESULTS)/4_cts.odb,$(@D))
	$(call stage_report,$(@D),placement)

# Global routing, with repair on its parasitics. Detailed routing starts only
# from a global route without overflow (see route).
GRT_SCRIPTS = flow/global_route.tcl flow/global_route_report.tcl flow/report_layout.tcl

$(STAMPS)/grt.sha256: $(CTS_DB) FORCE
	$(call stamp,$@,$(STAMPS)/cts.sha256 $(GRT_SCRIPTS),$(BACKEND))

$(GRT_DB): $(STAMPS)/grt.sha256
	@mkdir -p $(@D)
	cp $(CTS_DB) $(ORFS_RESULTS)/4_cts.odb
	cp $(FLOW_BUILD)/cts/vistula_cdr.sdc $(ORFS_RESULTS)/4_cts.sdc
	@date +'global routing started %T'
	$(BACKEND) do-5_1_grt > $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	@date +'global routing ended %T'
	$(call saved_stage,$(ORFS_RESULTS)/5_1_grt.odb,$(@D))
	@# The router writes a congestion report only where an edge overflows.
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt $(@D)/congestion.rpt; \
	else : > $(@D)/congestion.rpt; fi
	cp $(ORFS_REPORTS)/5_global_route_layout.txt $(@D)/report.txt
	@grep -E '^(tns|wns|worst slack|clock |slvt|Design area)' $(@D)/report.txt

# Detailed routing, antenna repair and filler cells. It starts only from a
# global route with no edge short of tracks and a worst setup slack of at
# least ROUTE_LEAST_SLACK (ps).
ROUTE_LEAST_SLACK ?= -30
ROUTE_SCRIPTS = flow/check_global_route.py

$(STAMPS)/route.sha256: $(GRT_DB) FORCE
	$(call stamp,$@,$(STAMPS)/grt.sha256 $(ROUTE_SCRIPTS),$(BACKEND))

$(ROUTE_DB): $(STAMPS)/route.sha256
	python3 flow/check_global_route.py $(FLOW_BUILD)/grt/flow.log $(FLOW_BUILD)/grt/report.txt \
	    --least-slack $(ROUTE_LEAST_SLACK)
	@mkdir -p $(@D)
	cp $(GRT_DB) $(ORFS_RESULTS)/5_1_grt.odb
	cp $(FLOW_BUILD)/grt/vistula_cdr.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	@date +'detailed routing started %T'
	$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 || \
	    { tail -20 $(@D)/flow.log; exit 1; }
	@date +'detailed routing ended %T'
	$(call saved_stage,$(ORFS_RESULTS)/5_route.odb,$(@D))
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt
	@echo "router violations: $$(grep -c '^violation type' $(@D)/drc.rpt || true)"
	$(call stage_report,$(@D),extraction)

# Last fixes on the routed database, for a layout that sets FINAL_FROM =
# route_fix: endpoints under the targets (ps) on extracted wires are repaired
# with the routed cells in place, and their nets routed again.
ROUTE_FIX_DB = $(FLOW_BUILD)/route_fix/vistula_cdr.odb
ROUTE_FIX_SCRIPTS = flow/route_fix.tcl flow/shift_mode.tcl constraints/shift.sdc constraints/capture.sdc
FIX_SETUP_TARGET ?= 5
FIX_HOLD_TARGET ?= 4
FIX_ROUNDS ?= 2
FIX_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
FIX_HOLD_BUFFER_PS ?= 12
FIX_SETTINGS = SETUP_TARGET=$(FIX_SETUP_TARGET) HOLD_TARGET=$(FIX_HOLD_TARGET) ROUNDS=$(FIX_ROUNDS) \
    HOLD_BUFFER=$(FIX_HOLD_BUFFER) HOLD_BUFFER_PS=$(FIX_HOLD_BUFFER_PS)

.PHONY: route_fix
route_fix: $(ROUTE_FIX_DB)

$(STAMPS)/route_fix.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(STAMPS)/route.sha256 $(ROUTE_FIX_SCRIPTS),$(ROUTE_FIX_TCL) $(FIX_SETTINGS))

$(ROUTE_FIX_DB): $(STAMPS)/route_fix.sha256
	@mkdir -p $(@D)
	@rm -f $(@D)/route_fix_drc.rpt
	@date +'last fixes started %T'
	ROUTE_DB=$(ROUTE_DB) SDC_FILE=$(FLOW_BUILD)/route/vistula_cdr.sdc SHIFT_SDC=constraints/shift.sdc \
	    CAPTURE_SDC=constraints/capture.sdc \
	    PROJECT_ROOT=$(CURDIR) REPORT_DIR=$(@D) OUT_DB=$@.new $(FIX_SETTINGS) \
	    $(ROUTE_FIX_TCL) flow/route_fix.tcl > $(@D)/route_fix.log 2>&1 || { tail -20 $(@D)/route_fix.log; exit 1; }
	@date +'last fixes ended %T'
	mv $@.new $@
	cp $(FLOW_BUILD)/route/vistula_cdr.sdc $(@D)/vistula_cdr.sdc
	@cat $(@D)/route_fix.txt
	@if [ -f $(@D)/route_fix_drc.rpt ]; then echo "router violations: $$(grep -c "^violation type" $(@D)/route_fix_drc.rpt)"; else echo "no net routed again"; fi

# Metal fill, the final database, netlist, parasitics and GDS. After the last
# fixes the database has no filler cells, so finishing puts them in first.
FINAL_SCRIPTS = flow/fill.json
FINAL_FROM ?= route
FINAL_INPUT_route = 5_route
FINAL_SDC_route = 5_route
FINAL_STEPS_route = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
FINAL_INPUT_route_fix = 5_2_route
FINAL_SDC_route_fix = 5_1_grt
FINAL_STEPS_route_fix = do-5_3_fillcell do-5_route do-5_route.sdc $(FINAL_STEPS_route)

$(STAMPS)/final.sha256: $(FLOW_BUILD)/$(FINAL_FROM)/vistula_cdr.odb FORCE
	$(call stamp,$@,$(STAMPS)/$(FINAL_FROM).sha256 $(FINAL_SCRIPTS),$(BACKEND))

$(FINAL_DB): $(STAMPS)/final.sha256
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/$(FINAL_FROM)/vistula_cdr.odb $(ORFS_RESULTS)/$(FINAL_INPUT_$(FINAL_FROM)).odb
	cp $(FLOW_BUILD)/$(FINAL_FROM)/vistula_cdr.sdc $(ORFS_RESULTS)/$(FINAL_SDC_$(FINAL_FROM)).sdc
	@date +'finishing started %T'
	$(BACKEND) $(FINAL_STEPS_$(FINAL_FROM)) > $(@D)/flow.log 2>&1 || \
	    { tail -20 $(@D)/flow.log; exit 1; }
	$(BACKEND) do-gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@date +'finishing ended %T'
	$(call saved_stage,$(ORFS_RESULTS)/6_final.odb,$(@D))
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/vistula_cdr.gds
	cp $(ORFS_RESULTS)/6_final.v $(@D)/vistula_cdr.v
	cp $(ORFS_RESULTS)/6_final.spef $(@D)/vistula_cdr.spef
	$(call stage_report,$(@D),extraction)

# The same rules on the final layout, with its routing in the M7 corridors
check_floorplan_final: $(FINAL_DB)
	python3 flow/check_floorplan.py --def $(FLOW_BUILD)/final/vistula_cdr.def --netlist $(SYNTH_NETLIST) \
	    --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_ARGS)

# Hand-off views: GDS, abstract, timing views at both corners, the final
# netlist with its scan chains, parasitics and the constraints of both modes
HANDOFF ?= $(CURDIR)/build/handoff
# Modes whose constraints are handed over, and files added as they are
HANDOFF_MODES ?= func shift
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = constraints/shift.sdc
HANDOFF_SDC_capture = constraints/capture.sdc
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),vistula_cdr_$(mode).sdc)
HANDOFF_EXTRA ?=
HANDOFF_SCRIPTS = flow/handoff_liberty.tcl flow/handoff_layout.tcl $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode)))
HANDOFF_VIEWS = $(HANDOFF)/logs/views.sha256

.PHONY: handoff check_abstract check_abstract_test picture

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF_VIEWS): $(FINAL_DB) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF)/logs
	grep -v set_driving_cell $(FUNC_SDC) > $(HANDOFF)/logs/func_views.sdc
	for corner in slow fast; do \
	    CORNER=$$corner ODB_FILE=$(FINAL_DB) SPEF_FILE=$(FLOW_BUILD)/final/vistula_cdr.spef \
	    SDC_FILE=$(HANDOFF)/logs/func_views.sdc LIBERTY_FILE=$(HANDOFF)/vistula_cdr_$$corner.lib \
	    $(LAYOUT_TCL) flow/handoff_liberty.tcl > $(HANDOFF)/logs/liberty_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF)/logs/liberty_$$corner.log; exit 1; }; \
	done
	ODB_FILE=$(FINAL_DB) SPEF_FILE=$(FLOW_BUILD)/final/vistula_cdr.spef LEF_FILE=$(HANDOFF)/vistula_cdr.lef \
	    MODES="$(foreach mode,$(HANDOFF_MODES),$(mode) $(HANDOFF_SDC_$(mode)))" HANDOFF_DIR=$(HANDOFF) \
	    $(LAYOUT_TCL) flow/handoff_layout.tcl > $(HANDOFF)/logs/layout.log 2>&1 || \
	    { tail -20 $(HANDOFF)/logs/layout.log; exit 1; }
	cp $(FLOW_BUILD)/final/vistula_cdr.gds $(FLOW_BUILD)/final/vistula_cdr.v $(FLOW_BUILD)/final/vistula_cdr.spef $(HANDOFF)/
	cd $(HANDOFF) && sha256sum vistula_cdr.gds vistula_cdr.lef vistula_cdr_slow.lib vistula_cdr_fast.lib \
	    vistula_cdr.v vistula_cdr.spef $(HANDOFF_SDCS) > logs/views.sha256

# Abstract against the floorplan: pin sides, supply straps, M7 corridors
CHECK_ABSTRACT = python3 flow/check_abstract.py --lef $(HANDOFF)/vistula_cdr.lef --netlist $(HANDOFF)/vistula_cdr.v \
    --config $(FLOW_CONFIG)

check_abstract: $(HANDOFF_VIEWS)
	$(CHECK_ABSTRACT)

check_abstract_test:
	python3 flow/test_check_abstract.py

# Customer reports and the file list
# The reports are those of make clock_reports (checks/Makefile), which must
# have run on the final layout with sign-off's extracted parasitics. A report
# on estimated parasitics, of another layout or older than it stops the
# hand-off, and so does a layout built from other inputs than this checkout,
# since the file list names the commit.
HANDOFF_REPORTS = crossing_paths_slow.txt crossing_paths_fast.txt crossing_skew.txt clock_summary.txt
HANDOFF_INPUTS = Makefile design.json rtl constraints flow tools checks signoff eco grade compact full capture compact_capture
HANDOFF_FILES = vistula_cdr.gds vistula_cdr.lef vistula_cdr_slow.lib vistula_cdr_fast.lib vistula_cdr.v \
    vistula_cdr.spef $(HANDOFF_SDCS) $(HANDOFF_REPORTS) $(notdir $(HANDOFF_EXTRA))
FINAL_DEF = $(FLOW_BUILD)/final/vistula_cdr.def

contents_vistula_cdr.gds = layout with metal fill (GDSII)
contents_vistula_cdr.lef = abstract with pins, M7 supply straps and obstructions, M7 bus corridors open
contents_vistula_cdr_slow.lib = timing model of the functional mode at SS, 0.63 V, 100 C
contents_vistula_cdr_fast.lib = timing model of the functional mode at FF, 0.77 V, 0 C
contents_vistula_cdr.v = final netlist with the scan chains
contents_vistula_cdr.spef = parasitics extracted from the final layout
contents_vistula_cdr_func.sdc = constraints of the functional mode
contents_vistula_cdr_shift.sdc = constraints of the scan shift mode
contents_vistula_cdr_capture.sdc = constraints of the scan capture mode
contents_mask_list.txt = scan flops that capture unknown macro read data, by chain and unload cycle (test program mask)
contents_crossing_paths_slow.txt = every path between clk, clk_div2 and clk_div4, setup and hold at SS
contents_crossing_paths_fast.txt = every path between clk, clk_div2 and clk_div4, setup and hold at FF
contents_crossing_skew.txt = skew between clk and each divided clock at the crossing flops, SS and FF
contents_clock_summary.txt = clock targets against the measured figures, SS and FF

# report_check CORNER: the crossing paths and the summary lines of CORNER
EXTRACTED = parasitics extracted \(\S*/$(SPEF_NAME_$(1))\.spef\)

define report_check
	@paths=$(REPORTS)/crossing_paths_$(1).txt; \
	test -s $$paths || { echo "handoff: $$paths is missing (make clock_reports)"; exit 1; }; \
	sed -n 2p $$paths | grep -Eq '^Layout \S*/final/vistula_cdr\.def, $(EXTRACTED)$$' || \
	    { echo "handoff: $$paths is not of the final layout with extracted parasitics:"; sed -n 2p $$paths; exit 1; }; \
	test $$paths -nt $(FINAL_DEF) || { echo "handoff: $$paths is older than $(FINAL_DEF)"; exit 1; }; \
	grep -Eq '^$(1): \S*/final/vistula_cdr\.def, $(EXTRACTED),' $(REPORTS)/clock_summary.txt || \
	    { echo "handoff: clock_summary.txt has no $(1) line on extracted parasitics"; exit 1; }; \
	grep -Eq '^$(1) +clk and clk_div2 ' $(REPORTS)/crossing_skew.txt || \
	    { echo "handoff: crossing_skew.txt has no $(1) figures"; exit 1; }; \
	for summary in clock_summary.txt crossing_skew.txt; do \
	    if [ $(REPORTS)/$$summary -ot $$paths ]; then echo "handoff: $$summary is older than $$paths"; exit 1; fi; \
	done
endef

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) FORCE
	rm -f $@ $(addprefix $(HANDOFF)/,$(HANDOFF_REPORTS) $(notdir $(HANDOFF_EXTRA)))
	$(CHECK_ABSTRACT)
	$(call report_check,slow)
	$(call report_check,fast)
	@grep -hE '^[0-9a-f]{64}  [^/]' $(STAMPS)/*.sha256 > $(HANDOFF)/logs/layout_inputs.sha256 || \
	    { echo "handoff: no stamps in $(STAMPS)"; exit 1; }
	@sha256sum --quiet -c $(HANDOFF)/logs/layout_inputs.sha256 || \
	    { echo "handoff: the layout in $(FLOW_BUILD) was built from other inputs than this checkout"; exit 1; }
	cp $(addprefix $(REPORTS)/,$(HANDOFF_REPORTS)) $(HANDOFF_EXTRA) $(HANDOFF)/
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain -- $(HANDOFF_INPUTS)) || \
	    { echo "handoff: no commit to name, is this a git checkout?"; exit 1; }; \
	if [ -n "$$changes" ]; then commit="$$commit + uncommitted changes"; fi; \
	{ echo "Generated by make handoff. Do not edit."; \
	  echo "Hand-off of vistula_cdr, built from commit $$commit"; \
	  echo; \
	  printf '%-26s  %-64s  %s\n' File SHA-256 Contents; \
	  $(foreach file,$(HANDOFF_FILES),sum=$$(sha256sum $(HANDOFF)/$(file)) || exit 1; \
	      printf '%-26s  %-64s  %s\n' $(file) $${sum%% *} '$(contents_$(file))';) \
	} > $@.new
	mv $@.new $@
	@cat $@

# Layout picture, 800 pixels wide, from the final DEF
OPENROAD ?= openroad
PICTURE = $(CURDIR)/build/vistula_cdr.png

picture: $(PICTURE)

$(PICTURE): $(FINAL_DB) flow/picture.tcl
	rm -f $@
	DEF_FILE=$(FLOW_BUILD)/final/vistula_cdr.def IMAGE_FILE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1
	@test -s $@ || { tail -5 $(FLOW_BUILD)/final/picture.log; exit 1; }
