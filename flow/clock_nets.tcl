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

# cells of those nets with a clock wire on M2 to M4 beside them, off every cell of the net, and
# the side of the cell that the wire is on (-1 west, 1 east)
proc clock_wires_off_cells {nets} {
  set block [ord::get_db_block]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [odb::dbWirePathShape_shape_get $step]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4}} continue
        set nearest ""
        set distance 1e9
        foreach inst $cells {
          set box [$inst getBBox]
          set dx [expr {max(0, max([$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax]))}]
          set dy [expr {max(0, max([$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax]))}]
          set over [expr {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]}]
          if {$over} {
            set nearest ""
            break
          }
          if {$dx + $dy < $distance} {
            set distance [expr {$dx + $dy}]
            set nearest $inst
          }
        }
        if {$nearest eq "" || [[$nearest getMaster] isBlock]} continue
        set box [$nearest getBBox]
        dict set found $nearest [expr {[$shape xMax] <= [$box xMin] ? -1 : 1}]
      }
    }
  }
  return $found
}
