source flow/corners.tcl
source flow/checks.tcl
source flow/timing.tcl
read_db $::env(ECO1_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

source flow/clock_nets.tcl
source tools/layout_hooks.tcl
set upper_clocks [upper_clock_nets]
keep_clock_layers $upper_clocks

# parasitics of the released layout
read_spef $::env(ECO1_START_SPEF)

# registers by name
set clear_flop {}
set error_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_status\.clear\$} $name]} { lappend clear_flop $inst }
  if {[regexp {^u_status\.errors\\?\[([0-9]+)\\?\]\$} $name - bit]} { dict set error_flops $bit $inst }
}
if {[llength $clear_flop] != 1 || [dict size $error_flops] != 6} {
  error "eco1: expected one clear flop and six ERRORS flops, found [llength $clear_flop] and [dict size $error_flops]"
}
set clear_inverted [[$clear_flop findITerm QN] getNet]
puts "eco1: clear flop [$clear_flop getName], inverted output [$clear_inverted getName]"

# worst slack through a pin
proc slack_through {pin side corner} {
  with_output_to_variable text {report_checks -path_delay $side -through $pin -scene $corner -digits 1}
  if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text - slack]} { return $slack }
  return "none"
}

proc report_changed_paths {stage pins} {
  foreach pin $pins {
    set setup [slack_through $pin max slow]
    set hold_slow [slack_through $pin min slow]
    set hold_fast [slack_through $pin min fast]
    puts [format "eco1 paths %-6s %-34s setup SS %7s  hold SS %7s  hold FF %7s" $stage [get_full_name $pin] $setup $hold_slow $hold_fast]
  }
}

# the clear flop's output and each ERRORS flop's data input
set path_pins [concat [get_pins -of_objects [get_cells u_status.clear*] -filter "name==QN"] \
  [get_pins -of_objects [get_cells u_status.errors*] -filter "name==D"]]
report_slacks eco1_start
report_changed_paths before $path_pins

# spare groups with both a NAND2 and an inverter still unused, by place
proc spare_free {inst} {
  expr {[[$inst findITerm Y] getNet] eq "NULL"}
}

set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_nand2x1$} [$inst getName] - group]} continue
  set inverter [$block findInst spare_${group}_invx2]
  if {$inverter eq "NULL" || ![spare_free $inst] || ![spare_free $inverter]} continue
  dict set groups $group [list $inst $inverter]
}
puts "eco1: [dict size $groups] spare groups with a free NAND2 and inverter"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

global_route -start_incremental
set touched [list $clear_inverted]
set used 0

# The clear flop's QN is a weak driver, and the ERRORS flops lie up to 75 um from it, so the
# inverted clear reaches them through a spare buffer on each side of the flop, the nearest free.
lassign [$clear_flop getLocation] - clear_y
set clear_branch {}
foreach side {north south} {
  set bits [dict keys [dict filter $error_flops script {bit flop} {
    lassign [$flop getLocation] - y
    expr {($y >= $clear_y) == ($side eq "north")}
  }]]
  if {![llength $bits]} continue
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_bufx2$} [$inst getName] - group] || ![spare_free $inst]} continue
    if {[lsearch -exact [dict values $clear_branch] $inst] >= 0} continue
    set far [distance $clear_flop $inst]
    if {$best eq {} || $far < [lindex $best 1]} { set best [list $inst $far $group] }
  }
  lassign $best buffer far group
  set tie [$block findNet spare_${group}_low]
  set branch [odb::dbNet_create $block eco1_clear_n_$side]
  foreach object [list $buffer $tie] { $object setDoNotTouch 0 }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $clear_inverted
  [$buffer findITerm Y] connect $branch
  foreach object [list $buffer $tie] { $object setDoNotTouch 1 }
  foreach bit $bits { dict set clear_branch $bit $branch }
  dict set clear_branch buffer_$side $buffer
  lappend touched $tie $branch
  incr used
  puts [format "eco1: inverted clear to errors %s through %s, %.1f um from the clear flop" $bits [$buffer getName] [expr {$far / 1000.0}]]
}

# next state of each ERRORS flop: NOT(NAND2(old next state, NOT clear)), from the nearest free group
dict for {bit flop} $error_flops {
  set best {}
  dict for {group cells} $groups {
    set far [distance $flop [lindex $cells 0]]
    if {$best eq {} || $far < [lindex $best 1]} { set best [list $group $far] }
  }
  lassign $best group far
  lassign [dict get $groups $group] nand inverter
  dict unset groups $group

  set data [$flop findITerm D]
  set old_next [$data getNet]
  set tie [$block findNet spare_${group}_low]
  set nand_out [odb::dbNet_create $block eco1_errors_${bit}_hold_n]
  set new_next [odb::dbNet_create $block eco1_errors_${bit}_next]

  foreach object [list $nand $inverter $tie] { $object setDoNotTouch 0 }
  foreach pin {A B} { [$nand findITerm $pin] disconnect }
  [$nand findITerm A] connect $old_next
  [$nand findITerm B] connect [dict get $clear_branch $bit]
  [$nand findITerm Y] connect $nand_out
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $nand_out
  [$inverter findITerm Y] connect $new_next
  $data disconnect
  $data connect $new_next
  foreach object [list $nand $inverter $tie] { $object setDoNotTouch 1 }

  lappend touched $old_next $tie $nand_out $new_next
  incr used 2
  puts [format "eco1: errors\[%s\] from group %s (%s, %s), %.1f um from the flop" $bit $group [$nand getName] [$inverter getName] [expr {$far / 1000.0}]]
}

# every changed net has one driver and a load, and a group's tie keeps at least one input
foreach net [lsort -unique $touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    if {[string match spare_*_low [$net getName]] && $drivers == 1} {
      # a tie left with no input to hold keeps its net, which the router then drops
      puts "eco1: [$net getName] ties no input now"
      continue
    }
    error "eco1: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# wires of the changed nets go, and the router builds them again on M2 to M4 alone, so that
# the change needs new masks for M1 to M4 and V1 to V3 only
keep_layers [lmap net [lsort -unique $touched] { $net getName }] M2-M4
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: $used spare cells used, [llength [lsort -unique $touched]] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
detailed_route -output_drc $report_dir/eco1_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M2 {*}[first_nets_option $upper_clocks]
check_placement -verbose
check_supply_pins

# the sign-off inputs, before any extraction
write_db $flow_dir/eco1.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $flow_dir/eco1.spef
read_spef $flow_dir/eco1.spef
report_tree eco1
report_slacks eco1
report_changed_paths after $path_pins
