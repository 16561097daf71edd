# Vistula-CDR settings from the clock tree to the final layout. The floorplan
# and placement settings come first, so that changes here leave those stages
# as they are.

include $(dir $(DESIGN_CONFIG))config.mk

# Constraints, read again behind the tree so that port budgets follow it
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc

# Reports
# The stock metrics trace paths from every input, and an input that selects a
# clock ahead of a reference register can keep that search from ending. Each
# stage writes its own report instead.
export SKIP_REPORT_METRICS = 1

# Clock tree
# SLVT buffers throughout. The skew limit keeps the tree builder from spending
# skew on data paths, since the port registers must stay near the mean arrival.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL \
    -max_skew 50 -apply_ndr none
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
export CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx4f_ASAP7_75t_SL
export DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export PORT_BUFFER = BUFx4_ASAP7_75t_SL

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_report.tcl

# Finishing
# Metal fill on M2 to M6, so that the M7 corridors stay empty. The final
# report's drop analysis is left out: sign-off judges the drop at the
# workload's power.
export USE_FILL = 1
export FILL_CONFIG = $(PROJECT_ROOT)/flow/fill.json
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
