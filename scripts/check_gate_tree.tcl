set started [clock milliseconds]
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES GATE_TREE_DEF GATE_TREE_MAP GATE_TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(SLOW_LIB_FILES) $::env(GATE_TREE_DEF) $::env(GATE_TREE_MAP)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

set faults 0
set shown 0
proc fail {message} {
  global faults shown
  incr faults
  if {[incr shown] <= 60} { puts "FAIL: $message" } elseif {$shown == 61} { puts "FAIL: further faults counted, not shown" }
}

# map: patterns to anchored expressions, <x> binds a generate index
proc pattern_expression {pattern} {
  set expression ^
  set names {}
  foreach part [regexp -all -inline {<[a-z]+>|\*|[^<>*]+|[<>]} $pattern] {
    if {$part eq "*"} {
      append expression {.*}
    } elseif {[regexp {^<([a-z]+)>$} $part - name]} {
      append expression {([0-9]+)}
      lappend names $name
    } elseif {$part in {< >}} {
      return -code error "stray $part in $pattern"
    } else {
      append expression [regsub -all {[][{}()*+?.\\^$|]} $part {\\&}]
    }
  }
  return [list "$expression\$" $names]
}
proc bind {pattern names values} {
  set map {}
  foreach name $names value $values { lappend map "<$name>" $value }
  set bound [string map $map $pattern]
  if {[regexp {<[a-z]+>} $bound]} { return -code error "index of $pattern not bound by the name" }
  return $bound
}
proc shape {pattern} { regsub -all {<[a-z]+>} $pattern <> }

set map_file $::env(GATE_TREE_MAP)
set gate_rows {}
set macro_rows {}
set flop_rows {}
set number 0
set handle [open $map_file]
set text [read $handle]
close $handle
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  set good [expr {($kind eq "gate" && [llength $fields] == 5 && [string is digit -strict [lindex $fields 3]] && [string is digit -strict [lindex $fields 4]])
    || ($kind in {macro flop} && [llength $fields] == 3)}]
  if {!$good || [catch {pattern_expression [lindex $fields 1]} parsed]} {
    puts "FAIL: $map_file line $number not understood: $line"
    exit 1
  }
  lassign $parsed expression names
  if {$kind ne "gate" && [llength [lmap used [regexp -all -inline {<[a-z]+>} [lindex $fields 2]] { if {[string trim $used <>] ni $names} { set used } else continue }]]} {
    puts "FAIL: $map_file line $number uses an index that its name does not bind: $line"
    exit 1
  }
  lappend ${kind}_rows [list $expression $names {*}[lrange $fields 1 end] $number]
}
if {![llength $gate_rows] || ![llength $flop_rows] || ![llength $macro_rows]} {
  puts "FAIL: $map_file lacks gate, macro or flop rows"
  exit 1
}
set gate_shapes [lmap row $gate_rows { shape [lindex $row 2] }]
foreach row [concat $flop_rows $macro_rows] {
  set target [lindex $row 3]
  if {[string first . $target] >= 0 && [shape $target] ni $gate_shapes} {
    puts "FAIL: $map_file line [lindex $row end] names $target, which no gate row declares"
    exit 1
  }
}

# every row whose pattern matches the name, with the indices that it binds
proc lookup {rows name} {
  set found {}
  foreach row $rows {
    set match [regexp -inline -- [lindex $row 0] $name]
    if {[llength $match]} { lappend found [list $row [lrange $match 1 end]] }
  }
  return $found
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_def $::env(GATE_TREE_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: no design in $::env(GATE_TREE_DEF)"
  exit 1
}
if {[info exists ::env(MUTATE)]} { source $::env(MUTATE) }
puts "read: $::env(GATE_TREE_DEF), map $map_file, [llength $gate_rows] gate, [llength $macro_rows] macro and [llength $flop_rows] flop rows"

# cell kinds: buffer and inverter by their Liberty function
set kinds {}
proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} { return [dict get $kinds $name] }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
    set kind buffer
  } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    set kind register
  } else {
    set kind other
  }
  dict set kinds $name $kind
  return $kind
}
proc plain {name} { string map {\\ {}} $name }
proc gate_instance {cell} { regsub {\.g_(small|large)\.u_icg$} [plain [$cell getName]] {} }

