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

# partition port budgets: 40% of the period inside, 60% to the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the bench runs the whole design, with the slice where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[coverage.exclude]]
module = "agw_key_hash"
reason = "the slice has no instance of the key hash, which its design list carries with the other common files, so no input of the slice reaches it"
