# nets of the clock networks above the leaf level. The walk runs from the clock ports through
# buffers, inverters and clock gates. A leaf net drives register and macro clock pins and
# nothing else; every other net of the walk is above the leaf level.
proc upper_clock_nets {} {
  set upper {}
  set nets [lmap port {core_clk fabric_clk} { get_nets -of_objects [get_ports $port] }]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks 0
      set tree 0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          incr sinks
          continue
        }
        incr tree
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[string match ICG* [get_name $master]] || [get_property $master is_buffer] || [get_property $master is_inverter]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      if {$tree || !$sinks} { lappend upper [get_full_name $net] }
    }
    set nets $next
  }
  return [lsort -unique $upper]
}
