set def $::env(CHECK_DEF)
set report_file $::env(RULES_REPORT)
set placed_only [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "place"}]

set missing [lmap file [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $def] { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL: cannot read [join $missing {, }]"
  exit 1
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
proc detail {line} {
  global report
  puts $report "  $line"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
if {[info exists ::env(MUTATE)]} { source $::env(MUTATE) }
say "read: $def, the SS Liberty for clock pins"

# shapes of a routed net as {layer xmin ymin xmax ymax kind}, vias split into their layers
set via_count 0
proc via_boxes {via x y} {
  global via_count
  incr via_count
  lmap box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via$via_count
  }
}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [odb::dbWirePathShape_point_get $step]
        lappend shapes {*}[via_boxes $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $shapes
}
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes {*}[via_boxes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
say "routed signal nets: $routed"

# (a) clock nets above the leaf level on M5 to M7
say ""
say "rule (a): clock nets above the leaf level route on M5 to M7"
say "  A leaf net drives register and macro clock pins and nothing else. Every other net of the"
say "  core_clk and fabric_clk networks, from the port through buffers, inverters and clock gates,"
say "  is above the leaf level. Leaf nets are not judged. Each net above the leaf level must have"
say "  wire on M5 to M7. A wire of such a net on M8 or M9 is a miss. A wire on M1 to M4 is a miss"
say "  unless it is a pin-access stub. The M1 to M4 shapes of a net, joined on one layer or through"
say "  a via, form groups. A group is a stub when it reaches exactly one pin of the net, holds at"
say "  most 0.5 um of wire in all, and each of its wires lies over the footprint of that pin's cell."
say "  Vias are not judged."
source scripts/clock_walk.tcl
set upper {}
set leaf_count 0
foreach port {core_clk fabric_clk} {
  set tree [clock_walk $port]
  foreach name [dict get $tree nets] {
    if {$name in [dict get $tree leaf_nets]} {
      incr leaf_count
    } else {
      lappend upper [$block findNet $name]
    }
  }
}
say "(a) clock nets: [expr {[llength $upper] + $leaf_count}], $leaf_count leaf nets, [llength $upper] above the leaf level"

# groups of M1 to M4 shapes that touch on one layer or belong to one via
proc touching {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc root {parent index} {
  while {[lindex $parent $index] != $index} { set index [lindex $parent $index] }
  return $index
}
proc lower_groups {shapes} {
  set count [llength $shapes]
  set parent {}
  for {set index 0} {$index < $count} {incr index} { lappend parent $index }
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $shapes $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $shapes $j]
      if {[touching $a $b] || ([string match via* [lindex $a 5]] && [lindex $a 5] eq [lindex $b 5])} {
        lset parent [root $parent $j] [root $parent $i]
      }
    }
  }
  set groups {}
  for {set index 0} {$index < $count} {incr index} { dict lappend groups [root $parent $index] [lindex $shapes $index] }
  dict values $groups
}
proc placed_box {inst box} {
  set place [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
  }
  list [[$box getTechLayer] getName] [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}]
}
proc pin_boxes {iterm} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes [placed_box [$iterm getInst] $box] }
  }
  return $boxes
}

