set corner $::env(INSERTION_CORNER)
set output $::env(INSERTION_OUT)

set missing [lmap file [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIBS) $::env(NETLIST) $::env(SPEF)] {
  if {[file readable $file]} continue
  set file
}]
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 1
}

foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Latency is counted from the port, so the port driver of the constraints sets the slew there
# but its own delay is taken off. The OCV derates are left out, because the chip's tree is
# balanced on nominal delays. A timing report builds the graph before the arrivals are read.
unset_timing_derate
with_output_to_variable unused { report_checks -path_delay max }
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]

# clock pins of the core registers, clock gates and macros left out
set latencies {}
foreach pin [all_registers -clock core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend latencies [expr {$arrival - $port_arrival}]
}
if {![llength $latencies]} {
  puts "FAIL: core_clk reaches no register"
  exit 1
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set channel [open $output w]
puts $channel "# core_clk insertion delay from the core_clk port to the clock pins of the core registers, rise, ps"
puts $channel "# extracted parasitics of the corner, propagated clock, no OCV derate, BUFx4_ASAP7_75t_R driving the port"
puts $channel [format "# %-6s %6s %8s %8s %8s" corner sinks min max mean]
puts $channel [format "%-8s %6d %8.1f %8.1f %8.1f" $corner [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean]
close $channel
puts [format "insertion %s: port %.1f ps after the edge, %d core registers, %.1f to %.1f ps, mean %.1f ps" $corner $port_arrival [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean]
