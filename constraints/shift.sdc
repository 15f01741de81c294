# units: ps and fF
source constraints/ports.tcl

# both clock ports carry the tester clock, so the two clocks are synchronous
create_clock -name core -period 10000 [get_ports core_clk]
create_clock -name fabric -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks {core fabric}]
set_clock_uncertainty -hold 10 [get_clocks {core fabric}]

# scan_en is held high in shift, which keeps every scan flop on its SI input
# and every clock gate open
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# the functional ports keep their func budgets
source constraints/budgets.sdc

# scan chains start on core flops and end on fabric flops
set_input_delay {*}$core_edge -max 2000 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$fabric_edge -max 2000 $scan_outputs
set_output_delay {*}$fabric_edge -min 0 $scan_outputs
