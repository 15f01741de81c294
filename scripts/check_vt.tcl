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
set counted {}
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
    set vt none
  }
  lappend counted $inst $vt
}

# SLVT share by unit. Registers keep their unit in the first level of their flat name; clock tree
# cells count as the clock tree; every other cell takes the unit of the nearest named cell that it
# drives, found breadth first backwards from the named cells through the input pins' drivers.
set unit_of {}
set queue {}
foreach {inst vt} $counted {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+|g_lane)} $name - unit]} {
    dict set unit_of $name $unit
    lappend queue $inst
  } elseif {[regexp {^clk} $name]} {
    dict set unit_of $name "clock tree"
  } elseif {[regexp {^spare_} $name]} {
    dict set unit_of $name "spare cells"
  }
}
# the drivers of output ports count as the ports' unless a named cell takes them first
set port_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach driver [[$bterm getNet] getITerms] {
    if {[$driver isOutputSignal]} { lappend port_drivers [$driver getInst] }
  }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set unit [dict get $unit_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $unit_of [$source getName]]} continue
      dict set unit_of [$source getName] $unit
      lappend queue $source
    }
  }
}
foreach inst $port_drivers {
  if {![dict exists $unit_of [$inst getName]]} { dict set unit_of [$inst getName] "output port drivers" }
}
set unit_all {}
set unit_slvt {}
foreach {inst vt} $counted {
  set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "(drives no named cell)"}]
  dict incr unit_all $unit
  if {$vt eq "SL"} { dict incr unit_slvt $unit }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "not counted: $skipped fill, decap and tap cells"
puts "instances: $total ([dict get $counts none] without a Vt, the macros)"
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "%s: %d (%.1f%%)" $name [dict get $counts $vt] [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0}]]
}

foreach unit [lsort [dict keys $unit_all]] {
  set slvt [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
  puts [format "unit %s: %d instances, SLVT %d (%.1f%%)" $unit [dict get $unit_all $unit] $slvt [expr {100.0 * $slvt / [dict get $unit_all $unit]}]]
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
