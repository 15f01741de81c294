source flow/corners.tcl
source flow/checks.tcl
source flow/timing.tcl
read_db $flow_dir/place.odb
source flow/padding.tcl
set block [ord::get_db_block]

read_sdc $func_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# core and fabric trees, macro clock pins on the register tree. The trunks get their rule
# below, because a rule from the tree builder stops timing repair (ODB-0445).
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trunk_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list [concat $leaf_buffers $trunk_buffers] \
  -max_skew 40 -max_slew 50 -apply_ndr none

# A clock gate and the root buffer of its tree can stand in one routing cell, and the global
# router then gives their link no guide on M5 to M7. Such a buffer moves 2 um from its gate,
# towards its own loads, before the trunks get their rule. With CLOCK_MOVE_BUFFERS set, a tree
# buffer that drives one other buffer alone is taken as such a gate too, since release 1.3's
# tree placed two such pairs side by side.
source flow/clock_nets.tcl
set apart 2000
set moved 0
set move_buffers [expr {[info exists ::env(CLOCK_MOVE_BUFFERS)] && $::env(CLOCK_MOVE_BUFFERS)}]
# The 2 um run from the gate's origin, which left a wide gate (ICGx8DC, 2.6 um) abutting its
# buffer once repair had sized it up. With CLOCK_GATE_CLEARANCE set they run from its far side.
set clearance_from_edge [info exists ::env(CLOCK_GATE_CLEARANCE)]
foreach name [upper_clock_nets] {
  set net [$block findNet $name]
  set gate ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } else { lappend loads [$iterm getInst] }
  }
  if {$gate eq "" || [llength $loads] != 1} continue
  set buffer [lindex $loads 0]
  set driver [[$gate getMaster] getName]
  if {![string match ICG* $driver] && !($move_buffers && [string match BUF* $driver] && [$buffer findITerm Y] ne "NULL")} continue
  lassign [$gate getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set reach $apart
  if {$clearance_from_edge} { set reach [expr {$apart + max([[$gate getMaster] getWidth], [[$buffer getMaster] getWidth])}] }
  if {hypot($buffer_x - $gate_x, $buffer_y - $gate_y) >= $reach} continue
  set sinks {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [$iterm getInst] }
  }
  set dx [expr {[tcl::mathop::+ 0 {*}[lmap sink $sinks { lindex [$sink getLocation] 0 }]] / double([llength $sinks]) - $gate_x}]
  set dy [expr {[tcl::mathop::+ 0 {*}[lmap sink $sinks { lindex [$sink getLocation] 1 }]] / double([llength $sinks]) - $gate_y}]
  set distance [expr {hypot($dx, $dy)}]
  if {$distance < 1.0} { lassign {0.0 1.0 1.0} dx dy distance }
  $buffer setLocation [expr {round($gate_x + $reach * $dx / $distance)}] [expr {round($gate_y + $reach * $dy / $distance)}]
  incr moved
}
puts "clock: $moved root buffers moved from their clock gates"

# A pin beside an M5 supply strap has no free M5 track above it, and the router then reaches
# M5 off the cell. The cells on the nets above the leaf level move by whole sites until those
# pins stand 0.1 um clear of every strap.
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
set straps [lsort -unique $straps]
set clearance 100
proc strap_near {inst offset} {
  global straps clearance upper_pins
  foreach iterm [$inst getITerms] {
    if {![dict exists $upper_pins [$iterm getNet]]} continue
    set box [$iterm getBBox]
    foreach strap $straps {
      lassign $strap x0 x1
      if {[$box xMin] + $offset < $x1 + $clearance && $x0 - $clearance < [$box xMax] + $offset} { return 1 }
    }
  }
  return 0
}
set upper_pins {}
set clock_cells {}
foreach name [upper_clock_nets] {
  set net [$block findNet $name]
  dict set upper_pins $net 1
  foreach iterm [$net getITerms] { dict set clock_cells [$iterm getInst] 1 }
}
set site [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set shifted 0
foreach inst [dict keys $clock_cells] {
  if {[[$inst getMaster] isBlock] || ![strap_near $inst 0]} continue
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    if {[strap_near $inst [expr {$step * $site}]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step * $site}] $y
    incr shifted
    break
  }
}
detailed_placement
set near [llength [lmap inst [dict keys $clock_cells] { if {[strap_near $inst 0]} { set inst } else continue }]]
puts "clock: $shifted clock cells moved clear of the M5 straps, $near of [dict size $clock_cells] still beside one"

# trunks: double spacing on M5 to M7. A double width is written as taper by the router, which
# then drops the spacing too, because the cuts under a wide wire must be as wide as the metal.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|ICG)} [$master getName]]} { set leaf 1; break }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock: $trunks trunk nets on the double rule"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree clock_cts

# scan_en is left free for repair, so the shift paths through SI get hold buffers too
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 10 -max_passes 20
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_tree clock
report_slacks clock
check_tree clock
check_supply_pins

write_db $flow_dir/cts.odb
