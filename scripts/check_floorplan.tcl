read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

set faults 0
proc expect {condition message} {
  global faults
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr faults
  }
}
proc microns {value} { expr {$value / 1000.0} }
proc area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[info exists ::env(MUTATE)]} { source $::env(MUTATE) }

# utilization at the floorplan, scan flops and taps in
if {$::env(CHECK_STAGE) eq "floorplan"} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] { set used [expr {$used + [area [$inst getMaster]]}] }
  set utilization [expr {100.0 * $used / $core_area}]
  set planned [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 46.0}]
  expect {abs($utilization - $planned) <= 0.5} "utilization at the floorplan [format %.2f $utilization]% is $planned% within 0.5"
  expect {abs(3 * [$die dx] - 2 * [$die dy]) <= 3} "die [microns [$die dx]] x [microns [$die dy]] um is 2 wide by 3 tall"
  if {[info exists ::env(CHECK_DIE_AREA)]} {
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    expect {$die_area <= $::env(CHECK_DIE_AREA)} "die area [format %.1f $die_area] um2 at most $::env(CHECK_DIE_AREA)"
  }
  puts "$faults failed"
  exit [expr {$faults > 0}]
}

# macros: rows, orientations, halos
proc macros_of {master pattern} {
  set names [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match -nocase $pattern [$inst getName]]} { $inst getName } else continue
  }]
  lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}
set store_master [expr {[info exists ::env(CHECK_STORE_MACRO)] ? $::env(CHECK_STORE_MACRO) : "fakeram_256x128"}]
set records [macros_of $store_master *record*]
set payloads [macros_of $store_master *payload*]
set queue [macros_of fakeram7_64x256 *]
set stack [macros_of fakeram7_64x28 *]
expect {[llength $records] == 4 && [llength $payloads] == 4 && [llength $queue] == 1 && [llength $stack] == 1} "ten macros found by role"
expect {[lmap m $records { $m getOrient }] eq {MY R0 MY R0}} "record macros face in pairs (MY R0)"
expect {[lmap m $payloads { $m getOrient }] eq {R180 MX R180 MX}} "payload macros face in pairs with read data on top (R180 MX)"
expect {[lsort -unique [lmap m $records { [$m getBBox] yMax }]] == [list [$core yMax]] || [lsort -unique [lmap m $records { expr {[$core yMax] - [[$m getBBox] yMax] < 270} }]] == 1} "record macros on the north edge"
expect {[lsort -unique [lmap m $payloads { [$m getBBox] yMin }]] == [list [$core yMin]]} "payload macros on the south edge"
lassign [expr {[info exists ::env(CHECK_CHANNEL)] ? $::env(CHECK_CHANNEL) : {14.0 16.0}}] channel_low channel_high
foreach pair {{0 1} {2 3}} {
  lassign $pair a b
  foreach row [list $records $payloads] {
    set gap [microns [expr {[[[lindex $row $b] getBBox] xMin] - [[[lindex $row $a] getBBox] xMax]}]]
    expect {$gap >= $channel_low && $gap <= $channel_high} "channel of [format %.2f $gap] um between [[lindex $row $a] getName] and [[lindex $row $b] getName]"
  }
}
set queue_box [[lindex $queue 0] getBBox]
expect {[microns [expr {[$queue_box yMin] - [$core yMin]}]] >= 15.0} "queue macro raised over a strip of 14 um of rows and its halo"
# the queue in the band over the gap between the payload pairs, clear of the payload row's halo,
# its pin side free of macros for the channel's width
if {[info exists ::env(CHECK_QUEUE_BAND)]} {
  set payload_top [tcl::mathfunc::max {*}[lmap m $payloads { [$m getBBox] yMax }]]
  set gap_low [[[lindex $payloads 1] getBBox] xMax]
  set gap_high [[[lindex $payloads 2] getBBox] xMin]
  expect {[$queue_box yMin] >= $payload_top + 2000} "queue macro over the payload row and its halo ([microns [expr {[$queue_box yMin] - $payload_top}]] um)"
  expect {abs(([$queue_box xMin] + [$queue_box xMax]) - ($gap_low + $gap_high)) <= 2 * 54} "queue macro centred over the gap between the payload pairs"
  set crowding [lmap m [concat $records $payloads $stack] {
    set box [$m getBBox]
    if {[$box xMax] > [$queue_box xMin] - round($::env(CHECK_QUEUE_BAND) * 1000) && [$box xMin] < [$queue_box xMin] &&
        [$box yMax] > [$queue_box yMin] && [$box yMin] < [$queue_box yMax]} { $m getName } else continue
  }]
  expect {[llength $crowding] == 0} "no macro within $::env(CHECK_QUEUE_BAND) um of the queue's pin side ($crowding)"
}
if {[info exists ::env(CHECK_QUEUE_CHANNEL)]} {
  set west_payload [lindex $payloads 1]
  set east_payload [lindex $payloads 2]
  set pin_side [microns [expr {[$queue_box xMin] - [[$west_payload getBBox] xMax]}]]
  set far_side [microns [expr {[[$east_payload getBBox] xMin] - [$queue_box xMax]}]]
  expect {$pin_side >= $::env(CHECK_QUEUE_CHANNEL)} "queue pin channel [format %.2f $pin_side] um at least $::env(CHECK_QUEUE_CHANNEL)"
  expect {$far_side >= 2.16 && $far_side < 2.16 + 0.054} "queue halo to halo against the east pair ([format %.3f $far_side] um)"
}
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin - m4_step
foreach macro [concat $records $payloads $queue $stack] {
  set box [[$macro findITerm {addr_in[0]}] getBBox]
  set row_offset [expr {([[$macro getBBox] yMin] - [$core yMin]) % 270}]
  expect {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step == 0 && $row_offset == 0} "[$macro getName] on the row grid with its pins on M4 tracks"
}
set halo 1000
foreach macro [concat $records $payloads $queue $stack] {
  set keep [$macro getBBox]
  set close 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} { incr close }
  }
  expect {$close == 0} "no row within 1 um of [$macro getName] ($close)"
}

