source flow/setup.tcl
source flow/checks.tcl
read_db $flow_dir/grid.odb
source flow/padding.tcl
set block [ord::get_db_block]

read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
check_constraints
check_sdc_queries {constraints/func.sdc constraints/shift.sdc constraints/budgets.sdc constraints/environment.sdc constraints/ports.tcl}

# The placer packs the result registers against the inner edge of their regions, and the bus
# then overflows the horizontal tracks there. A partial blockage over each stage region keeps
# them spread. It is soft, because the region edges hold tap and end cells.
foreach region [$block getRegions] {
  if {[$region getName] ni {stage1 stage2}} continue
  set box [lindex [$region getBoundaries] 0]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setMaxDensity 25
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
