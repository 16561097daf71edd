# Testbench runs in Verilator (built as sign-off builds it) and in Poppy

SIM_BUILD ?= $(CURDIR)/build/sim
RTL_DIR ?= rtl
PERIOD_NS ?= 0.88889
SIM_SEED ?= 1
TEST ?= workload

# Sources named in design.json. RTL_DIR swaps in another copy of rtl/, such as
# a deliberately broken one.
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
SIM_TOP = $(call design_field,[d["bench"]["top"]])
SIM_RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(call design_field,d["files"]))
SIM_BENCH = $(call design_field,d["bench"]["files"])
SIM_MODELS = tb/models/fakeregfile_128x64.sv $(sort $(wildcard tb/models/*_ASAP7_75t_*.sv))

# GATE_NETLIST, the package, the cell models and a netlist, takes the place of
# the RTL. The models of the kit's cells then come from it, and only the clock
# gate and the macro from tb/models.
GATE_NETLIST ?=
ifneq ($(GATE_NETLIST),)
SIM_RTL = $(GATE_NETLIST)
SIM_MODELS = tb/models/fakeregfile_128x64.sv $(sort $(wildcard tb/models/ICG*_ASAP7_75t_*.sv))
endif

# Verilator
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --x-initial unique --x-assign unique --output-groups 4 -j 4 \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(SIM_BUILD)/verilator/bench: $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) design.json
	mkdir -p $(SIM_BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/verilator --top-module $(SIM_TOP) -o bench \
	    $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/build.log 2>&1 || (tail -20 $(SIM_BUILD)/build.log; exit 1)

.PHONY: bench bench-run bench-one bench-poppy bench-poppy-random bench-poppy-run

bench: $(SIM_BUILD)/verilator/bench

# Every run of design.json, one log each, with its CPU time and last line.
# BENCH_JOBS runs that many at once, which a netlist needs.
BENCH_JOBS ?= 1

bench-run: $(SIM_BUILD)/verilator/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(SIM_BUILD)/runs.txt
	@tr '\n' '\0' < $(SIM_BUILD)/runs.txt | xargs -0 -P $(BENCH_JOBS) -I{} sh -c \
	    'name=$$(echo "$$1" | sed "s/+//g; s/ /,/g"); \
	     $(SIM_BUILD)/verilator/bench +verilator+seed+1 $$1 +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/run.$$name.log 2>&1' \
	    run {} || true
	@{ failed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    log=$(SIM_BUILD)/run.$$name.log; \
	    cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    last=$$(grep -v '^- \|^FIGURE ' $$log | tail -1); \
	    printf '%-24s %7s s  %s\n' "$$name" "$$cpu" "$$last"; \
	    total=$$(echo "$$total + $${cpu:-0}" | bc); \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done < $(SIM_BUILD)/runs.txt; \
	  printf '%-24s %7s s  %d failed\n' total "$$total" $$failed; \
	  [ $$failed -eq 0 ]; }

bench-one: $(SIM_BUILD)/verilator/bench
	$(SIM_BUILD)/verilator/bench +verilator+seed+1 +test=$(TEST) +seed=$(SIM_SEED) +period_ns=$(PERIOD_NS)

# Poppy, four-state, and from a random start of the design's registers
$(SIM_BUILD)/poppy.f: $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) design.json
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $@

bench-poppy: $(SIM_BUILD)/poppy.f
	poppy sim -f $< --top $(SIM_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) --threads 4 \
	    +test=$(TEST) +seed=$(SIM_SEED) +period_ns=$(PERIOD_NS)

bench-poppy-random: $(SIM_BUILD)/poppy.f
	poppy sim -f $< --top $(SIM_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) --threads 4 \
	    --two-state=random:$(SIM_SEED) --two-state-module vistula_cdr \
	    +test=$(TEST) +seed=$(SIM_SEED) +period_ns=$(PERIOD_NS)

# Every run of design.json in Poppy. POPPY_START=random starts the design's
# registers from random values, as gate-level sign-off does.
POPPY_START ?= x
POPPY_START_FLAGS = $(if $(filter random,$(POPPY_START)),--two-state=random:$(SIM_SEED) --two-state-module vistula_cdr)

bench-poppy-run: $(SIM_BUILD)/poppy.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	{ failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    log=$(SIM_BUILD)/poppy.$(POPPY_START).$$name.log; \
	    poppy sim -f $< --top $(SIM_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) --threads 4 $(POPPY_START_FLAGS) \
	        $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^FIGURE ' $$log | tail -1); \
	    printf '%-24s exit %d  %s\n' "$$name" $$code "$$last"; \
	    [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	  printf '%d failed\n' $$failed; \
	  [ $$failed -eq 0 ]; }
