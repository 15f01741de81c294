# the lowest bit of the store's record register clocked from a leaf of the snapshot gate's tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_store.record\[0\]$*} $name]} { set moved $inst }
  if {[string match {u_status.snapshot\[0\]$*} $name]} { set snapshot $inst }
}
set leaf [[$snapshot findITerm CLK] getNet]
set clock [$moved findITerm CLK]
$clock disconnect
$clock connect $leaf
puts "mutated: [string map {\\ {}} [$moved getName]]/CLK moved onto net [$leaf getName], the clock of [string map {\\ {}} [$snapshot getName]]"
