read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

set def $::env(CHECK_DEF)
if {![file readable $def]} {
  puts "FAIL: cannot read $def"
  exit 1
}
read_def $def
set block [ord::get_db_block]
if {[info exists ::env(MUTATE)]} { source $::env(MUTATE) }
puts "read: $def"
puts "not read: Liberty, the Vt is taken from the cell name"

# fill, decap and taps are left out, by their LEF class
set counts {R 0 L 0 SL 0 none 0}
set skipped 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  if {![$inst isPlaced]} { incr unplaced }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] - vt]} {
    dict incr counts $vt
  } else {
    dict incr counts none
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "not counted: $skipped fill, decap and tap cells"
puts "instances: $total ([dict get $counts none] without a Vt, the macros)"
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "%s: %d (%.1f%%)" $name [dict get $counts $vt] [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0}]]
}

set faults 0
if {$unplaced} {
  puts "FAIL: $unplaced instances are not placed"
  incr faults
}
if {$total == 0} {
  puts "FAIL: no instance to count"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share <= 35.0} {
  puts [format "PASS: SLVT share %.1f%% is at most 35%%" $share]
} else {
  puts [format "FAIL: SLVT share %.1f%% is above 35%%" $share]
  incr faults
}
exit [expr {$faults > 0}]
