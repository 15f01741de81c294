source flow/setup.tcl
source flow/checks.tcl

read_verilog $flow_dir/synth.v
link_design $::env(TOP)
read_sdc $func_sdc
check_sdc_queries [lsort -unique [list $func_sdc constraints/func.sdc constraints/shift.sdc constraints/budgets.sdc constraints/environment.sdc constraints/ports.tcl]]
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set halo_x 1.08
set halo_y 1.08
set channel 15.0
if {[info exists ::env(FLOORPLAN_CHANNEL)]} { set channel $::env(FLOORPLAN_CHANNEL) }
set stream_strip 14.04
set target_utilization 0.46

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[12]_ASAP7_75t_)} [$master getName] {SDFH\1} twin_name]} {
    set master [$db findMaster $twin_name]
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros by role, found by master and name
proc macros_of {master pattern} {
  set block [ord::get_db_block]
  set names [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} { $inst getName } else continue
  }]
  lmap name [lsort -dictionary $names] { $block findInst $name }
}
set store_master fakeram_256x128
if {[info exists ::env(FLOORPLAN_STORE_MACRO)]} { set store_master $::env(FLOORPLAN_STORE_MACRO) }
set record_macros  [macros_of $store_master *record*]
set payload_macros [macros_of $store_master *payload*]
set queue_macro    [macros_of fakeram7_64x256 *]
set stack_macro    [macros_of fakeram7_64x28 *]
if {[llength $record_macros] != 4 || [llength $payload_macros] != 4 || [llength $queue_macro] != 1 || [llength $stack_macro] != 1} {
  flow_fail "expected 4 record, 4 payload, 1 queue and 1 stack macro"
}

set ram_width 16.72
if {[info exists ::env(FLOORPLAN_STORE_MACRO)]} { set ram_width [microns [[$db findMaster $store_master] getWidth]] }
set ram_height 84.0
set pair_width [expr {[snap [expr {$ram_width + $channel}] $site_width] + $ram_width}]

# macro on the row grid, its M4 pins on M4 tracks
proc place_on_track {inst x y orient direction} {
  global row_height
  for {set step 0} {$step < 16} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $direction * $step * $row_height}]] -orientation $orient -exact
    if {[off_track $inst] == 0} return
    if {$direction == 0} break
  }
  flow_fail "no row puts the pins of [$inst getName] on track"
}

