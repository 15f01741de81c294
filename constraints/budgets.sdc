# functional port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set fabric_edge [at_mean_arrival fabric]

# west and east: force-result bus
set_input_delay {*}$core_edge -max 590 $result_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_output_delay {*}$core_edge -max 590 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# south: node stream and credits
set_input_delay {*}$core_edge -max 650 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 650 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# north: node load
set_input_delay {*}$core_edge -max 530 $load_inputs
set_input_delay {*}$core_edge -min 0 $load_inputs
set_output_delay {*}$core_edge -max 530 $load_outputs
set_output_delay {*}$core_edge -min 0 $load_outputs

# north: pass intake
set_input_delay {*}$core_edge -max 590 $pass_inputs
set_input_delay {*}$core_edge -min 0 $pass_inputs
set_output_delay {*}$core_edge -max 590 $pass_outputs
set_output_delay {*}$core_edge -min 0 $pass_outputs

# north: register bank
set_input_delay {*}$fabric_edge -max 800 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 800 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# north: resets, each as the ports of its own clock
set_input_delay {*}$core_edge -max 590 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge -max 800 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_edge -min 0 [get_ports fabric_rst_n]
