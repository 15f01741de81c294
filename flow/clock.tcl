source flow/corners.tcl
source flow/checks.tcl
source flow/timing.tcl
read_db $flow_dir/place.odb
source flow/padding.tcl
set block [ord::get_db_block]

read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# core and fabric trees, macro clock pins on the register tree. The trunks get their rule
# below, because a rule from the tree builder stops timing repair (ODB-0445).
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trunk_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list [concat $leaf_buffers $trunk_buffers] \
  -max_skew 40 -max_slew 50 -apply_ndr none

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
read_sdc constraints/func.sdc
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
