# the enable of payload bank 1's gate taken from bank 2's ce_in net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_store.g_bank\[1\].u_payload.u_gate.*} $name]} { set gate $inst }
  if {$name eq {u_store.g_bank[2].u_payload.u_macro}} { set macro $inst }
}
set other [[$macro findITerm ce_in] getNet]
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect $other
puts "mutated: [string map {\\ {}} [$gate getName]]/ENA moved onto net [$other getName], the ce_in of [string map {\\ {}} [$macro getName]]"
