# Release 2.0: the 1.2 GHz speed grade of release 1.1, included by the top
# Makefile. It is a fresh layout of 1.1's patched RTL on 1.0's outline and
# pins, built by the rules of flow/Makefile in a folder of its own, with the
# grade's constraints and settings.

include tools/grade.mk

GRADE_BUILD ?= $(CURDIR)/build/grade
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_FLOW = $(GRADE_BUILD)/flow
GRADE_STAMPS = $(GRADE_FLOW)/stamps
GRADE_JSON = grade/design.json
GRADE_CONFIG = signoff/vistula_cdr_1200.toml
GRADE_PATCHES = eco/holdoff.patch $(wildcard grade/*.patch)
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_JSON)"))["files"]))')
GRADE_SPEF_DIR = $(CURDIR)/build/signoff/vistula_cdr_1200/parasitics

# The flow's variables for the grade
# The outline stays 1.0's, so the start follows from the grade's netlist and is
# held at 56% or less.
GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) DESIGN_JSON=$(GRADE_JSON) RTL_FILES="$(GRADE_RTL_FILES)" \
    FUNC_SDC=constraints/func_1200.sdc FLOW_CONFIGS="flow/config.mk flow/config_1200.mk" \
    BACKEND_CONFIGS="flow/config_backend.mk flow/config_1200_backend.mk" CTS_EXTRA_SCRIPTS=flow/cts_finish_1200.tcl \
    FLOORPLAN_CHECK_ARGS="--max-start-utilization 56" CHECKS_BUILD=$(GRADE_BUILD)/checks \
    REPORTS=$(GRADE_BUILD)/reports SPEF_DIR=$(GRADE_SPEF_DIR) HANDOFF=$(GRADE_BUILD)/handoff \
    PICTURE=$(GRADE_BUILD)/vistula_cdr_1200.png FINAL_FROM=route_fix
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade_sources grade_synth grade_floorplan grade_place grade_cts grade_grt grade_route grade_route_fix grade_final \
    grade_check_place grade_check_floorplan grade_check_floorplan_test grade_early grade_equiv grade_bench

grade_sources: $(GRADE_STAMPS)/sources.sha256

# Patched copy of the RTL and the testbench: 1.1's patch, then the grade's
$(GRADE_STAMPS)/sources.sha256.in: FORCE
	$(call stamp,$@,$(GRADE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv),patch -p1)

$(GRADE_STAMPS)/sources.sha256: $(GRADE_STAMPS)/sources.sha256.in
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	cp $< $@

grade_synth grade_floorplan grade_place grade_cts grade_grt grade_route grade_route_fix grade_final: grade_%: grade_sources
	$(GRADE_MAKE) $*

# CI's checks of the grade's placed layout
grade_check_place grade_check_floorplan grade_check_floorplan_test grade_equiv: grade_%: grade_sources
	$(GRADE_MAKE) $*

grade_early: grade_sources
	$(GRADE_MAKE) place
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/place/vistula_cdr.def

grade_bench: grade_sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 6 --out build/signoff/grade_bench_ci

# The project's own checks on the grade's final layout, by 1.0's rules at the
# grade's periods. The bench of the reset run and the latency probe runs at
# 0.832 ns, so that no pclk edge meets a clk edge.
GRADE_OWN_CHECKS = grade_scan_flush grade_xcheck grade_latency grade_clock_reports grade_check_floorplan_final

.PHONY: $(GRADE_OWN_CHECKS) grade_handoff grade_picture released_defs

grade_scan_flush grade_xcheck grade_latency grade_clock_reports grade_check_floorplan_final: grade_%: grade_sources
	$(GRADE_MAKE) CHECK_STAGE=final CHECK_PERIOD_NS=0.832 $*

# Hand-off views of the grade, whose abstract keeps 1.0's outline and pins
grade_handoff: grade_sources $(HANDOFF_VIEWS)
	$(GRADE_MAKE) handoff CHECK_ABSTRACT="python3 flow/check_abstract.py --lef $(GRADE_BUILD)/handoff/vistula_cdr.lef \
	    --netlist $(GRADE_BUILD)/handoff/vistula_cdr.v --config flow/config_1200.mk --same-as $(HANDOFF)/vistula_cdr.lef"

grade_picture: grade_sources
	$(GRADE_MAKE) picture

# Releases 1.0, 1.1, 2.0, 3.0, 1.2 and 3.1 stay buildable: their final DEFs
# rebuild byte for byte as released.
released_defs: $(FINAL_DB) $(ECO_FINAL_DB) grade_final compact_final capture_final compact_capture_final
	sha256sum -c grade/released_defs.sha256
