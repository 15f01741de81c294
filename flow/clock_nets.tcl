# nets of the clock networks above the leaf level. The walk runs from the clock ports through
# buffers, inverters and clock gates; a net that reaches a register, macro or clock gate clock
# pin is a leaf net.
proc upper_clock_nets {} {
  set upper {}
  set nets [lmap port {core_clk fabric_clk} { get_nets -of_objects [get_ports $port] }]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      set outputs {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        set gate [string match ICG* [get_name $master]]
        if {$gate || [get_property $pin is_register_clock] || ![get_property $master is_buffer] && ![get_property $master is_inverter]} { set leaf 1 }
        if {$gate || [get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend outputs {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      if {!$leaf} { lappend upper [get_full_name $net] }
      lappend next {*}$outputs
    }
    set nets $next
  }
  return [lsort -unique $upper]
}
