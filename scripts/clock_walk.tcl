# the clock network of a port: through buffers, inverters and clock gates down to
# the clock pins of registers and macros, which are the sinks. A leaf net drives sinks
# and nothing else; a net that drives a buffer, inverter or clock gate is above the leaf level
proc clock_walk {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set found [dict create nets {} leaf_nets {} sinks {} others {} buffers 0 dummies 0 gates 0]
  if {$net eq "NULL"} { return $found }
  set nets [list [get_nets [$net getName]]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      dict lappend found nets $name
      set sink_loads 0
      set tree_loads 0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
          dict lappend found sinks $pin
          incr sink_loads
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        incr tree_loads
        if {[string match ICG* [get_name $master]]} {
          dict incr found gates
        } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          dict incr found buffers
        } else {
          dict lappend found others [get_full_name $pin]
          continue
        }
        set fanout 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net ni {"" NULL}} {
            lappend next $out_net
            incr fanout
          }
        }
        if {!$fanout} { dict incr found dummies }
      }
      if {$sink_loads && !$tree_loads} { dict lappend found leaf_nets $name }
    }
    set nets $next
  }
  return $found
}
