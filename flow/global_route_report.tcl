# After global routing: timing and clock figures on the global routes, for
# the decision to route in detail

set ::env(PARASITICS) global_routing
sta::redirect_file_begin $::env(REPORTS_DIR)/5_global_route_layout.txt
source $::env(PROJECT_ROOT)/flow/report_layout.tcl
sta::redirect_file_end