# pins by side and layer
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } elseif {[$box yMin] <= [$die yMin]} { set side south } else { set side north }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set sides $name [list $side $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pins_on {pattern side} {
  global sides
  set wrong [dict keys [dict filter $sides script {name place} { expr {[string match $pattern $name] && [lindex $place 0] ne $side} }]]
  expect {[llength $wrong] == 0} "$pattern on the $side edge ([llength $wrong] elsewhere)"
}
pins_on result_in_* west
pins_on result_out_* east
pins_on stream_* south
foreach pattern {load_* pass_* ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*} { pins_on $pattern north }
set unlevel 0
set off_layer 0
dict for {name place} $sides {
  if {![string match result_in_* $name]} continue
  regsub {^result_in_} $name result_out_ twin
  if {[lindex $place 2] != [lindex [dict get $sides $twin] 2]} { incr unlevel }
  if {[lindex $place 1] ni {M4 M6}} { incr off_layer }
}
expect {$unlevel == 0} "result bus leaves at the heights it enters ($unlevel differ)"
expect {$off_layer == 0} "result bus pins on M4 and M6 ($off_layer elsewhere)"
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
set heights [lmap {name place} $sides { if {[string match result_* $name]} { lindex $place 2 } else continue }]
expect {abs(([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2 - $mid) < 20000} "result bus band at mid-height"
expect {[llength [dict filter $sides script {name place} { expr {[lindex $place 1] in {M1 M7 M8 M9}} }]] == 0} "no signal pin on M1, M7, M8 or M9"

# pins against a released layout: the same edge, layer and order along the edge
if {[info exists ::env(CHECK_PIN_ORDER)]} {
  set text [read [open $::env(CHECK_PIN_ORDER)]]
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text - released_width released_height
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set released {}
  foreach entry [lrange [split $section ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry - name] || [string match "*SPECIAL*" $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry - layer x0 y0 x1 y1 x y]} {
      expect 0 "released pin $name parsed"
      continue
    }
    if {$x + $x0 <= 0} { set side west } elseif {$x + $x1 >= $released_width} { set side east } elseif {$y + $y0 <= 0} { set side south } else { set side north }
    dict set released $name [list $side $layer [expr {$side in {west east} ? $y : $x}]]
  }
  foreach name [dict keys $sides] {
    set box [[$block findBTerm $name] getBBox]
    set place [dict get $sides $name]
    dict set sides $name [lreplace $place 2 2 [expr {[lindex $place 0] in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
  }
  expect {[lsort [dict keys $released]] eq [lsort [dict keys $sides]]} "[dict size $sides] signal pins, the released layout's [dict size $released]"
  foreach side {west east north south} {
    set before [lmap item [lsort -integer -index 1 [lmap {name place} $released { if {[lindex $place 0] eq $side} { list $name [lindex $place 2] [lindex $place 1] } else continue }]] { list [lindex $item 0] [lindex $item 2] }]
    set after [lmap item [lsort -integer -index 1 [lmap {name place} $sides { if {[lindex $place 0] eq $side} { list $name [lindex $place 2] [lindex $place 1] } else continue }]] { list [lindex $item 0] [lindex $item 2] }]
    set differ 0
    foreach one $before other $after { if {$one ne $other} { incr differ } }
    expect {[llength $before] > 0 && $differ == 0} "[llength $after] $side pins in the released order and layers ($differ differ)"
  }
}

# regions
set quarter [expr {[$core dx] / 4}]
foreach {name low high} [list stage1 [$core xMin] [expr {[$core xMin] + $quarter}] stage2 [expr {[$core xMax] - $quarter}] [$core xMax]] {
  set region [$block findRegion $name]
  expect {$region ne "NULL"} "region $name exists"
  if {$region eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  expect {[$box xMin] >= $low - 1 && [$box xMax] <= $high + 1} "region $name within a quarter of the width from its edge"
  set members [lmap inst [$region getRegionInsts] { $inst getName }]
  set pattern [expr {$name eq "stage1" ? "*stage1_*" : "*stage2_*"}]
  set registers [lmap inst [$block getInsts] { if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { $inst getName } else continue }]
  set outside [lmap register $registers { if {$register ni $members} { set register } else continue }]
  expect {[llength $registers] > 0 && [llength $outside] == 0} "region $name holds all [llength $registers] $pattern registers"
}
set strip [$block findRegion stream_out]
expect {$strip ne "NULL" && [microns [[lindex [$strip getBoundaries] 0] getDY]] >= 14.0} "stream output strip at least 14 um tall"
if {[info exists ::env(CHECK_QUEUE_BAND)] && $strip ne "NULL"} {
  set strip_box [lindex [$strip getBoundaries] 0]
  expect {[$strip_box xMin] >= $gap_low && [$strip_box xMax] <= $gap_high} "stream output strip within the gap between the payload pairs"
}

# scan: every flop a scan flop, eight balanced chains from scan_in to scan_out
set plain [lmap inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { set inst } else continue }]
# spare flops keep SE and SI on their tie cell until an ECO uses them, so they stand outside
set scan_flops [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {^spare_[0-9]+_} [$inst getName]]} { set inst } else continue }]
set spare_flops [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^spare_[0-9]+_} [$inst getName]]} { set inst } else continue }]
expect {[llength $plain] == 0} "no flop without a scan twin ([llength $plain])"
# nets one buffer or inverter further on, where repair put them in
proc through_buffers {nets} {
  set further {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
      }
    }
  }
  return $further
}
proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
      }
    }
    set nets [through_buffers $nets]
  }
  return ""
}
proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    foreach candidate $nets {
      if {[lsearch -exact [lmap b [$candidate getBTerms] { $b getName }] $port] >= 0} { return 1 }
    }
    set nets [through_buffers $nets]
  }
  return 0
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$length <= [llength $scan_flops]} {
    set next [next_in_chain $net]
    if {$next eq ""} break
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  expect {[reaches_port $net "scan_out\[$chain\]"]} "chain $chain runs from scan_in to scan_out through $length flops"
  if {$last ne ""} { expect {![string match *u_sync* [$last getName]]} "chain $chain does not end in a synchronizer" }
  lappend lengths $length
}
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced within one flop ($lengths)"
expect {[tcl::mathop::+ {*}$lengths] == [llength $scan_flops]} "chains hold all [llength $scan_flops] scan flops, [llength $spare_flops] spare flops outside"

