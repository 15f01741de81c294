# a record macro turned the wrong way and a result pin moved to the north edge
set macro [lindex [lsort -dictionary [lmap i [$block getInsts] { if {[string match *record* [$i getName]]} { $i getName } else continue }]] 0]
set record [$block findInst $macro]
$record setPlacementStatus PLACED
$record setOrient R0
set pin [lindex [[$block findBTerm {result_in_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 70000 [expr {[$die yMax] - 200}] 70024 [$die yMax]
