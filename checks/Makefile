# The project's own checks, included by the top Makefile

CHECKS_BUILD ?= $(CURDIR)/build/checks
REPORTS ?= $(CURDIR)/build/reports
OPENROAD ?= openroad

# clk period of the reset run and the latency probe, in ns
CHECK_PERIOD_NS ?= 0.88889

# Netlist of the stage that equivalence, scan flush and the reset run read
CHECK_STAGE ?= place
NETLIST ?= $(FLOW_BUILD)/$(CHECK_STAGE)/vistula_cdr.v

.PHONY: equiv scan_flush xcheck latency loop_gear marginal clock_reports checks_test

# Netlist of a layout stage
$(FLOW_BUILD)/%/vistula_cdr.v: $(FLOW_BUILD)/%/vistula_cdr.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYOUT_TCL) flow/write_verilog.tcl > $(@D)/write_verilog.log 2>&1 || \
	    { tail -20 $(@D)/write_verilog.log; exit 1; }

# Equivalence of the netlist and the RTL
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder behind build/ with its inputs in in/.
EQUIV_DIR = $(CHECKS_BUILD)/equiv

equiv: $(NETLIST) $(SYNTH_NETLIST)
	@test -d $(FLOW_BUILD)/synth/stages || { echo "equiv: synthesis left no stages in $(FLOW_BUILD)/synth"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/reference_findings.txt \
	    $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 checks/drop_ports.py $(NETLIST) $(EQUIV_DIR)/in/netlist.v --top vistula_cdr --port scan_out
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && { $(EQUIV_CHECK) job.yaml > run.log 2>&1; status=$$?; tail -n 2 run.log; \
	    if [ $$status -ne 0 ]; then echo "equiv: $(NETLIST) is not proven equal to the RTL (exit $$status)"; exit 1; fi; }
	@echo "equiv: $(NETLIST) equals the RTL"

# Cell models for the netlist simulations
CELL_MODEL_FILE = $(CHECKS_BUILD)/cells/cells.v

$(CELL_MODEL_FILE): tools/checks.mk
	@mkdir -p $(@D)
	$(CELL_MODELS) -o $@ > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }

# Scan shift through every chain, with the chains traced in the netlist
SCAN_DIR = $(CHECKS_BUILD)/scan_flush

