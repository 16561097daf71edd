# Vistula-CDR functional mode. Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

set clock_mux_div2 u_clocks.u_div2_mux.u_cell
set clock_mux_div4 u_clocks.u_div4_mux.u_cell

# clk
create_clock -name clk -period 888.89 [get_ports clk]
set_clock_uncertainty -setup 26.67 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_div2 and clk_div4
# The divided clocks are defined on their clock-mux outputs, not on the divider
# flops, so that the tree builder sees each as one clock on one pin.
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins $clock_mux_div2/Y]
create_generated_clock -name clk_div4 -source [get_ports clk] -master_clock clk -divide_by 4 \
    [get_pins $clock_mux_div4/Y]
set_clock_uncertainty -setup 53.34 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.67 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks {clk_div2 clk_div4}]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# The scan muxes and the scan enables are held in their functional state.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_load 3 [get_ports {scan_out[*]}]

# Sample stream
set clk_mean [at_mean_arrival clk]
set_input_delay {*}$clk_mean -max 360 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$clk_mean -min 0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$clk_mean -max 360 [get_ports smp_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports smp_ready]

# Edge-time stream
set_output_delay {*}$clk_mean -max 445 [get_ports {edg_data[*] edg_valid}]
set_output_delay {*}$clk_mean -min 0 [get_ports {edg_data[*] edg_valid}]
set_input_delay {*}$clk_mean -max 445 [get_ports edg_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports edg_ready]

# APB
set pclk_mean [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_mean -max 5000 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 5000 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# Scan ports
# Idle in this mode, they keep half a period of the clock of their chain:
# chains 0 to 12 are on clk, 13 on clk_div2, 14 on clk_div4 and 15 on pclk.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_input_delay {*}$clk_mean -max 444.45 $scan_clk_in
set_input_delay {*}$clk_mean -min 0 $scan_clk_in
set_output_delay {*}$clk_mean -max 444.45 $scan_clk_out
set_output_delay {*}$clk_mean -min 0 $scan_clk_out
set div2_mean [at_mean_arrival clk_div2]
set_input_delay {*}$div2_mean -max 888.89 [get_ports {scan_in[13]}]
set_input_delay {*}$div2_mean -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$div2_mean -max 888.89 [get_ports {scan_out[13]}]
set_output_delay {*}$div2_mean -min 0 [get_ports {scan_out[13]}]
set div4_mean [at_mean_arrival clk_div4]
set_input_delay {*}$div4_mean -max 1777.78 [get_ports {scan_in[14]}]
set_input_delay {*}$div4_mean -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$div4_mean -max 1777.78 [get_ports {scan_out[14]}]
set_output_delay {*}$div4_mean -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$pclk_mean -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_mean -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and presetn are asynchronous. rst_n reaches only the engine
# synchronizer's clears and the divider, and presetn only the first stage of
# its pclk synchronizer. presetn gets an input delay of 0 on pclk so that its
# path to that D pin has a launch; the bound below replaces the pclk
# requirement. Both are bounded to one clk period so that a change meets every
# synchronizer first stage within the same cycle.
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 888.89 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossings
# Configuration, commands and readout cross between pclk and clk as held data
# behind synchronized requests. One clk period lets the data settle before the
# request is seen on the other side.
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.89 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