# lay out the core for a given cell area (taps included) and return the taps' area
proc lay_out_core {core_area {core_width 0}} {
  global block site_width row_height halo_x halo_y tap_master tap_distance die core
  global record_macros payload_macros queue_macro stack_macro ram_width ram_height channel stream_strip pair_width east_pair west_pair

  # die 2 by 3, core one micron inside; a speed grade keeps the released die (FLOORPLAN_DIE_WIDTH)
  set margin 1.0
  set k [expr {(10.0 * $margin + sqrt(100.0 * $margin * $margin - 24.0 * (4.0 * $margin * $margin - $core_area))) / 12.0}]
  set die_width [expr {2.0 * [snap $k 0.002]}]
  if {[info exists ::env(FLOORPLAN_DIE_WIDTH)]} { set die_width $::env(FLOORPLAN_DIE_WIDTH) }
  set die_height [expr {1.5 * $die_width}]
  if {$core_width == 0} { set core_width [expr {$die_width - 2.0 * $margin}] }
  set core_x0 [snap [expr {($die_width - $core_width) / 2.0}] $site_width]
  set core_x1 [expr {$core_x0 + [snap $core_width $site_width]}]
  set die [list 0 0 $die_width $die_height]
  set west_pair $core_x0
  set east_pair [expr {$core_x0 + [snap [expr {$core_x1 - $core_x0 - $pair_width}] $site_width]}]
  set second [snap [expr {$ram_width + $channel}] $site_width]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { odb::dbInst_destroy $inst }
  }
  foreach inst [concat $record_macros $payload_macros $queue_macro $stack_macro] { $inst setPlacementStatus NONE }

  # the payload macros sit flush on the core's south edge, so the core starts on a row that puts their pins on track
  for {set shift 0} {$shift < 16} {incr shift} {
    set core_y0 [expr {[snap $margin $row_height] + $shift * $row_height}]
    set core_y1 [expr {$core_y0 + [snap [expr {$die_height - $core_y0 - $margin}] $row_height]}]
    set core [list $core_x0 $core_y0 $core_x1 $core_y1]
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
    foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
    [lindex $payload_macros 0] setPlacementStatus NONE
    place_macro -macro_name [[lindex $payload_macros 0] getName] -location [list $west_pair $core_y0] -orientation R180 -exact
    if {[off_track [lindex $payload_macros 0]] == 0} break
  }

  # record macros on the north edge, pins facing the channel of each pair. The core then ends
  # on the first row boundary above them, so no short rows are left over them.
  set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $ram_height}] $row_height]}]
  place_on_track [lindex $record_macros 0] $west_pair $north_y MY -1
  set north_y [microns [lindex [[lindex $record_macros 0] getLocation] 1]]
  set core_y1 [expr {$north_y + ceil($ram_height / $row_height - 1e-9) * $row_height}]
  set core [list $core_x0 $core_y0 $core_x1 $core_y1]
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  foreach inst $record_macros x [list $west_pair [expr {$west_pair + $second}] $east_pair [expr {$east_pair + $second}]] orient {MY R0 MY R0} {
    place_on_track $inst $x $north_y $orient 0
  }

  # payload macros on the south edge, read data on top
  foreach inst $payload_macros x [list $west_pair [expr {$west_pair + $second}] $east_pair [expr {$east_pair + $second}]] orient {R180 MX R180 MX} {
    place_on_track $inst $x $core_y0 $orient 0
  }

  # queue between the payload pairs, over the strip that holds the stream output registers
  set center [expr {($core_x0 + $core_x1) / 2.0}]
  set queue_x [snap [expr {$center - 33.25 / 2.0}] $site_width]
  # In a narrow core the centred queue leaves its pin channel too few tracks for the 256 read-data
  # escapes, so FLOORPLAN_QUEUE_EAST puts it halo to halo against the east pair instead.
  if {[info exists ::env(FLOORPLAN_QUEUE_EAST)]} {
    set queue_x [snap [expr {$east_pair - 2.0 * $halo_x - 33.25}] $site_width]
  }
  set queue_y [expr {$core_y0 + $stream_strip + $halo_y}]
  # Where the payload row has no room for the queue, FLOORPLAN_QUEUE_BAND stands it in the band
  # over the gap between the payload pairs, clear of their halos, and the stream strip takes the gap.
  if {[info exists ::env(FLOORPLAN_QUEUE_BAND)]} {
    set queue_y [expr {$core_y0 + ceil(($ram_height + 2.0 * $halo_y) / $row_height - 1e-9) * $row_height}]
  }
  place_on_track $queue_macro $queue_x $queue_y R0 1

  # stack in the middle band, under the gap between the record pairs
  set stack_x [snap [expr {$center - 14.63 / 2.0}] $site_width]
  set stack_y [expr {[snap [expr {$north_y - 3.0 * $halo_y - 6.0}] $row_height]}]
  place_on_track $stack_macro $stack_x $stack_y R0 -1

  foreach inst [concat $record_macros $payload_macros $queue_macro $stack_macro] { $inst setPlacementStatus FIRM }

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
      set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $tap_area
}

