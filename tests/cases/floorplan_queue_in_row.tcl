# the queue moved down into the payload row and the west payload pair's channel narrowed by 2 um
set queue [lindex [lmap i [$block getInsts] { if {[[$i getMaster] getName] eq "fakeram7_64x256"} { set i } else continue }] 0]
set location [$queue getLocation]
$queue setPlacementStatus PLACED
$queue setLocation [lindex $location 0] [$core yMin]
set payload [lindex [lsort -dictionary [lmap i [$block getInsts] { if {[string match *payload* [$i getName]] && [[$i getMaster] isBlock]} { $i getName } else continue }]] 1]
set macro [$block findInst $payload]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[lindex $location 0] - 2000}] [lindex $location 1]