set stub_limit 500
set a_faults 0
set a_stubs 0
set a_longest 0
set a_wired 0
set a_without_upper 0
set lengths {}
foreach net $upper {
  set shapes [wire_shapes $net]
  if {[llength $shapes]} { incr a_wired }
  set on_upper 0
  set lower {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$kind eq "wire"} { dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}] }
    if {$layer in {M5 M6 M7} && $kind eq "wire"} { set on_upper 1 }
    if {$layer in {M8 M9} && $kind eq "wire"} {
      incr a_faults
      detail "miss: [$net getName] $layer ($x0 $y0) ($x1 $y1), above M7"
    }
    if {$layer in {M1 M2 M3 M4}} { lappend lower $shape }
  }
  if {!$on_upper && [llength $shapes]} {
    incr a_without_upper
    incr a_faults
    detail "miss: [$net getName] has no wire on M5 to M7"
  }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [list [[$iterm getInst] getBBox] [pin_boxes $iterm]] }
  foreach group [lower_groups $lower] {
    set reached {}
    foreach pin $pins {
      lassign $pin footprint boxes
      set touched 0
      foreach shape $group {
        foreach box $boxes {
          if {[touching $shape $box]} { set touched 1 }
        }
      }
      if {$touched} { lappend reached $footprint }
    }
    set total 0
    foreach shape $group {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$kind eq "wire"} { incr total [expr {max($x1 - $x0, $y1 - $y0)}] }
    }
    foreach shape $group {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$kind ne "wire"} continue
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      set why ""
      if {[llength $reached] == 0} {
        set why "reaches no pin"
      } elseif {[llength $reached] > 1} {
        set why "joins [llength $reached] pins below M5"
      } elseif {$total > $stub_limit} {
        set why "in a group of [expr {$total / 1000.0}] um, longer than a stub"
      } else {
        set footprint [lindex $reached 0]
        if {!($x0 < [$footprint xMax] && [$footprint xMin] < $x1 && $y0 < [$footprint yMax] && [$footprint yMin] < $y1)} {
          set why "off the footprint of its pin's cell"
        }
      }
      if {$why eq ""} {
        incr a_stubs
        set a_longest [expr {max($a_longest, $total)}]
      } else {
        incr a_faults
        detail "miss: [$net getName] $layer ($x0 $y0) ($x1 $y1), [expr {$length / 1000.0}] um, $why"
      }
    }
  }
}
say "(a) nets above the leaf level with wires: $a_wired of [llength $upper], without wire on M5 to M7: $a_without_upper"
say "(a) wire length by layer: [join [lmap {layer length} [lsort -stride 2 $lengths] { format "%s %.1f um" $layer [expr {$length / 1000.0}] }] {, }]"
say "(a) wires in pin-access stubs on M1 to M4: $a_stubs, the longest stub [format %.3f [expr {$a_longest / 1000.0}]] um of wire"
if {$routed == 0 && $placed_only} {
  say "(a) NOT RUN: the placed database has no wires, so only the nets were found"
} elseif {$a_wired == 0} {
  say "(a) FAIL: no net above the leaf level has a wire"
  incr a_faults
} else {
  say "(a) misses: $a_faults, [expr {$a_faults ? "FAIL" : "PASS"}]"
}

# (b) padding of one site beside flops and cells with four or more inputs
say ""
say "rule (b): one site free on each side of every flop and every cell with four or more inputs"
say "  Flops are the masters named DFF*, SDF* and ASYNC_DFF*. Inputs are the signal and clock"
say "  input pins of the LEF. Taps and every other cell count as neighbours. Fill and decap cells"
say "  (LEF class CORE SPACER) do not, because they are put into the gaps after routing."
set site [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set padded_masters {}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name [$master getName]
  if {![dict exists $padded_masters $name]} {
    set inputs [llength [lmap mterm [$master getMTerms] { if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { set mterm } else continue }]]
    dict set padded_masters $name [expr {$inputs >= 4 || [regexp {^(DFF|SDF|ASYNC_DFF)} $name]}]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters $name] [$inst getName]]
}
set b_checked 0
set b_faults 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 padded name
    if {!$padded} continue
    incr b_checked
    if {$index > 0} {
      set gap [expr {$x0 - [lindex $cells $index-1 1]}]
      if {$gap < $site} {
        incr b_faults
        detail "miss: $name has [lindex $cells $index-1 3] $gap nm to its left"
      }
    }
    if {$index < $count - 1} {
      set gap [expr {[lindex $cells $index+1 0] - $x1}]
      if {$gap < $site} {
        incr b_faults
        detail "miss: $name has [lindex $cells $index+1 3] $gap nm to its right"
      }
    }
  }
}
say "(b) padded cells: $b_checked, of [llength [lmap {name padded} $padded_masters { if {$padded} { set name } else continue }]] padded masters in use"
say "(b) sides closer than one site ([expr {$site / 1000.0}] um): $b_faults, [expr {$b_checked && !$b_faults ? "PASS" : "FAIL"}]"
if {!$b_checked} { incr b_faults }

