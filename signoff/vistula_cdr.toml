include = "signoff/vistula_cdr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/vistula_cdr.v"
def = "build/flow/final/vistula_cdr.def"
gds = "build/flow/final/vistula_cdr.gds"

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
