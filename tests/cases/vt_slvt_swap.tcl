# every second RVT or LVT cell becomes its SLVT twin, about half the block
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
  if {[incr index] % 2} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} { $inst swapMaster $master }
}