# A clock net traced up to its source: through buffers and inverters to the nearest clock gate,
# and from the gate's CLK on to the clock port or a tie cell. Each net is traced once.
set traced {}
proc trace_clock {net} {
  global traced
  set name [$net getName]
  if {[dict exists $traced $name]} {
    set result [dict get $traced $name]
    if {$result eq "busy"} { return {error "loop through net $name"} }
    return $result
  }
  dict set traced $name busy
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { $bterm getName } else continue }]
  set result [dict create gate "" cell "" port "" tie 0 inversions 0 buffers 0 error ""]
  if {[llength $drivers] + [llength $ports] != 1} {
    dict set result error "net [plain $name] has [llength $drivers] cell and [llength $ports] port drivers"
  } elseif {[llength $ports]} {
    dict set result port [lindex $ports 0]
  } else {
    set cell [[lindex $drivers 0] getInst]
    set kind [kind_of [$cell getMaster]]
    if {$kind in {buffer inverter}} {
      set inputs [lmap iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        dict set result error "[plain [$cell getName]] has no single connected input"
      } else {
        set result [trace_clock [[lindex $inputs 0] getNet]]
        dict incr result buffers
        if {$kind eq "inverter"} { dict incr result inversions }
      }
    } elseif {$kind eq "gate" && [[$cell findITerm GCLK] getNet] eq $net} {
      set clock [$cell findITerm CLK]
      if {[$clock getNet] eq "NULL"} {
        dict set result error "gate [plain [$cell getName]] has no clock"
      } else {
        set above [trace_clock [$clock getNet]]
        if {[dict get $above gate] ne ""} {
          dict set result error "gate [gate_instance $cell] stands behind gate [dict get $above gate]"
        } else {
          set result $above
          dict set result gate [gate_instance $cell]
          dict set result cell $cell
          dict set result buffers 0
        }
      }
    } elseif {$kind eq "tie"} {
      dict set result tie 1
    } else {
      dict set result error "net [plain $name] is driven by [plain [$cell getName]] ([[$cell getMaster] getName])"
    }
  }
  dict set traced $name $result
  return $result
}

# a data net traced up through buffers and inverters to the net that a port or another cell drives
proc trace_data {net} {
  set buffers 0
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]
    if {[llength $drivers] != 1 || [llength $ports]} break
    set cell [[lindex $drivers 0] getInst]
    set kind [kind_of [$cell getMaster]]
    if {$kind ni {buffer inverter}} break
    set inputs [lmap iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
    if {$kind eq "inverter"} { incr inversions }
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
  return [list $net [expr {$inversions % 2}] $buffers]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
  return "net [plain [$net getName]] with no driver"
}

# cells by kind
set gate_cells {}
set macros {}
set registers {}
foreach inst [$block getInsts] {
  switch [kind_of [$inst getMaster]] {
    gate { lappend gate_cells $inst }
    macro { lappend macros $inst }
    register { lappend registers $inst }
  }
}

# gates: each in the map once, its clock from the row's port with no gate above, SE on scan_en
set gates {}
set spare_gates 0
set copies {}
foreach cell $gate_cells {
  set instance [gate_instance $cell]
  set found [lookup $gate_rows $instance]
  if {![llength $found]} {
    set clock [[$cell findITerm CLK] getNet]
    set output [[$cell findITerm GCLK] getNet]
    if {[regexp {^spare_[0-9]+_} $instance] && $clock ne "NULL" && [dict get [trace_clock $clock] tie] && ($output eq "NULL" || [llength [$output getITerms]] == 1)} {
      incr spare_gates
    } else {
      fail "gate $instance ([[$cell getMaster] getName]) is in no gate row"
    }
    continue
  }
  if {[llength $found] > 1} {
    fail "gate $instance matches [llength $found] gate rows"
    continue
  }
  if {[dict exists $gates $instance]} {
    fail "gate $instance has two cells"
    continue
  }
  lassign [lindex $found 0] row
  lassign $row - - pattern port flops - line
  dict incr copies $line
  dict set gates $instance [dict create cell $cell port $port flops $flops count 0 above 0 buffers 0 line $line]
  set clock [[$cell findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    fail "gate $instance has no clock"
    continue
  }
  set source [trace_clock $clock]
  dict set gates $instance above [dict get $source buffers]
  if {[dict get $source error] ne ""} {
    fail "gate $instance: [dict get $source error]"
  } elseif {[dict get $source port] ne $port || [dict get $source inversions] % 2} {
    fail "gate $instance is clocked from [expr {[dict get $source tie] ? "a tie cell" : [dict get $source port]}] with [dict get $source inversions] inversions, the map gives $port"
  }
  set enable [[$cell findITerm SE] getNet]
  if {$enable ne "NULL"} { lassign [trace_data $enable] enable parity }
  if {$enable eq "NULL" || $parity || "scan_en" ni [lmap bterm [$enable getBTerms] { $bterm getName }]} {
    fail "gate $instance does not take scan_en on SE"
  }
}
foreach row $gate_rows {
  lassign $row - - pattern port flops count line
  set found [expr {[dict exists $copies $line] ? [dict get $copies $line] : 0}]
  if {$found != $count} { fail "gate row $pattern: $found gates found, $count in the map" }
}

# flops: each clock pin traced to the gate or port that its register's row gives
set per_port {}
set tied 0
set known {}
set report [open $::env(GATE_TREE_REPORT) w]
puts $report "# flop, register, gate or port, buffers below the gate or port"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $registers] {
  set name [plain [$inst getName]]
  set register [regsub {(\[[0-9]+\])+$} [regsub {\$.*$} $name {}] {}]
  if {![dict exists $known $register]} { dict set known $register [lookup $flop_rows $register] }
  set found [dict get $known $register]
  if {[llength $found] != 1} {
    fail "flop $name (register $register) matches [llength $found] flop rows"
    continue
  }
  lassign [lindex $found 0] row values
  set target [bind [lindex $row 3] [lindex $row 1] $values]
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} {
    fail "flop $name has no clock"
    continue
  }
  set source [trace_clock [$clock getNet]]
  set reached [expr {[dict get $source tie] ? "tie" : ([dict get $source gate] ne "" ? [dict get $source gate] : [dict get $source port])}]
  puts $report "$name $register $reached [dict get $source buffers]"
  if {[dict get $source error] ne ""} {
    fail "flop $name: [dict get $source error]"
  } elseif {$reached ne $target} {
    fail "flop $name is clocked by $reached, the map gives $target (line [lindex $row end])"
  } elseif {[dict get $source inversions] % 2} {
    fail "flop $name sees its clock inverted"
  } elseif {$target eq "tie"} {
    incr tied
  } elseif {[dict get $source gate] ne ""} {
    dict set gates $target count [expr {[dict get $gates $target count] + 1}]
    if {[dict get $source buffers] > [dict get $gates $target buffers]} { dict set gates $target buffers [dict get $source buffers] }
  } else {
    dict incr per_port $target
  }
}
close $report

