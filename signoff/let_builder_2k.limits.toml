# release 2.0 of let_builder: the 2,048-node derivative of release 1.5, record and payload stores in
# 256x256 macros, in an outline of its own; every other limit as released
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
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 3.0, fakeram7_64x28 = 0.5 }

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

# the outline: a 2:3 rectangle with cells, taps and macros at 46% of the core at the floorplan
# (macros 23,988 um2, cells up to about 6,500 um2)
[[goal]]
figure = "die_area_um2"
max = 68000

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

# power on the workload at TT, the macro allowance of [power] (27.5 mW) included: the chip's
# budget for the builder since release 1.3
[[goal]]
figure = "power_mw"
max = 45
