# eight chains by location: core flops first, fabric flops at the tails
set chain_count 8
set fabric_flops [lmap cell [all_registers -clock [get_clocks fabric] -cells] { $block findInst [get_full_name $cell] }]
set fabric_names [lmap inst $fabric_flops { $inst getName }]
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$inst getName] ni $fabric_names} { lappend core_flops $inst }
}
set flop_total [expr {[llength $core_flops] + [llength $fabric_flops]}]

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# near equal shares of a total
proc shares {total count} {
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [expr {($index + 1) * $total / $count - $index * $total / $count}]
  }
  return $result
}

# cut a set into strips of the given sizes from west to east
proc strips {insts sizes} {
  set sorted [lsort -command {apply {{a b} { expr {[flop_x $a] - [flop_x $b]} }}} $insts]
  set result {}
  set start 0
  foreach size $sizes {
    lappend result [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# a chain must not end on the first stage of a synchronizer, so those go ahead of the last flop
proc tail_safe {insts} {
  set safe [lmap inst $insts { if {![string match *u_sync* [$inst getName]]} { set inst } else continue }]
  if {![llength $safe]} { return $insts }
  set last [lindex $safe end]
  set rest [lmap inst $insts { if {$inst ne $last} { set inst } else continue }]
  concat $rest [list $last]
}

set fabric_sizes [shares [llength $fabric_flops] $chain_count]
set core_sizes [lmap length [shares $flop_total $chain_count] fabric $fabric_sizes { expr {$length - $fabric} }]
set core_strips [strips $core_flops $core_sizes]
set fabric_strips [strips $fabric_flops $fabric_sizes]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # down the strip through the core flops, back up through the fabric flops
  set down [lsort -command {apply {{a b} { expr {[flop_y $b] - [flop_y $a]} }}} [lindex $core_strips $chain]]
  set up [lsort -command {apply {{a b} { expr {[flop_y $a] - [flop_y $b]} }}} [lindex $fabric_strips $chain]]
  set order [tail_safe [concat $down $up]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the tie that held scan_out low gives way to the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $tie_net
    if {[info exists driver]} {
      odb::dbInst_destroy $driver
      unset driver
    }
  }
  lappend lengths [llength $order]
}
puts "scan: $flop_total flops in $chain_count chains of [join $lengths { }], [llength $fabric_flops] fabric flops at the tails"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { flow_fail "scan chains are not balanced" }
