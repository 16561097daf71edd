# Vistula-CDR on the compact outline with scan capture, release 3.1: the specification's targets in func, shift and capture on a smaller die.
kind = "block"
kit = "asap7"
cells = 160000                  # ceiling: twice the corrected estimate of 80,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }   # assumed per histogram SRAM

# Clocks, wherever a mode defines them. Setup uncertainty is 3% of each period, hold 8 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.88889             # 1.125 GHz
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func", "shift", "capture"]
period_ns = 1.77778             # 562.5 MHz
uncertainty_ns = [0.008, 0.05334]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func", "shift", "capture"]
period_ns = 3.55556             # 281.25 MHz
uncertainty_ns = [0.008, 0.10667]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional ports, against the mean clock arrival at the block's registers.
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 0.36]          # acquisition memory controller, abutting

[[timing.port]]
name = ["smp_ready"]
modes = ["func"]
output_ns = [0.0, 0.36]
load_ff = 3.0

[[timing.port]]
name = ["edg_data*", "edg_valid"]
modes = ["func"]
output_ns = [0.0, 0.445]        # measurement engine, farther away
load_ff = 10.0

[[timing.port]]
name = ["edg_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]         # returns over the same distance as the stream

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]         # test ports, idle in functional mode
output_pct = [0.0, 50.0]

# Scan shift and capture, against scan_clk.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]
load_ff = 5.0

# Functional loads, the same as in func.
[[timing.port]]
name = ["edg_data*", "edg_valid"]
modes = ["shift", "capture"]
load_ff = 10.0

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift", "capture"]
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]           # functional ports and scan_en, from the tester
output_ns = [0.0, 5.0]

# Every input, clocks too, is driven by a mid-size buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Sustained throughput: four UI slots a clk cycle, less the record's own frequency offset.
[[goal]]
figure = "bench_ui_per_cycle"
min = 3.99

# Compact outline: at most 24,000 um2, 13% below release 1.1's die of 27,563.7 um2 (planned die 194.670 x 123.120 um, core 1.602 wide).
[[goal]]
figure = "die_area_um2"
max = 24000.0
