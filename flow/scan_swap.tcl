# each DFFHQN becomes the SDFH of the same drive and Vt, under the same name
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[12]_ASAP7_75t_)} [$master getName] {SDFH\1} twin_name]} continue
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set origin [$inst getOrigin]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  # until the chains are stitched each flop shifts into itself
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
set left [lmap i [$block getInsts] { if {[string match DFF* [[$i getMaster] getName]]} { set i } else continue }]
if {[llength $left]} { flow_fail "[llength $left] flops have no scan twin" }
