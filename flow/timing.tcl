# clock tree and slack figures of a stage, at both corners

# early and late arrival of the rising edge of a clock at a pin
proc rise_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} { return [list $early $late] }
  return {}
}

# clock pins of the registers and macros of a clock, clock gates left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# {corner {early late skew}} over the sinks, derates included
proc tree_figures {clock} {
  set figures {}
  set sinks [clock_sinks $clock]
  foreach corner {slow fast} {
    set earliest 1e9
    set latest -1e9
    foreach pin $sinks {
      set times [rise_arrival $pin $corner $clock]
      if {![llength $times]} continue
      lassign $times early late
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    dict set figures $corner [list $earliest $latest [expr {$latest - $earliest}]]
  }
  return $figures
}

proc report_tree {stage} {
  global report_dir
  set out [open $report_dir/${stage}_tree.rpt w]
  foreach clock {core fabric} {
    dict for {corner values} [tree_figures $clock] {
      lassign $values early late skew
      set line [format "%s: %-6s %-4s sinks %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $stage $clock $corner [llength [clock_sinks $clock]] $early $late $skew]
      puts $line
      puts $out $line
    }
  }
  # delay of each clock gate at the slow corner
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set input [lindex [rise_arrival [get_pins $name/CLK] slow core] 1]
    set output [lindex [rise_arrival [get_pins $name/GCLK] slow core] 1]
    if {$input eq "" || $output eq ""} continue
    puts $out [format "gate %-48s %-20s CLK %6.1f GCLK %6.1f delay %5.1f ps" $name [get_property $gate ref_name] $input $output [expr {$output - $input}]]
  }
  close $out
}

# worst setup and hold slack at each corner
proc report_slacks {stage} {
  global report_dir
  foreach corner {slow fast} {
    foreach {side file} {max setup min hold} {
      report_checks -path_delay $side -scenes $corner -group_path_count 20 -digits 1 -fields {slew capacitance fanout} > $report_dir/${stage}_${file}_$corner.rpt
    }
  }
  foreach side {max min} name {setup hold} {
    with_output_to_variable worst {report_worst_slack -$side -digits 1}
    with_output_to_variable total {report_tns -$side -digits 1}
    puts "$stage: $name [string trim $worst], [string trim $total]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
}

# core skew and insertion against the clock plan
proc check_tree {stage} {
  set faults {}
  dict for {corner values} [tree_figures core] {
    lassign $values early late skew
    if {$skew > 80.0} { lappend faults "core skew [format %.1f $skew] ps at $corner" }
    if {$corner eq "slow" && $late > 350.0} { lappend faults "core insertion [format %.1f $late] ps at slow" }
  }
  if {[llength $faults]} { flow_fail "$stage: [join $faults {, }]" }
}
