include = "signoff/agw_req.limits.toml"
design = "designs/agw_req.json"

[files]
synth = "build/agw_req/synth/netlist.v"
def = "build/agw_req/final.def"
gds = "build/agw_req/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agw_req_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agw_req_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
