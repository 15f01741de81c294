# units: ps and fF
source constraints/ports.tcl

# core clock: 1,176 ps unless a speed grade's constraints set core_period before reading these
if {![info exists core_period]} { set core_period 1176 }
create_clock -name core -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core]
set_clock_uncertainty -hold 10 [get_clocks core]

# fabric clock
create_clock -name fabric -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric]
set_clock_uncertainty -hold 10 [get_clocks fabric]

# scan_en is held low in func, which keeps every scan flop on its D input
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

source constraints/budgets.sdc

# north: scan ports carry no data in func but are timed as their neighbours. Chains
# start on core flops, as the north core ports, and end on fabric flops, as the AHB ports.
set_input_delay {*}$core_edge -max 590 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$fabric_edge -max 800 $scan_outputs
set_output_delay {*}$fabric_edge -min 0 $scan_outputs

# core and fabric are asynchronous. Every crossing passes a two-flop synchronizer, or is
# held data that a synchronized acknowledge qualifies, so the data only has to arrive within
# one core period of its launch, whatever the two trees' latencies.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core] -to [get_clocks fabric]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric] -to [get_clocks core]

# the synchronizers resolve the capture edge, so a hold check between the asynchronous
# clocks has no meaning
set_false_path -hold -from [get_clocks core] -to [get_clocks fabric]
set_false_path -hold -from [get_clocks fabric] -to [get_clocks core]
