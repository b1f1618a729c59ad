include = "signoff/agw_slice.limits.toml"
design = "designs/agw_slice.json"

[files]
synth = "build/agw_slice/synth/netlist.v"
def = "build/agw_slice/final.def"
gds = "build/agw_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agw_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agw_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after the first global placement"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
