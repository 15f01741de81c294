set corner $::env(VIEW_CORNER)
set model_file $::env(MODEL)
set limit $::env(OPTIMISM_PS)
set pessimism_limit $::env(PESSIMISM_PS)
set tag "liberty $corner"

set missing [lmap file [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIBS) $::env(NETLIST) $::env(SPEF) $model_file $::env(MODEL_SDC)] {
  if {[file readable $file]} continue
  set file
}]
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 1
}

# model: templates and the timing groups of every pin
proc read_model {file} {
  set templates {}
  set arcs {}
  set caps {}
  set stack {}
  set values ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$values ne ""} {
      append values $line
      if {[string match {*);} $line]} {
        dict set table values [string map {\\ ""} $values]
        set values ""
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line - group name]} {
      lappend stack $group
      switch -- $group {
        lu_table_template { set template $name; dict set templates $name {} }
        pin { set pin $name }
        timing { set arc [dict create pin $pin related "" type "" early 0 tables {}] }
        default {
          if {[lindex $stack end-1] eq "timing"} { set table [dict create kind $group template $name values ""] }
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*\)\s*\{$} $line - group]} {
      lappend stack $group
      if {$group eq "timing"} { set arc [dict create pin $pin related "" type "" early 0 tables {}] }
      continue
    }
    if {$line eq "\}"} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        lappend arcs $arc
      } elseif {[lindex $stack end] eq "timing" && [info exists table]} {
        dict set arc tables [dict get $table kind] $table
        unset table
      }
      continue
    }
    set group [lindex $stack end]
    if {$group eq "pin" && [regexp {^capacitance\s*:\s*([-\d.eE]+)\s*;} $line - value]} {
      dict set caps $pin $value
    } elseif {$group eq "lu_table_template" && [regexp {^(variable_\d|index_\d)\s*[:(]\s*"?([^";)]*)"?} $line - key value]} {
      dict set templates $template $key [string map {, " "} $value]
    } elseif {$group eq "timing" && [regexp {^(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;} $line - key value]} {
      # the model's writer puts the early times of an arc into the group with an sdf_cond
      switch -- $key {
        related_pin { dict set arc related $value }
        timing_type { dict set arc type $value }
        sdf_cond { dict set arc early 1 }
      }
    } elseif {[info exists table] && [string match values(* $line]} {
      set values $line
      if {[string match {*);} $line]} {
        dict set table values [string map {\\ ""} $values]
        set values ""
      }
    }
  }
  close $channel
  return [list $templates $arcs $caps]
}

