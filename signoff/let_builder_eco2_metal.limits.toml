# a metal-only edit of release 1.5's REVISION field on a copy of the routed 1.5 layout, with
# every limit of release 1.5
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 placed instances
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram7_64x28 = 0.5 }

# clocks by mode
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west and east: force-result bus
[[timing.port]]
name = "result_in_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "result_out_*"
modes = ["func"]
output_ns = [0.0, 0.590]

# south: node stream and its credits
[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# north: node load, pass intake, register bank
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# north: resets, each timed as the ports of its own clock
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 0.800]

# scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the outline of release 1.4: a 2:3 rectangle of at most 80% of release 1.0's 41,510 um2
[[goal]]
figure = "die_area_um2"
max = 33208

# throughput
[[goal]]
figure = "bench_descent_cycles"
max = 9

[[goal]]
figure = "bench_sibling_stall_cycles"
max = 0

[[goal]]
figure = "bench_stream_gap_cycles"
max = 1

# power on the workload at TT, the macro allowance of [power] (27.5 mW) included: at least 30%
# below release 1.1's 64.9 mW
[[goal]]
figure = "power_mw"
max = 45