scan_flush: $(NETLIST) $(CELL_MODEL_FILE)
	@mkdir -p $(SCAN_DIR)
	python3 checks/scan_chains.py $(NETLIST) --top vistula_cdr $(addprefix --lef ,$(CELL_LEFS)) \
	    --json $(SCAN_DIR)/chains.json --plusargs $(SCAN_DIR)/chains.f
	printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(NETLIST) checks/scan_flush_tb.sv > $(SCAN_DIR)/files.f
	@$(SIMULATE) $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top scan_flush_tb +seed=1 > $(SCAN_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E '^(chain|SCAN FLUSH)' $(SCAN_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS$$' $(SCAN_DIR)/sim.log; then \
	        echo "scan_flush: failed, see $(SCAN_DIR)/sim.log"; exit 1; fi

# Four-state reset run on the RTL and on the netlist
XCHECK_DIR = $(CHECKS_BUILD)/xcheck

xcheck: $(NETLIST) $(CELL_MODEL_FILE)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(RTL_FILES) checks/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(NETLIST) checks/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@failed=0; for design in rtl netlist; do \
	    $(SIMULATE) $(XCHECK_DIR)/$$design.f --top xcheck_tb +period_ns=$(CHECK_PERIOD_NS) > $(XCHECK_DIR)/$$design.log 2>&1; status=$$?; \
	    echo "$$design: $$(grep -E 'XCHECK|known|clk period' $(XCHECK_DIR)/$$design.log | tr '\n' ' ')"; \
	    if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS$$' $(XCHECK_DIR)/$$design.log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "xcheck: failed, see $(XCHECK_DIR)"; exit 1; fi

# Loop latency at the registers, on the RTL
LATENCY_DIR = $(CHECKS_BUILD)/latency

latency: $(CELL_MODEL_FILE)
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(RTL_FILES) checks/latency_tb.sv > $(LATENCY_DIR)/files.f
	@$(SIMULATE) $(LATENCY_DIR)/files.f --top latency_tb +period_ns=$(CHECK_PERIOD_NS) > $(LATENCY_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E '^(latency |clk period)|LATENCY (PASS|FAIL)' $(LATENCY_DIR)/sim.log; \
	    verdict=$$(grep -E 'LATENCY (PASS|FAIL)' $(LATENCY_DIR)/sim.log | tail -n 1); \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "LATENCY PASS" ]; then \
	        echo "latency: failed, see $(LATENCY_DIR)/sim.log"; exit 1; fi

# Tracking gear of the loop filter, on the filter alone, so that pair sums can
# sit exactly on the quiet limit
LOOP_GEAR_DIR = $(CHECKS_BUILD)/loop_gear
LOOP_GEAR_RTL = $(filter %/cdr_pkg.sv %/cdr_loop.sv,$(RTL_FILES))

loop_gear:
	@mkdir -p $(LOOP_GEAR_DIR)
	printf '%s\n' $(LOOP_GEAR_RTL) checks/loop_gear_tb.sv > $(LOOP_GEAR_DIR)/files.f
	@$(SIMULATE) $(LOOP_GEAR_DIR)/files.f --top loop_gear_tb > $(LOOP_GEAR_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E '^case |updates checked, T|LOOP GEAR (PASS|FAIL)' $(LOOP_GEAR_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^LOOP GEAR PASS$$' $(LOOP_GEAR_DIR)/sim.log; then \
	        echo "loop_gear: failed, see $(LOOP_GEAR_DIR)/sim.log"; exit 1; fi

# Marginal count of the phase detector, on the detector alone, so that levels
# can sit exactly on the band edges
MARGINAL_DIR = $(CHECKS_BUILD)/marginal
MARGINAL_RTL = $(filter %/cdr_pkg.sv %/cdr_phase_detect.sv,$(RTL_FILES))

marginal:
	@mkdir -p $(MARGINAL_DIR)
	printf '%s\n' $(MARGINAL_RTL) checks/marginal_tb.sv > $(MARGINAL_DIR)/files.f
	@$(SIMULATE) $(MARGINAL_DIR)/files.f --top marginal_tb > $(MARGINAL_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E 'words checked|MARGINAL (PASS|FAIL)' $(MARGINAL_DIR)/sim.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^MARGINAL PASS$$' $(MARGINAL_DIR)/sim.log; then \
	        echo "marginal: failed, see $(MARGINAL_DIR)/sim.log"; exit 1; fi

# Clock reports of the newest layout with clock trees, one session a corner
CLOCK_DEF ?= $(firstword $(wildcard $(FLOW_BUILD)/final/vistula_cdr.def $(FLOW_BUILD)/route/vistula_cdr.def \
    $(FLOW_BUILD)/cts/vistula_cdr.def))
SPEF_DIR ?= $(CURDIR)/build/signoff/vistula_cdr/parasitics
CLOCK_CORNERS = slow fast
# Sign-off names its parasitics by corner
SPEF_NAME_slow = SS
SPEF_NAME_fast = FF

# The reports are made afresh on every call, since the parasitics may have changed.
$(REPORTS)/clock_%.txt: FORCE
	@test -n "$(CLOCK_DEF)" || { echo "clock_reports: no layout with clock trees in $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(@D)
	CORNER=$* DEF_FILE=$(CLOCK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(SPEF_DIR)/$(SPEF_NAME_$*).spef REPORT_DIR=$(@D) \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_report.tcl > $(@D)/clock_$*.log 2>&1 || \
	    { rm -f $@; tail -20 $(@D)/clock_$*.log; exit 1; }

# Slew at every clock-tree pin, one session a corner and mode, for a part that
# holds them all to the limit (CLOCK_SLEW_MODES)
CLOCK_SLEW_MODES ?=
CLOCK_SLEW_SDC_func = $(FUNC_SDC)
CLOCK_SLEW_SDC_shift = constraints/shift.sdc
CLOCK_SLEW_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),\
    $(REPORTS)/clock_slew_$(corner)_$(mode).txt))

$(REPORTS)/clock_slew_%.txt: FORCE
	@test -n "$(CLOCK_DEF)" || { echo "clock_reports: no layout with clock trees in $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(@D)
	stem=$*; corner=$${stem%_*}; mode=$${stem#*_}; \
	case $$mode in func) sdc=$(CLOCK_SLEW_SDC_func);; shift) sdc=$(CLOCK_SLEW_SDC_shift);; \
	    *) echo "clock_reports: unknown mode $$mode"; exit 1;; esac; \
	spef=$(SPEF_DIR)/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef; \
	CORNER=$$corner MODE=$$mode DEF_FILE=$(CLOCK_DEF) SDC_FILE=$$sdc SPEF_FILE=$$spef REPORT_DIR=$(@D) \
	    $(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_slew.tcl > $(@D)/clock_slew_$*.log 2>&1 || \
	    { rm -f $@; tail -20 $(@D)/clock_slew_$*.log; exit 1; }

clock_reports: $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_$(corner).txt) $(CLOCK_SLEW_REPORTS)
	python3 checks/clock_summary.py --reports $(REPORTS) --layout $(CLOCK_DEF) $(addprefix --corner ,$(CLOCK_CORNERS)) \
	    $(if $(CLOCK_SLEW_MODES),--slew-modes $(CLOCK_SLEW_MODES))

# Bad-input tests of these scripts, on hand-made inputs and the RTL
TEST_DIR = $(CHECKS_BUILD)/tests

# expect_failure NAME, COMMAND, TEXT: COMMAND must fail, printing TEXT
define expect_failure
	@if $(2) > $(TEST_DIR)/$(1).log 2>&1; then echo "checks_test: $(1) passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(TEST_DIR)/$(1).log || { tail -5 $(TEST_DIR)/$(1).log; echo "checks_test: $(1) failed without '$(3)'"; exit 1; }
	@echo "checks_test: $(1) fails as it should: $$(grep -m1 '$(3)' $(TEST_DIR)/$(1).log)"
endef

# Mutants of the loop filter that the gear bench must fail, one sed expression each
LOOP_GEAR_MUTANTS = $(shell sed -n 's/^\([a-z0-9_]*\) .*/\1/p' tests/cases/checks/loop_gear_mutants.txt)

# Mutants of the phase detector that the marginal bench must fail
MARGINAL_MUTANTS = $(shell sed -n 's/^\([a-z0-9_]*\) .*/\1/p' tests/cases/checks/marginal_mutants.txt)

checks_test: $(CELL_MODEL_FILE)
	python3 checks/tests/test_checks.py
	@mkdir -p $(TEST_DIR)
	@printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(RTL_FILES) checks/scan_flush_tb.sv > $(TEST_DIR)/scan_rtl.f
	$(call expect_failure,scan_flush_tb,$(SIMULATE) $(TEST_DIR)/scan_rtl.f -f tests/cases/checks/chains_rtl.f \
	    --top scan_flush_tb,SCAN FLUSH FAIL: 16 of 16 chains)
	@printf '%s\n' tests/cases/checks/xcheck_unknown.sv checks/xcheck_tb.sv > $(TEST_DIR)/xcheck_unknown.f
	$(call expect_failure,xcheck_tb,$(SIMULATE) $(TEST_DIR)/xcheck_unknown.f --top xcheck_tb,XCHECK FAIL: 1 control outputs were unknown)
	@printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(RTL_FILES) checks/latency_tb.sv > $(TEST_DIR)/latency.f
	$(call expect_failure,latency_tb,$(SIMULATE) $(TEST_DIR)/latency.f \
	    --top latency_tb +limit=9,LATENCY FAIL: 7 of 14 figures above the limit of 9)
	@printf '%s\n' tests/cases/checks/xcheck_unknown.sv checks/capture_tb.sv > $(TEST_DIR)/capture_short.f
	$(call expect_failure,capture_tb,$(SIMULATE) $(TEST_DIR)/capture_short.f -f tests/cases/checks/capture/short.f \
	    --top capture_tb +dump=$(TEST_DIR)/capture_dump.txt,CAPTURE SIM FAIL: the load or input file is short)
	@test -n "$(LOOP_GEAR_MUTANTS)" || { echo "checks_test: no loop gear mutants in tests/cases/checks/loop_gear_mutants.txt"; exit 1; }
	@for mutant in $(LOOP_GEAR_MUTANTS); do \
	    mkdir -p $(TEST_DIR)/loop_gear_$$mutant; \
	    sed "$$(sed -n "s/^$$mutant //p" tests/cases/checks/loop_gear_mutants.txt)" $(LOOP_GEAR_RTL) \
	        > $(TEST_DIR)/loop_gear_$$mutant/cdr_loop.sv; \
	    if cmp -s $(filter %/cdr_loop.sv,$(LOOP_GEAR_RTL)) $(TEST_DIR)/loop_gear_$$mutant/cdr_loop.sv; then \
	        echo "checks_test: loop gear mutant $$mutant changes nothing"; exit 1; fi; \
	    printf '%s\n' $(filter %/cdr_pkg.sv,$(LOOP_GEAR_RTL)) $(TEST_DIR)/loop_gear_$$mutant/cdr_loop.sv \
	        checks/loop_gear_tb.sv > $(TEST_DIR)/loop_gear_$$mutant/files.f; \
	    if $(SIMULATE) $(TEST_DIR)/loop_gear_$$mutant/files.f --top loop_gear_tb > $(TEST_DIR)/loop_gear_$$mutant/sim.log 2>&1; then \
	        echo "checks_test: loop_gear_tb passed mutant $$mutant"; exit 1; fi; \
	    grep -q 'LOOP GEAR FAIL' $(TEST_DIR)/loop_gear_$$mutant/sim.log || \
	        { echo "checks_test: loop_gear_tb failed mutant $$mutant without a verdict"; exit 1; }; \
	    echo "checks_test: loop_gear_tb fails on mutant $$mutant: $$(grep -m1 -o 'LOOP GEAR FAIL.*' $(TEST_DIR)/loop_gear_$$mutant/sim.log)"; \
	done
	@test -n "$(MARGINAL_MUTANTS)" || { echo "checks_test: no marginal mutants in tests/cases/checks/marginal_mutants.txt"; exit 1; }
	@for mutant in $(MARGINAL_MUTANTS); do \
	    mkdir -p $(TEST_DIR)/marginal_$$mutant; \
	    sed "$$(sed -n "s/^$$mutant //p" tests/cases/checks/marginal_mutants.txt)" $(filter %/cdr_phase_detect.sv,$(MARGINAL_RTL)) \
	        > $(TEST_DIR)/marginal_$$mutant/cdr_phase_detect.sv; \
	    if cmp -s $(filter %/cdr_phase_detect.sv,$(MARGINAL_RTL)) $(TEST_DIR)/marginal_$$mutant/cdr_phase_detect.sv; then \
	        echo "checks_test: marginal mutant $$mutant changes nothing"; exit 1; fi; \
	    printf '%s\n' $(filter %/cdr_pkg.sv,$(MARGINAL_RTL)) $(TEST_DIR)/marginal_$$mutant/cdr_phase_detect.sv \
	        checks/marginal_tb.sv > $(TEST_DIR)/marginal_$$mutant/files.f; \
	    if $(SIMULATE) $(TEST_DIR)/marginal_$$mutant/files.f --top marginal_tb > $(TEST_DIR)/marginal_$$mutant/sim.log 2>&1; then \
	        echo "checks_test: marginal_tb passed mutant $$mutant"; exit 1; fi; \
	    grep -q 'MARGINAL FAIL' $(TEST_DIR)/marginal_$$mutant/sim.log || \
	        { echo "checks_test: marginal_tb failed mutant $$mutant without a verdict"; exit 1; }; \
	    echo "checks_test: marginal_tb fails on mutant $$mutant: $$(grep -m1 -o 'MARGINAL FAIL.*' $(TEST_DIR)/marginal_$$mutant/sim.log)"; \
	done

# Capture mask list: the scan flops that take macro read data in the capture
# cycle, traced with capture's constants. The derivation's report names the
# non-scan flops it traced and what they reach.
CAPTURE_DIR = $(CHECKS_BUILD)/capture
CAPTURE_RANDOM_PATTERNS ?= 4
CAPTURE_SEED ?= 1
CAPTURE_CONSTANTS = scan_mode=1 scan_en=0

.PHONY: mask_list capture_sim

mask_list: $(NETLIST)
	@mkdir -p $(CAPTURE_DIR)
	python3 checks/mask_list.py $(NETLIST) --top vistula_cdr $(addprefix --lef ,$(CELL_LEFS)) \
	    $(addprefix --liberty ,$(CHECK_LIBS)) $(addprefix --constant ,$(CAPTURE_CONSTANTS)) \
	    --out $(CAPTURE_DIR)/mask_list.txt --order $(CAPTURE_DIR)/chain_order.json > $(CAPTURE_DIR)/mask_list.log 2>&1; \
	    status=$$?; cat $(CAPTURE_DIR)/mask_list.log; exit $$status

# Four-state capture run on the netlist: load, one capture pulse and unload
# for each pattern, then every unknown is checked against the list
capture_sim: mask_list $(CELL_MODEL_FILE)
	python3 checks/capture_patterns.py --order $(CAPTURE_DIR)/chain_order.json --random $(CAPTURE_RANDOM_PATTERNS) \
	    --seed $(CAPTURE_SEED) --out $(CAPTURE_DIR)
	printf '%s\n' $(CELL_MODEL_FILE) $(GATE_MODELS) $(NETLIST) checks/capture_tb.sv > $(CAPTURE_DIR)/files.f
	@rm -f $(CAPTURE_DIR)/dump.txt
	@start=$$(date +%s); \
	$(SIMULATE) $(CAPTURE_DIR)/files.f -f $(CAPTURE_DIR)/patterns.f --top capture_tb +dump=$(CAPTURE_DIR)/dump.txt \
	    > $(CAPTURE_DIR)/sim.log 2>&1; status=$$?; \
	echo "capture_sim: the simulation took $$(( $$(date +%s) - start )) s and exited with $$status"; \
	grep -E '^capture dump|CAPTURE SIM FAIL' $(CAPTURE_DIR)/sim.log; \
	python3 checks/capture_compare.py --mask $(CAPTURE_DIR)/mask_list.txt --order $(CAPTURE_DIR)/chain_order.json \
	    --patterns $(CAPTURE_DIR)/patterns.json --dump $(CAPTURE_DIR)/dump.txt > $(CAPTURE_DIR)/compare.txt; \
	compared=$$?; cat $(CAPTURE_DIR)/compare.txt; \
	if [ $$status -ne 0 ] || [ $$compared -ne 0 ]; then echo "capture_sim: failed, see $(CAPTURE_DIR)"; exit 1; fi

# Reset cones: every register that an asynchronously asserted reset reaches
# (the reset ports, and the output of every flop with a clear or preset) must
# be reset by it, traced in functional mode
RESET_DIR ?= $(CHECKS_BUILD)/reset_cones
RESET_CONSTANTS = scan_mode=0 scan_en=0
RESET_PORTS = rst_n=0 presetn=0

.PHONY: reset_cones

reset_cones: $(NETLIST)
	@mkdir -p $(RESET_DIR)
	python3 checks/reset_cones.py $(NETLIST) --top vistula_cdr $(addprefix --lef ,$(CELL_LEFS)) \
	    $(addprefix --liberty ,$(CHECK_LIBS)) $(addprefix --constant ,$(RESET_CONSTANTS)) \
	    $(addprefix --reset ,$(RESET_PORTS)) > $(RESET_DIR)/reset_cones.log 2>&1; \
	    status=$$?; grep -v '^reset_cones: .* pin .* is reached from' $(RESET_DIR)/reset_cones.log; exit $$status
