source constraints/shift.sdc

# The kit's clock gates have three CLK to GCLK arcs. Two carry a condition and only the falling
# edge, and the third, the only one with a rising edge, carries none. The timer disables such a
# default arc wherever the condition of another arc is constant true, and with scan_en held
# at 1 on SE the condition ENA + !ENA * SE is, so no rising edge reaches a gated register.
# scan_en is therefore held on the scan flops' SE pins alone and the gates' SE stays free.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == SE"]