# linear interpolation along one index, extrapolated past its ends
proc interpolate {index values x} {
  set count [llength $index]
  if {$count == 1} { return [lindex $values 0] }
  set at 0
  while {$at < $count - 2 && $x > [lindex $index $at+1]} { incr at }
  set x0 [lindex $index $at]
  set x1 [lindex $index $at+1]
  set y0 [lindex $values $at]
  set y1 [lindex $values $at+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# a table at the given slew and load, by the template's variable names
proc table_value {templates table slew load} {
  set rows [lmap row [regexp -all -inline {"[^"]*"} [dict get $table values]] { string map {\" "" , " "} $row }]
  set name [dict get $table template]
  if {$name eq "scalar"} { return [lindex $rows 0 0] }
  set template [dict get $templates $name]
  set point {}
  foreach variable {variable_1 variable_2} {
    if {![dict exists $template $variable]} break
    lappend point [expr {[string match *capacitance* [dict get $template $variable]] ? $load : $slew}]
  }
  if {[llength $point] == 1} { return [interpolate [dict get $template index_1] [lindex $rows 0] [lindex $point 0]] }
  set column [lmap row $rows { interpolate [dict get $template index_2] $row [lindex $point 1] }]
  interpolate [dict get $template index_1] $column [lindex $point 0]
}

lassign [read_model $model_file] templates arcs caps
if {![llength $arcs]} {
  puts "FAIL: no timing group in $model_file"
  exit 1
}

# flat design at the corner, timed as the model was: func constraints without the port drivers
foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# The port budgets are left out and every port is timed from zero at its own clock, which is
# what the model's arcs stand for.
set sdc_text [read [set channel [open $::env(MODEL_SDC)]]]
close $channel
if {![regexp {set_load\s+([\d.]+)\s+\[all_outputs\]} $sdc_text - load]} {
  puts "FAIL: no output load in $::env(MODEL_SDC)"
  exit 1
}
set kept [lmap line [split $sdc_text \n] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|source\s+constraints/budgets\.sdc)} $line]} continue
  set line
}]
set flat_sdc $::env(WORK_DIR)/compare_$corner.sdc
set channel [open $flat_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
}
set related {}
foreach arc $arcs {
  set pin [dict get $arc pin]
  if {[dict get $arc related] ne "" && ![dict exists $clock_of $pin]} { dict set related $pin [dict get $arc related] }
}
dict for {pin clock_pin} $related {
  set clock [dict get $clock_of $clock_pin]
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc ps {time} { sta::time_sta_ui $time }

# flat arc of a port: setup or hold seen from the port for inputs, clock to output for outputs
proc flat_arc {port clock type edge} {
  set delay [expr {$type in {setup_rising rising_edge_late} ? "max" : "min"}]
  if {$type in {setup_rising hold_rising}} {
    set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {[get_name [$end target_clk]] ne $clock} continue
    set arrival [ps [$end data_arrival_time]]
    switch -- $type {
      setup_rising { if {![$end is_check]} continue; set value [expr {$arrival + [ps [$end margin]] - [ps [$end target_clk_delay]]}] }
      hold_rising { if {![$end is_check]} continue; set value [expr {[ps [$end target_clk_delay]] + [ps [$end margin]] - $arrival}] }
      default { if {![$end is_output_delay]} continue; set value $arrival }
    }
    if {$worst eq "" || ($type eq "rising_edge_early" ? $value < $worst : $value > $worst)} { set worst $value }
  }
  return $worst
}

# The models carry the derates of the constraints in their setup and hold arcs, and leave them
# out of their clock-to-output arcs, which the chip derates itself. The checks are therefore
# compared with the derates in place, and the clock-to-output arcs without them.
set entries {}
set faults 0
set result_inputs {}
set result_outputs {}
set tree {}
foreach arc $arcs {
  set pin [dict get $arc pin]
  set type [dict get $arc type]
  set clock_pin [dict get $arc related]
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    if {$pin eq "core_clk"} { dict set tree $type [table_value $templates [dict get $arc tables cell_rise] 0.0 0.0] }
    continue
  }
  if {$type eq "rising_edge"} {
    set type [expr {[dict get $arc early] ? "rising_edge_early" : "rising_edge_late"}]
    set kinds {cell_rise rise cell_fall fall}
  } elseif {$type in {setup_rising hold_rising}} {
    set kinds {rise_constraint rise fall_constraint fall}
  } else {
    continue
  }
  if {![dict exists $clock_of $clock_pin]} {
    puts "FAIL: $pin $type is related to $clock_pin, which carries no clock"
    incr faults
    continue
  }
  # a timer loads an output with the pin's own capacitance and the external load
  set pin_load [expr {$load + ([dict exists $caps $pin] ? [dict get $caps $pin] : 0.0)}]
  foreach {kind edge} $kinds {
    if {![dict exists $arc tables $kind]} {
      puts "FAIL: $pin $type has no $kind table"
      incr faults
      continue
    }
    lappend entries [list $pin [dict get $clock_of $clock_pin] $clock_pin $type $edge \
      [table_value $templates [dict get $arc tables $kind] 0.0 $pin_load]]
  }
  if {[string match result_in_* $pin] && $clock_pin eq "core_clk"} { dict lappend result_inputs $pin $type }
  if {[string match result_out_* $pin] && $clock_pin eq "core_clk"} { dict lappend result_outputs $pin $type }
}

# optimistic when the chip would see less of a check or an earlier late or later early output
proc optimism {type model flat} {
  expr {$type eq "rising_edge_early" ? $model - $flat : $flat - $model}
}

set rows {}
foreach pass {derated nominal} {
  if {$pass eq "nominal"} { unset_timing_derate }
  with_output_to_variable unused { report_checks -path_delay min_max }
  foreach entry $entries {
    lassign $entry pin clock clock_pin type edge model
    if {($type in {setup_rising hold_rising}) != ($pass eq "derated")} continue
    set flat [flat_arc [get_ports $pin] $clock $type $edge]
    if {$flat eq ""} {
      puts "FAIL: $pin $type $edge: the flat design has no such path"
      incr faults
      continue
    }
    lappend rows [list [optimism $type $model $flat] $pin $type $edge $clock_pin $model $flat]
  }
}
set compared [llength $rows]

