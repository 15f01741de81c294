# eight buffers in series before the clock pin of one core register
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *u_lane* [$inst getName]]} break
}
set clock_pin [$inst findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$inst getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set cell [odb::dbInst_create $block $buffer "long_branch_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "long_branch_net_$stage"]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "mutated: eight buffers before [$inst getName]/CLK"
