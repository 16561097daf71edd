# Vistula-CDR

FLOW_BUILD ?= $(CURDIR)/build/flow

.DEFAULT_GOAL := place

include tools/flow.mk
include flow/Makefile
include tools/checks.mk
include checks/Makefile

SIGNOFF_CONFIG = signoff/vistula_cdr.toml
PLACED_DEF = $(FLOW_BUILD)/place/vistula_cdr.def

.PHONY: ci model_test bench check_place early

# Model tests
model_test:
	python3 -m pytest -q tests

# Testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Constraints, macros and supplies of the placed layout, one mode a session
check_place: $(PLACE_DB)
	@mkdir -p $(FLOW_BUILD)/check
	@for mode in func shift; do \
	    ODB_FILE=$(PLACE_DB) SDC_FILE=constraints/$$mode.sdc CHECK_DIR=$(FLOW_BUILD)/check \
	        $(LAYOUT_TCL) flow/check_place.tcl > $(FLOW_BUILD)/check/$$mode.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHECK)' $(FLOW_BUILD)/check/$$mode.log; \
	    if [ $$status -ne 0 ]; then echo "check_place failed in $$mode"; exit 1; fi; \
	done

# Early sign-off of the placed layout
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci: model_test bench place check_place check_floorplan check_floorplan_test early equiv checks_test