# ports that the flat design times and the model leaves out
set modelled [dict keys $related]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_of $name] || $name in $modelled} continue
  foreach edge {rise fall} {
    set found 0
    foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] {
      if {![$end is_unconstrained]} { set found 1 }
    }
    if {$found} {
      puts "FAIL: $name is timed in the flat design, and the model has no arc"
      incr faults
      break
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $modelled} continue
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
    if {![$end is_unconstrained]} {
      puts "FAIL: $name is timed in the flat design, and the model has no arc"
      incr faults
      break
    }
  }
}

# the result bus passes two register stages: checks at the west pins, clock to output at the east
set bus_inputs [llength [get_ports result_in_*]]
set bus_outputs [llength [get_ports result_out_*]]
set checked_inputs [llength [lmap {pin types} $result_inputs { if {"setup_rising" in $types && "hold_rising" in $types} { set pin } else continue }]]
set checked_outputs [llength [lmap {pin types} $result_outputs { if {"rising_edge_late" in $types && "rising_edge_early" in $types} { set pin } else continue }]]
puts "$tag: result bus, $checked_inputs of $bus_inputs inputs with setup and hold at core_clk, $checked_outputs of $bus_outputs outputs with clock to output"
if {$checked_inputs != $bus_inputs || $checked_outputs != $bus_outputs} {
  puts "FAIL: the result bus is not modelled as two register stages"
  incr faults
}

# clock tree of the model beside the flat latency at the core registers
set latencies {}
foreach pin [all_registers -clock core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
if {[dict size $tree] == 2 && [llength $latencies]} {
  puts [format "%s: core_clk tree in the model %.1f to %.1f ps, flat latency at %d core registers %.1f to %.1f ps (not judged)" \
    $tag [dict get $tree min_clock_tree_path] [dict get $tree max_clock_tree_path] [llength $latencies] [lindex $latencies 0] [lindex $latencies end]]
}

# An optimistic arc can hide a miss at the chip and is held to the tight limit. A pessimistic
# one costs the chip margin alone.
set rows [lsort -real -decreasing -index 0 [lmap row $rows {
  lassign $row excess
  linsert $row 0 [expr {$excess > 0 ? $excess / $limit : -$excess / $pessimism_limit}]
}]]
puts "$tag: $compared arcs of [dict size $related] ports, at zero slew and [format %g $load] fF, checks with the derates and clock to output without"
puts "$tag: limit $limit ps where the model is optimistic, $pessimism_limit ps where it is pessimistic"
puts "  [format {%-22s %-18s %-5s %-10s %9s %9s %9s} port arc edge clock model flat optimism]"
foreach row [lrange $rows 0 9] {
  lassign $row share excess pin type edge clock_pin model flat
  puts "  [format {%-22s %-18s %-5s %-10s %9.2f %9.2f %+9.2f} $pin $type $edge $clock_pin $model $flat $excess]"
}
# the result bus arcs of the model, for the integration notes
set bus {}
foreach row $rows {
  lassign $row share excess pin type edge clock_pin model flat
  if {![string match result_* $pin]} continue
  set key [string map {setup_rising setup hold_rising hold rising_edge_late late rising_edge_early early} $type]
  if {![dict exists $bus $key]} { dict set bus $key [list $model $model] }
  lassign [dict get $bus $key] low high
  dict set bus $key [list [expr {min($low, $model)}] [expr {max($high, $model)}]]
}
foreach key {setup hold late early} {
  if {[dict exists $bus $key]} {
    puts [format "%s: result bus %s, model %.1f to %.1f ps" $tag $key {*}[dict get $bus $key]]
  }
}

set worst_optimism 0.0
set worst_pessimism 0.0
foreach row $rows {
  lassign $row share excess pin type edge clock_pin model flat
  set worst_optimism [expr {max($worst_optimism, $excess)}]
  set worst_pessimism [expr {max($worst_pessimism, -$excess)}]
  if {$share > 1.0} {
    puts [format "FAIL: %s %s %s is %s by %.2f ps (model %.2f, flat %.2f)" $pin $type $edge \
      [expr {$excess > 0 ? "optimistic" : "pessimistic"}] [expr {abs($excess)}] $model $flat]
    incr faults
  }
}
puts [format "%s: worst optimism %.2f ps, worst pessimism %.2f ps, %s" $tag $worst_optimism $worst_pessimism \
  [expr {$faults || !$compared ? "FAIL" : "PASS"}]]
exit [expr {$faults > 0 || !$compared}]
