# Vistula-CDR

FLOW_BUILD ?= $(CURDIR)/build/flow

.DEFAULT_GOAL := place

include tools/flow.mk
include flow/Makefile
include tools/checks.mk
include checks/Makefile
include eco/Makefile
include compact/Makefile
include full/Makefile
include capture/Makefile
include compact_capture/Makefile

SIGNOFF_CONFIG = signoff/vistula_cdr.toml
PLACED_DEF = $(FLOW_BUILD)/place/vistula_cdr.def

.PHONY: ci model_test bench check_place early

# Model tests
model_test:
	python3 -m pytest -q tests

# Testbench, coverage and mutants on the patched RTL
bench: eco_sources
	signoff run $(CAPTURE_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bench

# Constraints, macros and supplies of the placed layout, one mode a session
check_place: $(PLACE_DB)
	@mkdir -p $(FLOW_BUILD)/check
	@for mode in func shift; do \
	    ODB_FILE=$(PLACE_DB) SDC_FILE=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/shift.sdc; fi) CHECK_DIR=$(FLOW_BUILD)/check \
	        $(LAYOUT_TCL) flow/check_place.tcl > $(FLOW_BUILD)/check/$$mode.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CHECK)' $(FLOW_BUILD)/check/$$mode.log; \
	    if [ $$status -ne 0 ]; then echo "check_place failed in $$mode"; exit 1; fi; \
	done

# Early sign-off of the placed layout
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# The flow through placement and its checks run on the compact part, the
# denser layout. The testbench runs on the configurations of releases 1.3 and
# 3.2, and the capture constraints are held to their limits on the compact
# placement, which is release 3.2's own layout up to its ECO.
ci: model_test bench compact_capture_bench compact_latency loop_gear marginal \
    compact_place compact_check_place compact_check_floorplan compact_check_floorplan_test check_abstract_test \
    compact_capture_early compact_equiv compact_reset_cones checks_test

# Sign-off: the layouts from a clean checkout to GDS, the sign-off command, and
# the project's own checks of what the command does not measure, for release
# 1.3 (the full-size layout) and release 3.2 (the compact layout), each in
# func, shift and capture. make signoff_capture and make
# signoff_compact_capture sign off one of them alone. A miss of an own check is
# open when signoff/pending lists its key (a key without a colon).
# One whole run at a time on this 15-core machine, so it gets 12 of them.
SIGNOFF_THREADS ?= 12
# --record renews runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=

# own_checks CHECKS: runs each, and sets failed=1 for a miss that is not pending
define own_checks
	for check in $(1); do \
	    if $(MAKE) --no-print-directory CHECK_STAGE=final $$check; then echo "OWN PASS $$check"; \
	    elif grep -q "^$$check " signoff/pending; then echo "OWN OPEN $$check (signoff/pending)"; \
	    else echo "OWN FAIL $$check"; failed=1; fi; \
	done
endef

# capture_signoff: release 1.3's sign-off, own checks and hand-off
define capture_signoff
	signoff run $(CAPTURE_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(CAPTURE_FLOW)) \
	    -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || failed=1; \
	$(call own_checks,$(CAPTURE_OWN_CHECKS)); \
	if $(MAKE) --no-print-directory capture_handoff; then echo "CAPTURE HANDOFF PASS"; \
	else echo "CAPTURE HANDOFF FAIL"; failed=1; fi
endef

# compact_capture_signoff: release 3.2's sign-off, own checks and hand-off
define compact_capture_signoff
	signoff run $(COMPACT_CAPTURE_CONFIG) -D flow=$(patsubst $(CURDIR)/%,%,$(COMPACT_CAPTURE_FLOW)) \
	    -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || failed=1; \
	$(call own_checks,$(COMPACT_CAPTURE_OWN_CHECKS)); \
	if $(MAKE) --no-print-directory compact_capture_handoff; then echo "COMPACT CAPTURE HANDOFF PASS"; \
	else echo "COMPACT CAPTURE HANDOFF FAIL"; failed=1; fi
endef

.PHONY: signoff signoff_capture signoff_compact_capture
signoff: capture_final capture_picture compact_capture_final compact_capture_picture
	@failed=0; \
	$(capture_signoff); \
	$(compact_capture_signoff); \
	exit $$failed

signoff_capture: capture_final capture_picture
	@failed=0; \
	$(capture_signoff); \
	exit $$failed

signoff_compact_capture: compact_capture_final compact_capture_picture
	@failed=0; \
	$(compact_capture_signoff); \
	exit $$failed
