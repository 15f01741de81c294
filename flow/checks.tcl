# checks that stop the flow

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# every endpoint constrained, no clockless register, no loop. Spare flops have their clock pin
# on a tie cell until an ECO uses them, so they alone may stand unclocked.
proc check_constraints {} {
  with_output_to_variable found {check_setup -verbose}
  set kept {}
  set spares 0
  foreach line [split $found \n] {
    if {[regexp {^\s+spare_[0-9]+_[a-z0-9]+/CLK$} $line]} {
      incr spares
    } else {
      lappend kept $line
    }
  }
  set found {}
  foreach line $kept next [lrange $kept 1 end] {
    if {[regexp {unclocked register/latch pins} $line] && ![regexp {^\s+\S} $next]} continue
    lappend found $line
  }
  set found [join $found \n]
  if {$spares} { puts "check_setup: $spares unclocked spare flop clock pins" }
  if {[string trim $found] ne ""} {
    puts $found
    flow_fail "check_setup is not clean"
  }
}

# every object query in the constraints matches something
proc check_sdc_queries {files} {
  set empty {}
  foreach file $files {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {- kind patterns} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells)\s+([^\]]+)\]} $text] {
      if {[string match {*$*} $patterns]} continue
      foreach pattern [string trim $patterns "{} "] {
        if {[llength [get_$kind -quiet $pattern]] == 0} { lappend empty "$file: get_$kind $pattern" }
      }
    }
  }
  if {[llength $empty]} {
    puts [join $empty \n]
    flow_fail "[llength $empty] constraint queries match nothing"
  }
}

# offset of a macro's M4 pins from the M4 tracks
proc off_track {inst} {
  set block [ord::get_db_block]
  set box [[$inst findITerm {addr_in[0]}] getBBox]
  lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] origin count step
  expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}
}

# macros inside the core, on the site grid, pins on track, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    if {[off_track $inst]} { lappend faults "$name has its pins off the M4 tracks" }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    flow_fail "[llength $faults] macro placement faults"
  }
}

# every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 19] \n]
    flow_fail "[llength $open] supply pins are not connected"
  }
}
