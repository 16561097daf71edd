# Release 1.1: the histogram hold-off as a functional ECO on release 1.0's
# final layout, with the same limits
include = "signoff/vistula_cdr.limits.toml"
# The hold-off run takes about 45 minutes on the final netlist in gate-level
# simulation, over the default time-out of 20.
patience = 3
design = "eco/design.json"

[vars]
flow = "build/eco/flow"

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
        "u_apb.cmd_req", "u_apb.read_req", "u_config_sync.cmd_ack", "u_config_sync.read_ack", "u_resets.engine_hold"]
reason = "request and acknowledge toggles of the command and readout handshakes, and status levels, each through a two-flop synchronizer"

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
to = ["u_resets.u_apb_clk_sync.stage", "u_resets.u_apb_sync.stage"]
reason = "the APB reset enters through a pclk synchronizer and a clk one, which resets the clk end of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snap_*", "u_apb.cmd_code", "u_apb.read_item", "u_apb.read_bank", "u_apb.read_index"]
reason = "configuration snapshot and command or readout request held on pclk until acknowledged; the clk side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.read_data", "u_config_sync.read_error"]
reason = "readout data held on clk until the pclk side has seen the synchronized acknowledge"

# The ECO starts from release 1.0's final layout and keeps its ports, pins,
# outline and the place of every start cell.
[frozen]
start = "build/flow/final/vistula_cdr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The cells under except are the start cells that the ECO sweeps: the gates and buffers of the old next-state logic of u_apb.prdata, u_apb.pslverr and u_bin.slot_valid, which drive nothing once those registers take their new cones. The list is the sweep of the ECO record (build/eco/flow/eco/eco_cells.tsv)."
except = [
    "_075335_", "_075728_", "_076326_", "_076345_", "_076348_", "_076349_", "_076350_", "_076351_",
    "_076352_", "_076361_", "_076507_", "_076508_", "_076509_", "_076510_", "_076511_", "_076512_",
    "_076513_", "_076514_", "_076515_", "_076516_", "_076517_", "_076518_", "_076519_", "_076520_",
    "_076521_", "_076522_", "_076523_", "_076524_", "_076525_", "_076526_", "_076527_", "_076529_",
    "_076530_", "_076531_", "_076532_", "_077209_", "_077210_", "_091120_", "_091123_", "_091124_",
    "_091125_", "_091126_", "_091127_", "_091132_", "_091138_", "_091139_", "_091210_", "_091211_",
    "_091212_", "_091213_", "_091214_", "_091215_", "_091216_", "_091217_", "_091218_", "_091219_",
    "_091220_", "_091221_", "_091222_", "_091223_", "_091224_", "_091225_", "_091226_", "_091227_",
    "_091228_", "_091229_", "_091230_", "_091231_", "_091232_", "_091233_", "_091234_", "_091235_",
    "_091236_", "_091237_", "_091238_", "_091239_", "_091240_", "_091241_", "_091242_", "_091243_",
    "_094856_", "_094857_", "_094858_", "_094859_", "_094860_", "_105273_", "_105274_", "_105275_",
    "_108316_", "_108544_", "_108545_", "_108546_", "_108547_", "_108548_", "_108549_", "_108550_",
    "_108551_", "_108552_", "_108553_", "_108554_", "_108555_", "_108556_", "_108557_", "_108559_",
    "_108560_", "_108561_", "_108562_", "_108563_", "_108564_", "_108565_", "_108566_", "_108567_",
    "_108568_", "_108569_", "_108570_", "_108571_", "_108572_", "_108573_", "_108574_", "_108575_",
    "_108576_", "_108577_", "_108578_", "_108579_", "_108580_", "_108581_", "_108582_", "_108583_",
    "_108584_", "_108585_", "_108586_", "_108587_", "_108588_", "_108589_", "_108590_", "_108591_",
    "_108592_", "_108593_", "_108594_", "_108595_", "_108596_", "_108597_", "_108598_", "_108599_",
    "_108600_", "_108601_", "_108602_", "_108603_", "_108604_", "_108605_", "_108606_", "_108607_",
    "_108608_", "_108609_", "_108610_", "_108611_", "_108612_", "_108613_", "_108614_", "_108615_",
    "_108616_", "_108617_", "_108618_", "_108619_", "_108620_", "_108621_", "_108622_", "_108623_",
    "_108624_", "_108625_", "_108626_", "_108627_", "_108628_", "_108629_", "_108630_", "_108631_",
    "_108632_", "_108633_", "_108634_", "_108635_", "_108636_", "_108637_", "_108638_", "_108639_",
    "_108640_", "_108641_", "_108642_", "_108643_", "_108644_", "_108645_", "_108646_", "_108647_",
    "_108648_", "_108649_", "_108650_", "_108651_", "_108652_", "_108653_", "_108654_", "_108655_",
    "_108656_", "_108657_", "_108658_", "_108659_", "_108660_", "_108661_", "_108662_", "_108663_",
    "_108664_", "_108665_", "_108666_", "_108667_", "_108668_", "_108669_", "_108670_", "_108671_",
    "_108672_", "_112879_", "_112880_", "_112881_", "_112882_", "_112883_", "hold11181", "rebuffer2053",
    "rebuffer3121", "rebuffer3122", "rebuffer6703", "rebuffer7025"
]

[[goal]]
figure = "cells_moved"
max = 0

# The patch's cones and registers from the patched synthesis (1,055 cells),
# one clock leaf buffer for every 12 new flops of a leaf, at most 24, and one
# repair or hold buffer for each input that the ECO makes or rewires (175
# register inputs and 138 scan links): 1,055 + 24 + 313.
[[goal]]
figure = "cells_added"
max = 1392
