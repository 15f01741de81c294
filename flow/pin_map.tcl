# Pins of a smaller die, mapped from the released layout by rank along each edge. The result bus
# moves by one shift that is a multiple of the M4 and M6 track pitches, so the alternating M4 and
# M6 pins keep their order. North and south pins move by whole M5 tracks, and where a pin would
# fall off its edge the spacing closes up to two tracks, order kept.
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text - released_width released_height
set width [expr {round($die_width * $dbu)}]
set height [expr {round($die_height * $dbu)}]
set bus_step 192
set m5_step 48
set pin_space 96

set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box xMin] <= 0} {
    set edge west
  } elseif {[$box xMax] >= $released_width} {
    set edge east
  } elseif {[$box yMin] <= 0} {
    set edge south
  } else {
    set edge north
  }
  dict lappend edges $edge [list $bterm $bpin $box]
}

proc move_pin {entry dx dy} {
  lassign $entry bterm bpin box
  set layer [$box getTechLayer]
  set status [$bpin getPlacementStatus]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  $bpin setPlacementStatus $status
}
proc centre_y {entry} { set box [lindex $entry 2]; expr {([$box yMin] + [$box yMax]) / 2} }
proc centre_x {entry} { set box [lindex $entry 2]; expr {([$box xMin] + [$box xMax]) / 2} }

# result bus: one shift to the new mid-height
set bus_y [lmap entry [concat [dict get $edges west] [dict get $edges east]] { centre_y $entry }]
set bus_middle [expr {([tcl::mathfunc::min {*}$bus_y] + [tcl::mathfunc::max {*}$bus_y]) / 2.0}]
set bus_shift [expr {$bus_step * round(($middle * $dbu - $bus_middle) / $bus_step)}]
foreach entry [dict get $edges west] { move_pin $entry 0 $bus_shift }
foreach entry [dict get $edges east] { move_pin $entry [expr {$width - $released_width}] $bus_shift }
puts "floorplan: result bus moved by [expr {$bus_shift / double($dbu)}] um"

# pins along the north and south edges, from a shifted position, packed where they crowd the ends
proc pack_edge {entries shift low high dy} {
  global pin_space
  set entries [lsort -integer -index 0 [lmap entry $entries { list [centre_x $entry] $entry }]]
  set places [lmap pair $entries { expr {[lindex $pair 0] + $shift} }]
  set count [llength $places]
  if {($count - 1) * $pin_space > $high - $low} { flow_fail "[llength $places] pins do not fit between $low and $high" }
  for {set index 0} {$index < $count} {incr index} {
    set floor [expr {$index == 0 ? $low : [lindex $places [expr {$index - 1}]] + $pin_space}]
    if {[lindex $places $index] < $floor} { lset places $index $floor }
  }
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set ceiling [expr {$index == $count - 1 ? $high : [lindex $places [expr {$index + 1}]] - $pin_space}]
    if {[lindex $places $index] > $ceiling} { lset places $index $ceiling }
  }
  set moved 0
  foreach pair $entries place $places {
    lassign $pair x entry
    if {$place != $x + $shift} { incr moved }
    move_pin $entry [expr {$place - $x}] $dy
  }
  return $moved
}

# north: centred shift, ends at the released margins
set north [dict get $edges north]
set north_x [lmap entry $north { centre_x $entry }]
set north_shift [expr {$m5_step * round(($width - $released_width) / 2.0 / $m5_step)}]
set low [tcl::mathfunc::min {*}$north_x]
set high [expr {$width - ($released_width - [tcl::mathfunc::max {*}$north_x])}]
set high [expr {$high - ($high - $low) % $m5_step}]
set packed [pack_edge $north $north_shift $low $high [expr {$height - $released_height}]]
puts "floorplan: [llength $north] north pins moved by [expr {$north_shift / double($dbu)}] um, $packed of them packed at the ends"

# south: the stream pins centred under the queue, kept 2 um inside the stream strip's ends
set south [dict get $edges south]
set south_x [lmap entry $south { centre_x $entry }]
set queue_box [$queue_macro getBBox]
set queue_centre [expr {([$queue_box xMin] + [$queue_box xMax]) / 2.0}]
set south_shift [expr {$m5_step * round(($queue_centre - ([tcl::mathfunc::min {*}$south_x] + [tcl::mathfunc::max {*}$south_x]) / 2.0) / $m5_step)}]
set low [expr {[lindex [lsort -integer $south_x] 0] + $south_shift}]
set high [expr {[lindex [lsort -integer $south_x] end] + $south_shift}]
set packed [pack_edge $south $south_shift $low $high 0]
puts "floorplan: [llength $south] south pins moved by [expr {$south_shift / double($dbu)}] um"
