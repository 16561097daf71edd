# After the clock tree, on the compact outline: the speed grade's steps, then
# clock drivers sized for slew

source $::env(PROJECT_ROOT)/flow/cts_finish_1200.tcl
source $::env(PROJECT_ROOT)/flow/clock_slew_repair.tcl
