source flow/corners.tcl
source flow/checks.tcl
source flow/timing.tcl
# func repairs setup and hold, then shift repairs hold in a session of its own, because the
# crossings that func leaves without a hold check are timed in shift from one tester clock.
# The last session mends the pin access of the clock nets above the leaf level.
set eco_mode $::env(ECO_MODE)
set eco_input [dict get {func route shift eco_func pins eco_shift} $eco_mode]
set eco_output [dict get {func eco_func shift eco_shift pins eco} $eco_mode]
set eco_constraints [dict get {func func shift shift pins func} $eco_mode]
read_db $flow_dir/$eco_input.odb
source flow/padding.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [expr {$eco_constraints eq "func" ? $func_sdc : "constraints/$eco_constraints.sdc"}]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

source flow/clock_nets.tcl
source tools/layout_hooks.tcl
set upper_clocks [upper_clock_nets]
keep_clock_layers $upper_clocks

# parasitics that the route stage extracted after saving the routed database
read_spef $flow_dir/$eco_input.spef
report_slacks ${eco_output}_start

proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  lindex [regexp -inline -- {-?[0-9.]+} $text] 0
}

# pins and places of every net, to find the nets that a repair touches
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set shapes [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
    }]]
  }
  return $shapes
}

set setup_margin 0.0
set hold_margin 3.0
set start_setup [worst max]
set start_hold [worst min]
puts "eco $eco_mode: start setup $start_setup ps, hold $start_hold ps"
if {$eco_mode eq "shift"} { set start_setup $setup_margin }

# The router can land a clock pin's via stack on the M3 track just beside the cell, off its
# footprint. Such a cell moves two sites towards that wire, so the same tracks fall over the
# cell, and the nets of the cells that moved are routed again.
set site [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
if {$eco_mode eq "pins"} {
  set start_setup $setup_margin
  set start_hold $hold_margin
}
set rounds [expr {$eco_mode eq "pins" ? 3 : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  set moves {}
  set apart {}
  if {$eco_mode eq "pins"} {
    set moves [clock_wires_off_cells $upper_clocks]
    puts "eco pins, round $round: [dict size $moves] clock cells with wire off their footprint: [lmap inst [dict keys $moves] { $inst getName }]"
    # Two cells of one net above the leaf level that abut in a row get joined by the router on
    # M2 to M4, beside their pins. With ECO_SEPARATE_JOINS the load moves 2 um clear of its
    # driver, as the clock stage moves a gate's single buffer, unless a fixed cell or the row's
    # end stands there.
    if {[info exists ::env(ECO_SEPARATE_JOINS)]} {
      set fixed {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
      }
      set row_ends {}
      foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
      }
      foreach name $upper_clocks {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        set driver_box [$driver getBBox]
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {$load eq $driver || [dict exists $apart $load]} continue
          set box [$load getBBox]
          set y [$box yMin]
          if {$y != [$driver_box yMin]} continue
          set right [expr {[$box xMin] >= [$driver_box xMin]}]
          set gap [expr {$right ? [$box xMin] - [$driver_box xMax] : [$driver_box xMin] - [$box xMax]}]
          if {$gap > 2 * $site} continue
          set shift [expr {($right ? 1 : -1) * ((2000 - $gap + $site - 1) / $site) * $site}]
          set x0 [expr {[$box xMin] + $shift}]
          set x1 [expr {[$box xMax] + $shift}]
          set clear 0
          foreach span [expr {[dict exists $row_ends $y] ? [dict get $row_ends $y] : {}}] {
            lassign $span low high
            if {$x0 >= $low && $x1 <= $high} { set clear 1 }
          }
          foreach span [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] {
            lassign $span low high
            if {$x0 < $high && $low < $x1} { set clear 0 }
          }
          if {!$clear} {
            puts "eco pins, round $round: [$load getName] abuts [$driver getName] on $name, and no clear place lies 2 um away"
            continue
          }
          dict unset moves $load
          dict set apart $load $shift
          puts "eco pins, round $round: [$load getName] moves [expr {$shift / 1000.0}] um clear of [$driver getName] on $name"
        }
      }
    }
    if {![dict size $moves] && ![dict size $apart]} break
  } elseif {$start_setup >= $setup_margin && $start_hold >= $hold_margin} {
    puts "eco: nothing to repair"
    break
  }
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental
  if {$eco_mode eq "func"} { unset_case_analysis [get_ports scan_en] }
  if {$start_setup < $setup_margin} { repair_timing -setup -setup_margin 5 -max_passes 5 }
  if {$eco_mode ne "pins"} { repair_timing -hold -hold_margin 5 }
  if {$eco_mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }

  # Two abutting clock cells can each move towards the other and meet. ECO_SEPARATE_MOVES keeps
  # the first of such a pair in place for this round, so the legalizer is never left two firm
  # cells on one spot, and the next round finds the other again if its wire is still off.
  if {[info exists ::env(ECO_SEPARATE_MOVES)]} {
    set targets {}
    dict for {inst side} $moves {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] + 2 * $side * $site}]
      set x1 [expr {[$box xMax] + 2 * $side * $site}]
      set meets 0
      foreach target $targets {
        lassign $target other_x0 other_x1 other_y
        if {$other_y == [$box yMin] && $x0 < $other_x1 && $other_x0 < $x1} { set meets 1 }
      }
      if {$meets} {
        dict unset moves $inst
        puts "eco pins, round $round: [$inst getName] would meet another moved cell and stays"
        continue
      }
      lappend targets [list $x0 $x1 [$box yMin]]
    }
  }

  # a moved cell stays firm while its neighbours are legalized around it
  dict for {inst side} $moves {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $side * $site}] $y
    $inst setPlacementStatus FIRM
  }
  dict for {inst shift} $apart {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  dict for {inst side} $moves { $inst setPlacementStatus PLACED }
  dict for {inst shift} $apart { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # wires of every net whose pins changed or moved go; the router rebuilds them
  set after [net_shapes]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  puts "eco $eco_mode: $touched nets rerouted"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 1800 -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M2 {*}[first_nets_option $upper_clocks]

  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
check_supply_pins

# the sign-off inputs, before any extraction
write_db $flow_dir/$eco_output.odb
if {$eco_mode eq "pins"} {
  write_def $flow_dir/final.def
  write_verilog $flow_dir/final.v
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $flow_dir/$eco_output.spef
report_tree $eco_output
report_slacks $eco_output