# macros: clock through their own gate, whose ENA takes the net on ce_in
set macro_lines {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
  set name [plain [$inst getName]]
  set found [lookup $macro_rows $name]
  if {[llength $found] != 1} {
    fail "macro $name matches [llength $found] macro rows"
    continue
  }
  lassign [lindex $found 0] row values
  set target [bind [lindex $row 3] [lindex $row 1] $values]
  set clock [$inst findITerm clk]
  set enable [$inst findITerm ce_in]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
    fail "macro $name has no connected clk or ce_in"
    continue
  }
  set source [trace_clock [$clock getNet]]
  if {[dict get $source error] ne ""} {
    fail "macro $name: [dict get $source error]"
    continue
  }
  if {[dict get $source gate] ne $target || [dict get $source inversions] % 2} {
    fail "macro $name is clocked by [expr {[dict get $source gate] ne "" ? [dict get $source gate] : "no gate"}], the map gives $target"
    continue
  }
  set ena [[[dict get $source cell] findITerm ENA] getNet]
  if {$ena eq "NULL"} {
    fail "gate $target has no enable"
    continue
  }
  dict set gates $target buffers [dict get $source buffers]
  lassign [trace_data $ena] ena_net ena_parity ena_buffers
  lassign [trace_data [$enable getNet]] ce_net ce_parity ce_buffers
  if {$ena_net ne $ce_net || $ena_parity != $ce_parity} {
    fail "macro $name: ce_in comes from [driver_of $ce_net], its gate's ENA from [driver_of $ena_net]"
    continue
  }
  lappend macro_lines "macro $name: clock through $target, ENA and ce_in from [driver_of $ce_net][expr {$ce_parity ? " inverted" : ""}], buffer levels $ena_buffers and $ce_buffers"
}

# every load of the clock trees below the ports is a clock pin, a buffer, an inverter or a gate's CLK
set sinks 0
set nets {}
foreach port [lsort -unique [concat [lmap row $gate_rows { lindex $row 3 }] [dict keys $per_port]]] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or open"
    continue
  }
  lappend nets [$bterm getNet]
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [kind_of [$cell getMaster]]
    if {($kind eq "register" && $pin eq "CLK") || ($kind eq "macro" && $pin eq "clk")} {
      incr sinks
    } elseif {$kind in {buffer inverter} || ($kind eq "gate" && $pin eq "CLK")} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    } else {
      fail "clock net [plain [$net getName]] reaches [plain [$cell getName]]/$pin"
    }
  }
}

set clocked [expr {[llength $registers] - $tied + [llength $macros]}]
if {$sinks != $clocked} { fail "$sinks clock pins below the ports, $clocked flops and macros clocked" }

# figures
foreach instance [lsort -dictionary [dict keys $gates]] {
  set gate [dict get $gates $instance]
  set cell [dict get $gate cell]
  set count [dict get $gate count]
  set flops [dict get $gate flops]
  puts [format "gate %-46s %4d flops%s, %s on %s, buffer levels %d above and up to %d below" $instance $count \
    [expr {$count == $flops ? "" : " ($flops in the map)"}] [[$cell getMaster] getName] \
    [dict get $gate port] [dict get $gate above] [dict get $gate buffers]]
  if {$count != $flops} { fail "gate $instance clocks $count flops, the map gives $flops" }
}
foreach line $macro_lines { puts $line }
dict for {port count} $per_port { puts "port $port: $count flops with no gate" }
puts "tie: $tied spare flops and $spare_gates spare gates with the clock pin tied"
set gated [tcl::mathop::+ 0 {*}[lmap {instance data} $gates { dict get $data count }]]
puts "clock sinks below the ports: $sinks"
puts [format "check-gate-tree: %d flops (%d gated, %d ungated, %d spare), %d macros, %d gates, %d failed, %.1f s" \
  [llength $registers] $gated [tcl::mathop::+ 0 {*}[dict values $per_port]] $tied [llength $macros] [dict size $gates] $faults \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$faults} { exit 1 }
