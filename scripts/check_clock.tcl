set corner $::env(CLOCK_CORNER)
set def $::env(CHECK_DEF)
set skew_limit 80.0
set insertion_limit 350.0

# kit views of the corner, macros last (their views are typical only)
set libs [lmap lib $::env(SLOW_LIB_FILES) { regsub {_SS_} $lib "_${corner}_" }]
set missing [lmap file [concat $libs $::env(MACRO_LIBS) $def] { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  puts "$corner FAIL: cannot read [join $missing {, }]"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $libs { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $def
if {[info exists ::env(MUTATE)]} { source $::env(MUTATE) }
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc $func_sdc
puts "$corner read: $def, [llength $libs] cell libraries of $corner, [llength $::env(MACRO_LIBS)] typical macro libraries, $func_sdc"

source scripts/clock_walk.tcl
set tree [clock_walk core_clk]
set sinks [dict get $tree sinks]
set others [dict get $tree others]
set buffers [dict get $tree buffers]
set dummies [dict get $tree dummies]
set macro_pins [lmap pin $sinks { if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} { set pin } else continue }]
puts "$corner tree: $buffers buffers and inverters ($dummies of them dummy loads), [dict get $tree gates] clock gates, [llength [dict get $tree nets]] nets"
if {[llength $others]} {
  puts "$corner not judged: [llength $others] clock loads that are neither tree cells nor clock pins, such as [lindex $others 0]"
}
if {![llength $sinks]} {
  puts "$corner FAIL: core_clk reaches no clock pin"
  exit 1
}
if {$buffers == $dummies} {
  puts "$corner FAIL: no clock tree, core_clk reaches [llength $sinks] sinks through clock gates alone"
  exit 1
}

# parasitics: extracted if given, else estimated from placement. Reading a SPEF rebuilds the
# timer's pins, so the sinks are found again by name afterwards.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set sink_names [lmap pin $sinks { get_full_name $pin }]
  read_spef $::env(CLOCK_SPEF)
  set sinks [get_pins $sink_names]
  puts "$corner parasitics: $::env(CLOCK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "$corner parasitics: estimated from placement, no SPEF read"
}

# rise arrival at each sink from the port, without the OCV derates of the constraints. A timing
# report builds the timer's graph, which a property query after a SPEF does not do itself.
set_propagated_clock [all_clocks]
unset_timing_derate
with_output_to_variable unused { report_worst_slack -max }
set early {}
set late {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set rise_min [get_property $pin arrival_min_rise]
  set rise_max [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise_min] || ![string is double -strict $rise_max]} {
    puts "$corner FAIL: no clock arrival at $name"
    exit 1
  }
  lappend early [list $rise_min $name]
  lappend late [list $rise_max $name]
}
lassign [lindex [lsort -real -index 0 $early] 0] first first_pin
lassign [lindex [lsort -real -index 0 $late] end] last last_pin
set skew [expr {$last - $first}]

puts "$corner sinks: [llength $sinks] ([expr {[llength $sinks] - [llength $macro_pins]}] register clock pins, [llength $macro_pins] macro clock pins)"
puts [format "%s min latency: %.1f ps, early, at %s" $corner $first $first_pin]
puts [format "%s max latency: %.1f ps, late, at %s" $corner $last $last_pin]
set faults 0
foreach {figure value limit} [list skew $skew $skew_limit insertion $last $insertion_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr faults }
  puts [format "%s %s: %.1f ps, limit %.0f ps, %s" $corner $figure $value $limit $verdict]
}
exit [expr {$faults > 0}]