# layers: one M7 track in five reserved, supply wiring on M7 only as via pads off those tracks
set m7 [$tech findLayer M7]
set reserved [lsort -integer [lmap o [$block getObstructions] { set b [$o getBBox]; if {[$b getTechLayer] eq $m7 && [$b getDY] >= [$die dy]} { expr {([$b xMin] + [$b xMax]) / 2} } else continue }]]
set steps [lsort -unique [lmap a [lrange $reserved 0 end-1] b [lrange $reserved 1 end] { expr {$b - $a} }]]
expect {[llength $reserved] > 0 && $steps eq {320}} "[llength $reserved] M7 tracks reserved, one in five"
set m7_faults 0
set supply_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      dict set supply_layers [$layer getName] 1
      if {$layer ne $m7} continue
      if {[$shape getDY] > 1000} { incr m7_faults; continue }
      foreach x $reserved {
        if {[$shape xMin] < $x + 48 && [$shape xMax] > $x - 48} { incr m7_faults }
      }
    }
  }
}
expect {$m7_faults == 0} "supply M7 shapes are only via pads off the reserved tracks ($m7_faults faults)"
expect {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} "supply mesh on M8 and M9"
set top_pins [lmap b [$block getBTerms] { if {[$b getSigType] in {POWER GROUND}} { [[lindex [[lindex [$b getBPins] 0] getBoxes] 0] getTechLayer] getName } else continue }]
expect {[llength $top_pins] > 0 && [lsort -unique $top_pins] eq {M9}} "supply pins on M9"
set flow_text [read [open flow/place.tcl]]
expect {[regexp {set_routing_layers -signal M2-M7} $flow_text]} "signals routed on M2 to M7"

puts "$faults failed"
if {$faults} { exit 1 }
