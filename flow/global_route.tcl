# Before global routing: both modes for repair, clock trunk rules

set ::functional_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(PROJECT_ROOT)/flow/shift_mode.tcl

source $::env(PROJECT_ROOT)/flow/clock_trunks.tcl
