# Release 3.2: the patched RTL laid out afresh on the compact outline, in func,
# shift and capture
include = "signoff/vistula_cdr_compact_capture.limits.toml"
# The hold-off run takes about 45 minutes on the final netlist in gate-level
# simulation, over the default time-out of 20.
patience = 3
design = "eco/design.json"

[vars]
flow = "build/compact/flow"

[files]
synth = "$flow/synth/vistula_cdr.v"
def = "$flow/final/vistula_cdr.def"
gds = "$flow/final/vistula_cdr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts"

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_advance.engine_ready", "u_advance.status_clear_busy", "u_advance.status_idle", "u_advance.status_running",
        "u_apb.cmd_req", "u_apb.read_req", "u_config_sync.cmd_ack", "u_config_sync.read_ack", "u_resets.engine_hold",
        "u_resets.apb_late_n"]
reason = "request and acknowledge toggles of the command and readout handshakes, status levels, and the APB reset on its way to the clk end, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_resets.u_engine_sync.stage"]
reason = "the engine reset enters through its own synchronizer, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_resets.u_apb_sync.stage"]
reason = "the APB reset enters through a pclk synchronizer, whose output reaches the clk end of the handshakes one pclk edge later"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snap_*", "u_apb.cmd_code", "u_apb.read_item", "u_apb.read_bank", "u_apb.read_index"]
reason = "configuration snapshot and command or readout request held on pclk until acknowledged; the clk side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.read_data", "u_config_sync.read_error"]
reason = "readout data held on clk until the pclk side has seen the synchronized acknowledge"