# size the core so that cells, taps and macros fill the target share. The taps and the rows
# lost to the macros' track alignment are only known once a core is laid out. The alignment
# moves the core's height in steps of eight rows, so the die is taken from the first size that
# leaves the share at or below the target, and the core is then narrowed to meet it.
if {[info exists ::env(FLOORPLAN_DIE_WIDTH)]} {
  # a speed grade takes the released die and core width as they are, whatever its cell area
  set tap_area [lay_out_core 0.0 $::env(FLOORPLAN_CORE_WIDTH)]
} else {
  set tap_area [lay_out_core [expr {($cell_area + $macro_area) / $target_utilization}]]
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
  for {set step 0} {$step < 40} {incr step} {
    set tap_area [lay_out_core $core_area]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set utilization [expr {($cell_area + $tap_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    if {$utilization <= $target_utilization} break
    set core_area [expr {$core_area * 1.002}]
  }
  set narrow [expr {($core_x1 - $core_x0) * $utilization / $target_utilization}]
  set tap_area [lay_out_core $core_area $narrow]
}
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die - - die_width die_height
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set sizing [open $report_dir/floorplan.rpt w]
foreach {label value} [list \
    "flops (scan twins)" $flop_count \
    "cell area um2" [format %.1f $cell_area] \
    "tap area um2" [format %.1f $tap_area] \
    "macro area um2" [format %.1f $macro_area] \
    "core um" [format "%.3f x %.3f" $core_width $core_height] \
    "core area um2" [format %.1f [expr {$core_width * $core_height}]] \
    "die um" [format "%.3f x %.3f" $die_width $die_height] \
    "die area um2" [format %.1f [expr {$die_width * $die_height}]] \
    "utilization %" [format %.2f [expr {100.0 * $utilization}]]] {
  puts $sizing [format "%-22s %s" $label $value]
  puts [format "floorplan: %-22s %s" $label $value]
}
close $sizing
if {[info exists ::env(FLOORPLAN_DIE_WIDTH)]} {
  if {$utilization > $::env(FLOORPLAN_MAX_UTILIZATION)} { flow_fail "utilization [format %.3f $utilization] in the released die is over $::env(FLOORPLAN_MAX_UTILIZATION)" }
} elseif {abs($utilization - $target_utilization) > 0.005} { flow_fail "utilization [format %.3f $utilization] is off the target" }
check_macros

# scan flops in place of the plain ones
source flow/scan_swap.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# pins: force-result bus at mid-height on M4 and M6, the same heights west and east
set south_top [expr {$core_y0 + $ram_height + $halo_y}]
set north_bottom [expr {$core_y1 - $ram_height - $halo_y}]
set middle [expr {($south_top + $north_bottom) / 2.0}]
set bus_width [llength [get_ports result_in_data*]]
set bus_bits [concat [lmap bit [lsort -integer [lmap p [get_ports result_in_data*] { regsub {.*\[(\d+)\]} [get_full_name $p] {\1} }]] { list data $bit }] {{valid {}}}]
set m4_pitch 0.096
set m6_pitch 0.128
set m4_base [expr {0.012 + 0.048 * round(($middle - 0.25 * ($bus_width + 1) * $m4_pitch) / 0.048)}]
set m6_base [expr {0.016 + 0.064 * round(($middle - 0.25 * ($bus_width + 1) * $m6_pitch) / 0.064)}]
set index 0
foreach bit $bus_bits {
  lassign $bit field number
  set suffix [expr {$field eq "valid" ? "valid" : "data\[$number\]"}]
  if {$index % 2 == 0} {
    set layer M4
    set y [expr {$m4_base + ($index / 2) * $m4_pitch}]
    set size {0.24 0.024}
  } else {
    set layer M6
    set y [expr {$m6_base + ($index / 2) * $m6_pitch}]
    set size {0.24 0.032}
  }
  place_pin -pin_name result_in_$suffix -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name result_out_$suffix -layer $layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
  incr index
}

# pins: stream under the queue, the rest on the north edge
set stream_pins [lmap p [get_ports stream_*] { get_full_name $p }]
set north_pins [lmap p [get_ports {load_* pass_* ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*}] { get_full_name $p }]
set queue_box [$queue_macro getBBox]
# The stream pins end 2 um inside the ends of the stream strip, because the nets that enter the
# strip from the west crowded the same routing cells as the outermost pins.
set_io_pin_constraint -pin_names $stream_pins -region bottom:[expr {[microns [$queue_box xMin]] - 8.0}]-[expr {[microns [$queue_box xMax]] + 8.0}]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# A speed grade keeps every pin where the released layout put it: each signal pin's layer, box
# and status are copied from the released DEF (FLOORPLAN_PINS) over what the pin placer chose.
if {[info exists ::env(FLOORPLAN_PINS)]} {
  set channel [open $::env(FLOORPLAN_PINS)]
  set text [read $channel]
  close $channel
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set copied 0
  foreach entry [lrange [split $section ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry - name] || [string match "*SPECIAL*" $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry - layer x0 y0 x1 y1 status x y]} {
      flow_fail "released pin $name: unparsed entry"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "released pin $name is not a port of this netlist" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }
  set ports [llength [lmap bterm [$block getBTerms] { if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue; set bterm }]]
  puts "floorplan: $copied of $ports signal pins copied from $::env(FLOORPLAN_PINS)"
  if {[info exists ::env(FLOORPLAN_PIN_MAP)]} { source flow/pin_map.tcl }
  if {$copied != $ports} { flow_fail "only $copied of $ports signal pins were found in the released DEF" }
}

# regions: result pipe stages near their edges, stream output registers in the strip
proc make_region {name box insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $insts { $region addInst $inst }
  puts "floorplan: region $name holds [llength $insts] instances"
  if {![llength $insts]} { flow_fail "region $name matches no instance" }
}
proc insts_matching {pattern} {
  lmap inst [[ord::get_db_block] getInsts] { if {[string match $pattern [$inst getName]]} { set inst } else continue }
}
# The stages take an eighth of the width, well within the quarter allowed. With a quarter the
# placer pulled the stage 2 registers to the inner edge, and their port drivers broke the slew limit.
set stage_width [expr {$core_width / 8.0}]
make_region stage1 [list $core_x0 $south_top [expr {$core_x0 + $stage_width}] $north_bottom] [insts_matching *stage1_*]
make_region stage2 [list [expr {$core_x1 - $stage_width}] $south_top $core_x1 $north_bottom] [insts_matching *stage2_*]
# SDFHx1 has only QN, so an inverter stands between each stage 2 register and its port. Left
# outside the fence, those cells sat at its inner edge, and every bit crossed the region twice
# more on the band's horizontal tracks. REGION_PORT_CELLS puts them in the region.
if {[info exists ::env(REGION_PORT_CELLS)]} {
  set stage2 [$block findRegion stage2]
  set joined 0
  foreach cell [get_fanin -to [get_ports result_out_*] -flat -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    $stage2 addInst $inst
    incr joined
  }
  puts "floorplan: $joined cells between the stage 2 registers and their ports join region stage2"
}
set stream_flops {}
foreach cell [get_fanin -to [get_ports {stream_valid stream_lane* stream_data*}] -flat -startpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL"} { lappend stream_flops $inst }
}
set strip_x0 [expr {[microns [$queue_box xMin]] - 10.0}]
set strip_x1 [expr {[microns [$queue_box xMax]] + 10.0}]
if {[info exists ::env(FLOORPLAN_QUEUE_EAST)]} { set strip_x1 [expr {$east_pair - $halo_x}] }
if {[info exists ::env(FLOORPLAN_QUEUE_BAND)]} {
  set strip_x0 [expr {$west_pair + $pair_width + $halo_x}]
  set strip_x1 [expr {$east_pair - $halo_x}]
}
make_region stream_out [list $strip_x0 $core_y0 $strip_x1 [expr {$core_y0 + $stream_strip}]] $stream_flops

source flow/padding.tcl

# one M7 track in five kept for the chip's own nets
set m7 [[$db getTech] findLayer M7]
set m7_pitch 64
set m7_offset 16
set m7_half_width 16
set reserved 0
for {set x [expr {$m7_offset + 2 * $m7_pitch}]} {$x < round($die_width * $dbu)} {incr x [expr {5 * $m7_pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_half_width}] 0 [expr {$x + $m7_half_width}] [expr {round($die_height * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

check_constraints
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
