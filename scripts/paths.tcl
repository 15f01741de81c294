set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
set side $::env(PATH_SIDE)
set count 20
set def $::env(CHECK_DEF)
set spef $::env(CLOCK_SPEF)

set libs [lmap lib $::env(SLOW_LIB_FILES) { regsub {_SS_} $lib "_${corner}_" }]
set missing [lmap file [concat $libs $::env(MACRO_LIBS) $def $spef] { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $libs { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $def
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" && [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/$mode.sdc"}]
if {$mode eq "shift" && [info exists ::env(REPORT_SHIFT_SDC)]} { set sdc $::env(REPORT_SHIFT_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $spef
puts "read: $def, $spef, [llength $libs] cell libraries of $corner, $sdc, $side paths"

# the classes that the layout manual names, by start and end point
proc path_class {from to} {
  if {[regexp {u_macro} $from]} { return "macro read" }
  if {[regexp {u_macro} $to]} { return "macro write" }
  if {[regexp {^(result|stream|load|pass|ahb|scan)_} $from] || [regexp {^(core|fabric)_rst_n} $from]} { return "input port" }
  if {[regexp {^(result|stream|load|pass|ahb|scan)_} $to]} { return "output port" }
  if {[regexp {u_result|stage[12]} "$from $to"]} { return "result bus" }
  if {[regexp {u_lane} $to]} { return "lane (box and square)" }
  if {[regexp {u_walker|u_stack} "$from $to"]} { return "walker loop" }
  if {[regexp {u_pack} "$from $to"]} { return "pack" }
  if {[regexp {u_sync|u_status|u_regs|reset} "$from $to"]} { return "crossing and registers" }
  return "other"
}

set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "FAIL: no $side path found"
  exit 1
}
set report [open $::env(PATH_REPORT) w]
puts $report "# $count worst $side paths, $mode at $corner, by scripts/paths.tcl on $def with $spef"
puts $report "# slack_ps class startpoint endpoint"
set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set class [path_class $from $to]
  puts $report [format "%8.1f  %-24s %s -> %s" $slack $class $from $to]
  if {![dict exists $classes $class]} { dict set classes $class [list $slack 0] }
  dict set classes $class [list [lindex [dict get $classes $class] 0] [expr {[lindex [dict get $classes $class] 1] + 1}]]
}
dict for {class figures} $classes {
  puts [format "%s %s %s, %s: %d of %d paths, worst %.1f ps" $mode $corner $side $class [lindex $figures 1] [llength $paths] [lindex $figures 0]]
}

# the worst path of each group that the layout manual names, whether or not it is among the 20
set groups [list \
  "macro read" [list -from [get_cells -quiet *u_macro]] \
  "record read" [list -from [get_cells -quiet *u_record.u_macro]] \
  "payload read" [list -from [get_cells -quiet *u_payload.u_macro]] \
  "macro write" [list -to [get_cells -quiet *u_macro]] \
  "lanes" [list -to [get_cells -quiet g_lane*]] \
  "walker and stack" [list -to [get_cells -quiet u_walker*]] \
  "pack" [list -to [get_cells -quiet u_pack*]] \
  "result bus registers" [list -to [get_cells -quiet u_result*]] \
  "input ports" [list -from [all_inputs -no_clocks]] \
  "output ports" [list -to [all_outputs]] \
  "clock gate enables" [list -to [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]] \
]
puts $report "# worst path of each group"
foreach {group filter} $groups {
  if {![llength [lindex $filter 1]]} {
    puts "FAIL: group $group matches nothing"
    exit 1
  }
  set found [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    puts [format "%s %s %s group %s: no timed path" $mode $corner $side $group]
    continue
  }
  set path [lindex $found 0]
  set line [format "%s %s %s group %s: worst %.1f ps, %s -> %s" $mode $corner $side $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
}
close $report
puts "report: $::env(PATH_REPORT)"
