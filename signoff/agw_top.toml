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

[[allow]]
what = "unread_input"
names = ["learn_data[219]", "learn_data[220]", "learn_data[221]", "learn_data[222]", "learn_data[223]", "learn_data[224]", "learn_data[225]", "learn_data[226]", "learn_data[227]", "learn_data[228]", "learn_data[229]", "learn_data[230]", "learn_data[231]", "learn_data[232]", "learn_data[233]", "learn_data[234]", "learn_data[235]", "learn_data[236]", "learn_data[237]", "learn_data[238]", "learn_data[239]", "learn_data[240]", "learn_data[241]", "learn_data[242]", "learn_data[243]", "learn_data[244]", "learn_data[245]", "learn_data[246]", "learn_data[247]", "learn_data[248]", "learn_data[249]", "learn_data[250]", "learn_data[251]", "learn_data[252]", "learn_data[253]", "learn_data[254]", "learn_data[255]"]
reason = "a learn record's bits 255:219 are the entry's unused data bits and its check bits, which the slices' encoders compute themselves; the learn port registers bits 218:0 only"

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
