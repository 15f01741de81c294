include = "signoff/let_builder_eco2_metal.limits.toml"
design = "eco/eco2_metal_design.json"

# the metal-only edit of release 1.5's REVISION field, shown once on a copy of the 1.5 layout
# (0x0106); its rtl and bench are release 1.5's with that value
[files]
synth = "build/eco2-metal/synth.v"
def = "build/eco2-metal/final.def"
gds = "build/eco2-metal/final.gds"

# the routed 1.5 layout: only the wires of the two changed bits' nets may differ
[frozen]
start = "build/eco2/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only edit of the REVISION field joins a bit's AND-OR leg to a tie cell of the other kind and routes those nets again on M2 to M4, so every layer from V4 up, the base layers, the clock tree and the M8 and M9 grid stay as in release 1.5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
