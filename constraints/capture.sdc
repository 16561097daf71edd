# Vistula-CDR scan capture mode. Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# scan_clk
# Every clock root mux selects scan_clk here, so it is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_mode holds the root muxes on scan_clk and the resets inactive. scan_en
# stays free: the tester drops it after the last shift edge and raises it again
# after the capture edge, so its paths to the scan flops and clock gates are
# timed like any other input.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The histogram macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports smp_ready]
set_load 10 [get_ports {edg_data[*] edg_valid}]
set_load 5 [get_ports {prdata[*] pready pslverr}]
set_load 5 [get_ports {scan_out[*]}]

# Ports
# Chains, scan_en and the functional ports get half the scan_clk period each way.
set scan_mean [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports {scan_clk scan_mode}]]
set_input_delay {*}$scan_mean -max 5000 $inputs
set_input_delay {*}$scan_mean -min 0 $inputs
set_output_delay {*}$scan_mean -max 5000 [all_outputs]
set_output_delay {*}$scan_mean -min 0 [all_outputs]
