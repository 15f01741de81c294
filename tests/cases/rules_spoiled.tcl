# three planted faults, one for each rule
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]

# (a) a long M3 wire on the net of the core clock port
set net [[$block findBTerm core_clk] getNet]
lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5000}] $y
$encoder end

# (b) an inverter right against the east side of a scan flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set intruder [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] padding_intruder]
$intruder setOrient [$inst getOrient]
$intruder setLocation [[$inst getBBox] xMax] [[$inst getBBox] yMin]
$intruder setPlacementStatus PLACED

# (c) a VDD strap piece on the third reserved M7 track
set reserved [lsort -integer [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  expr {([$box xMin] + [$box xMax]) / 2}
}]]
set x [lindex $reserved 2]
odb::dbSBox_create [odb::dbSWire_create [$block findNet VDD] ROUTED] $m7 [expr {$x - 16}] 50000 [expr {$x + 16}] 52000 STRIPE
puts "mutated: M3 wire on [$net getName], padding_intruder beside [$inst getName], VDD on the M7 track at $x"
