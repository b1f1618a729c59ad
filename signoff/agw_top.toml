include = "signoff/agw_top.limits.toml"
design = "designs/agw_top.json"

[files]
synth = "build/agw_top/synth/netlist.v"
def = "build/agw_top/final.def"
gds = "build/agw_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agw_top_shift.sdc"]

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

[[macro]]
name = "agw_req"
lef = "build/agw_req/abstract/agw_req.lef"
gds = "build/agw_req/final.gds"
lib = { slow = "build/agw_req/abstract/agw_req_ss.lib", typical = "build/agw_req/abstract/agw_req_tt.lib", fast = "build/agw_req/abstract/agw_req_ff.lib" }

[[macro]]
name = "agw_slice"
lef = "build/agw_slice/abstract/agw_slice.lef"
gds = "build/agw_slice/final.gds"
lib = { slow = "build/agw_slice/abstract/agw_slice_ss.lib", typical = "build/agw_slice/abstract/agw_slice_tt.lib", fast = "build/agw_slice/abstract/agw_slice_ff.lib" }
