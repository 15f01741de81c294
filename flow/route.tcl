source flow/corners.tcl
source flow/checks.tcl
source flow/timing.tcl
read_db $flow_dir/cts.odb
source flow/padding.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# clock nets above the leaf level keep to M5 to M7 and are routed first, so that their pin
# access takes the via stacks over the pins before signal wires fill M4 and M5 there
source flow/clock_nets.tcl
source tools/layout_hooks.tcl
set upper_clocks [upper_clock_nets]
keep_clock_layers $upper_clocks
puts "route: [llength $upper_clocks] clock nets above the leaf level on M5 to M7"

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

# a link between two clock cells in one routing cell gets no guide on M5 to M7
set unguided {}
foreach name $upper_clocks {
  set layers [lsort -unique [lmap guide [[$block findNet $name] getGuides] { [$guide getLayer] getName }]]
  if {![llength [lmap layer $layers { if {$layer in {M5 M6 M7}} { set layer } else continue }]]} { lappend unguided $name }
}
puts "route: clock nets above the leaf level without a guide on M5 to M7: [llength $unguided] $unguided"

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3000 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M2 {*}[first_nets_option $upper_clocks]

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
