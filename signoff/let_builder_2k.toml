include = "signoff/let_builder_2k.limits.toml"
design = "derivative/design.json"

# release 2.0, the 2,048-node derivative of release 1.5: its sources with the derivative's patches,
# laid out afresh in an outline of its own
[files]
synth = "build/derivative/flow/synth.v"
def = "build/derivative/flow/final.def"
gds = "build/derivative/flow/final.gds"

# every pin keeps the edge, layer and order along the edge of the routed release 1.5 layout, so the
# chip's routing to the block keeps its topology. The start is that layout without its wiring and
# its eight 256x128 store macros (make build/derivative/start_pins.def), whose view this level does
# not load.
[frozen]
start = "build/derivative/start_pins.def"
keep = ["pin_order", "ports"]
reason = "the chip keeps the nets to the block and their order on each edge; the outline and the pin shapes' positions change by design, since the derivative's store macros need a larger die"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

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

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the register bank has no wait states and no protection, so burst and protection are ignored"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register bank always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]"]
reason = "registers are word addressed, and only NONSEQ and SEQ (htrans[1]) start a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]", "ahb_hwdata[14]", "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]", "ahb_hwdata[9]", "ahb_hwdata[8]", "ahb_hwdata[7]", "ahb_hwdata[6]", "ahb_hwdata[5]", "ahb_hwdata[4]", "ahb_hwdata[3]", "ahb_hwdata[2]"]
reason = "CONTROL holds only hold and clear in bits 1:0, and no register takes other write data"

[[allow]]
what = "unread_input"
names = ["pass_data[159]", "pass_data[158]", "pass_data[157]", "pass_data[156]", "pass_data[155]", "pass_data[154]", "pass_data[153]"]
reason = "reserved bits of the pass beat, which are ignored on input"

# crossings between core and fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.hold", "u_regs.clear"]
reason = "control bits, fabric to core, two-flop synchronizer per bit, used between passes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "status request, fabric to core, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.acknowledge"]
reason = "status acknowledge, core to fabric, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
gated_by = ["u_sync_acknowledge.stage2"]
reason = "the snapshot is held while the acknowledge is high, and the fabric copies it only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_core_reset.stage2_n", "u_fabric_reset.stage2_n"]
reason = "each domain sees the other's registered reset through a two-flop synchronizer"
