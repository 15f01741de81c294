include = "signoff/let_builder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# budgets that the specification's port table adds to the locked ones
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 0.800]

# scan ports carry no function in func: chains start on core flops and end on fabric flops
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.800]

# functional ports keep a budget tighter than any func one in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
