source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/grid.odb
source flow/padding.tcl
set block [ord::get_db_block]

read_sdc $func_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
check_constraints
check_sdc_queries [lsort -unique [list $func_sdc constraints/func.sdc constraints/shift.sdc constraints/budgets.sdc constraints/environment.sdc constraints/ports.tcl]]

# The placer packs the result registers against the inner edge of their regions, and the bus
# then overflows the horizontal tracks there. A partial blockage over each stage region keeps
# them spread. It is soft, because the region edges hold tap and end cells.
foreach region [$block getRegions] {
  if {[$region getName] ni {stage1 stage2}} continue
  set box [lindex [$region getBoundaries] 0]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setMaxDensity [expr {[info exists ::env(STAGE_DENSITY)] ? $::env(STAGE_DENSITY) : 25}]
  $blockage setSoft
}

# first placement, then the chains by location
global_placement -timing_driven -routability_driven -density 0.62
source flow/scan_stitch.tcl
check_constraints

# place again with the chains, then buffer scan_en and the rest of the design rules
global_placement -timing_driven -routability_driven -density 0.62 -incremental

# the partial blockages served the placer only, and a DEF with them is refused by the readers
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
# spare gates for metal-only changes: one group at each point of an even grid that is clear of
# the macros and the fenced regions, every input on the group's tie cell
set spare_gates {INVx2 BUFx2 NAND2x1 NOR2x1}
set spare_extras {SDFHx1 ICGx1}
set spare_columns 13
set spare_rows 18
if {[info exists ::env(SPARE_GRID)]} { lassign $::env(SPARE_GRID) spare_columns spare_rows }
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set core [$block getCoreArea]
set site [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[lindex [[lindex [$block getRows] 0] getSite] 0] getHeight]
set groups 0
set spares 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(([$core dx] * ($column + 0.5)) / $spare_columns / $site) * $site}]
    set y [expr {[$core yMin] + round(([$core dy] * ($row + 0.5)) / $spare_rows / $row_height) * $row_height}]
    set clear 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 5000 && $x <= $x1 && $y >= $y0 - $row_height && $y <= $y1} { set clear 0 }
    }
    if {!$clear} continue
    set group [format spare_%03d $groups]
    set low [odb::dbNet_create $block ${group}_low]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${group}_tie]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set kinds $spare_gates
    if {$groups % 4 == 0} { lappend kinds [lindex $spare_extras 0] }
    if {$groups % 4 == 2} { lappend kinds [lindex $spare_extras 1] }
    foreach kind $kinds {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${kind}_ASAP7_75t_R] ${group}_[string tolower $kind]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        $iterm connect $low
      }
      lappend cells $inst
      incr spares
    }
    set left $x
    foreach inst $cells {
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth] + 2 * $site}]
    }
    incr groups
  }
}
global_connect
set spare_insts [get_cells spare_*]
set_dont_touch $spare_insts
set_dont_touch [get_nets spare_*]
puts "place: $groups spare groups, $spares spare cells and $groups tie cells"
if {$spares == 0} { flow_fail "no spare cells were placed" }

# a buffer at every port that meets logic, so each such port sees one known load. Ports whose
# only other pin is a flop (the result-bus stages and the stream output register) keep their
# direct connection, because a buffer there adds a cell and a wire beside the flop and nothing
# else: such buffers crowded the horizontal tracks at the edge of the stage 1 region.
set direct {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[string match SDFH* [$master getName]]} { lappend direct [$net getName] }
}
puts "place: [llength $direct] ports drive or are driven by one flop and keep no buffer"
set_dont_touch [get_nets $direct]
buffer_ports -inputs -outputs
if {[info exists ::env(REGION_PORT_CELLS)]} {
  set stage2 [$block findRegion stage2]
  set joined 0
  foreach bterm [$block getBTerms] {
    if {![string match result_out_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getRegion] eq "NULL"} {
        $stage2 addInst $inst
        incr joined
      }
    }
  }
  puts "place: $joined result_out port buffers join region stage2"
}
unset_dont_touch [get_nets $direct]
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
check_supply_pins
check_constraints

# Vt mix of the placed instances
set counts {}
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr placed
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master - vt]} { dict incr counts $vt }
}
puts "place: $placed placed instances, Vt mix $counts"
set slvt_share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / $placed}]
puts "place: SLVT share [format %.1f $slvt_share]%"
if {$slvt_share > 35.0} { flow_fail "SLVT share above 35%" }

set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "place: scan_en port drives $scan_en_loads pins"
if {$scan_en_loads > 64} { flow_fail "scan_en has no buffer tree" }

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
