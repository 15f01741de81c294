set def $::env(IDLE_DEF)
set spef $::env(IDLE_SPEF)
set vcd $::env(IDLE_VCD)
set scope $::env(IDLE_SCOPE)
set libs $::env(IDLE_LIBS)
set limits $::env(IDLE_LIMITS)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# inputs
set missing [lmap file [concat $libs $::env(MACRO_LIBS) $def $spef $vcd $func_sdc $limits] { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 1
}

# TT cell views first, since the first library sets the time unit and the constraints are in ps
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $libs { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $def
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "read: $def, $spef, [llength $libs] TT cell libraries, [llength $::env(MACRO_LIBS)] typical macro libraries, $func_sdc"

# activity of the idle run
read_vcd -scope $scope $vcd
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^unannotated +([0-9]+)$} $annotation - unannotated]} {
  puts "FAIL: no pin count in the annotation report"
  exit 1
}
set annotated 0
regexp -line {^vcd +([0-9]+)$} $annotation - annotated
set pins [expr {$annotated + $unannotated}]
set share [expr {100.0 * $annotated / $pins}]
puts [format "annotated: %d of %d pins (%.1f%%) from %s, scope %s" $annotated $pins $share $vcd $scope]
if {$share < 95.0} {
  puts [format "FAIL: the activity annotates %.1f%% of the pins, fewer than 95%%; is %s the scope of the design?" $share $scope]
  exit 1
}

# Liberty power at TT
report_power -digits 4
package require json
with_output_to_variable text { report_power -format json -digits 6 }
set power [json::json2dict $text]
foreach group {Total Sequential Combinational Clock Macro} {
  if {![dict exists $power $group total]} {
    puts "FAIL: no $group power in the report"
    exit 1
  }
  set group_mw($group) [expr {1e3 * [dict get $power $group total]}]
}
if {$group_mw(Total) <= 0.0} {
  puts "FAIL: the design takes no power"
  exit 1
}
puts [format "TT Liberty power: %.1f mW" $group_mw(Total)]
foreach group {Sequential Combinational Clock Macro} {
  puts [format "  %-14s %5.1f mW" [string tolower $group] $group_mw($group)]
}

# macro allowance of the sign-off limits, which sign-off adds to each macro instance
set handle [open $limits]
set limits_text [read $handle]
close $handle
if {![regexp -line {^macro_mw = \{(.*)\}$} $limits_text - table]} {
  puts "FAIL: no macro_mw in $limits"
  exit 1
}
set allowance [string map {= " " , " "} $table]
set instances {}
foreach cell [get_cells -filter "is_memory == 1"] {
  dict incr instances [get_property $cell ref_name]
}
set allowance_mw 0.0
set terms {}
dict for {master count} $instances {
  if {![dict exists $allowance $master]} {
    puts "FAIL: $master has no allowance in $limits"
    exit 1
  }
  set allowance_mw [expr {$allowance_mw + $count * [dict get $allowance $master]}]
  lappend terms [format "%d %s at %.1f" $count $master [dict get $allowance $master]]
}
puts [format "macro allowance: %.1f mW, added to each macro instance as sign-off does (%s mW)" $allowance_mw [join $terms {, }]]
puts [format "TT power with the allowance: %.1f mW" [expr {$group_mw(Total) + $allowance_mw}]]
