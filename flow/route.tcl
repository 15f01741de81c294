source flow/corners.tcl
source flow/checks.tcl
source flow/timing.tcl
read_db $flow_dir/cts.odb
source flow/padding.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# global route; an overflow stops the stage here
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks global_route

# repair on the global routes, scan_en free as in the tree stage
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -max_passes 10
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose
estimate_parasitics -global_routing
report_slacks global_route_repair

# the kit's LEF has no antenna rules, so this finds nothing unless the rules change
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3000 -verbose 1

# fill every row after routing, then join the fillers' supply pins
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

# database and DEF first: extraction drops the router's patches
write_db $flow_dir/route.odb
write_def $flow_dir/route.def

drt::check_drc -output_file $report_dir/route_check_drc.rpt
puts "route: [llength [$block getInsts]] instances with fill"
set antennas [check_antennas -report_file $report_dir/route_antenna_final.rpt]
puts "route: antenna violations $antennas"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef $flow_dir/route.spef
report_tree route
report_slacks route