# (c) one M7 track in five kept free
say ""
say "rule (c): one M7 track in five, evenly spread over the die, carries no shape"
say "  The reserved tracks are the M7 blockages that span the die height. Each must lie on an M7"
say "  track, five tracks from the next, with no more than five tracks between the outer ones and"
say "  the die edges. No wire, via or pin shape on M7 of any net, supply nets included, may overlap"
say "  the width of a reserved track (the M7 minimum width about its centre)."
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin track_count pitch
set reserved [lsort -integer [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  expr {([$box xMin] + [$box xMax]) / 2}
}]]
set tracks_file [file rootname $report_file]_m7_tracks.txt
set channel [open $tracks_file w]
puts $channel "# reserved M7 tracks of $def, centre x in database units ([$block getDbUnitsPerMicron] per um)"
puts $channel "# written by scripts/check_rules.tcl"
foreach x $reserved { puts $channel $x }
close $channel
set c_faults 0
set steps [lsort -unique [lmap a [lrange $reserved 0 end-1] b [lrange $reserved 1 end] { expr {$b - $a} }]]
set off_track [llength [lmap x $reserved { if {($x - $origin) % $pitch} { set x } else continue }]]
say "(c) M7 tracks: $track_count at [expr {$pitch / 1000.0}] um, reserved: [llength $reserved], spacing [join [lmap step $steps { expr {$step / 1000.0} }] {, }] um"
if {![llength $reserved]} {
  say "(c) FAIL: no reserved M7 track found"
  incr c_faults
} else {
  set west [expr {[lindex $reserved 0] - [$die xMin]}]
  set east [expr {[$die xMax] - [lindex $reserved end]}]
  say "(c) margins to the die edges: west [expr {$west / 1000.0}] um, east [expr {$east / 1000.0}] um"
  if {$steps ne [list [expr {5 * $pitch}]] || $off_track || $west > 5 * $pitch || $east > 5 * $pitch} {
    say "(c) FAIL: the reserved tracks are not one in five, on track and evenly spread ($off_track off track)"
    incr c_faults
  }
}
proc on_reserved {x0 x1} {
  global reserved half
  set low 0
  set high [expr {[llength $reserved] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    set x [lindex $reserved $middle]
    if {$x + $half <= $x0} {
      set low [expr {$middle + 1}]
    } elseif {$x - $half >= $x1} {
      set high [expr {$middle - 1}]
    } else {
      return $x
    }
  }
  return ""
}
set m7_shapes 0
set c_hits 0
proc judge_m7 {kind owner shapes} {
  global m7_shapes c_hits
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne "M7"} continue
    incr m7_shapes
    set x [on_reserved $x0 $x1]
    if {$x ne ""} {
      incr c_hits
      detail "miss: $kind of $owner on the track at [expr {$x / 1000.0}] um ($x0 $y0) ($x1 $y1)"
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    judge_m7 "supply shape" [$net getName] [special_shapes $net]
  }
  judge_m7 wire [$net getName] [wire_shapes $net]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    judge_m7 pin [$bterm getName] [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      set boxes {}
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m7} continue
        lappend boxes [placed_box $inst $box]
      }
      judge_m7 "macro pin" [$iterm getName] $boxes
    }
  }
}
incr c_faults $c_hits
say "(c) M7 shapes: $m7_shapes, on reserved tracks: $c_hits"
if {$routed == 0} { say "(c) note: no signal wires yet, so only supply shapes and pins were judged" }
say "(c) [expr {$c_faults ? "FAIL" : "PASS"}]"

close $report
set failed [expr {($a_faults > 0 || ($a_wired == 0 && !$placed_only)) + ($b_faults > 0) + ($c_faults > 0)}]
puts "rules failed: $failed of 3, report in $report_file"
exit [expr {$failed > 0}]
