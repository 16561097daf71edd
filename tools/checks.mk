# Tool command lines of the project's own checks, included by the top Makefile

EQCHECK ?= eqcheck
POPPY ?= poppy

# Slow-corner Liberty of every cell the netlists use; the function is the same at every corner.
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(CHECK_LIB_DIR)/fakeregfile_128x64.lib

# Equivalence: the RTL as a reference without the scan outputs, then the job
# of tools/equiv.yaml run in the folder that holds in/
EQUIV_REFERENCE = $(GATESYN) ref --top vistula_cdr $(addprefix --lib ,$(CHECK_LIBS)) --remove-port scan_out \
    --threads $(THREADS)
EQUIV_JOB = sed 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(CHECK_LIBS)))|' tools/equiv.yaml
EQUIV_CHECK = $(EQCHECK) --config
comma := ,
space := $(subst ,, )

# Cell models without delays from Liberty. Clock gates get none, so the kit's
# clock gate comes from tb/models, and its larger sizes, which the compact
# part's slew repair puts in, from checks/models.
CELL_MODELS = $(GATESYN) models $(addprefix --lib ,$(CHECK_LIBS))
GATE_MODELS = $(wildcard tb/models/ICG*_ASAP7_75t_*.sv checks/models/ICG*_ASAP7_75t_*.sv) tb/models/fakeregfile_128x64.sv

# Four-state simulation: SIMULATE FILE_LIST TOP PLUSARGS..
SIMULATE = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --seed 1 -nospecify -f
