# two neighbouring bus pins swapped on the west edge, and the queue centred between the pairs
set first [lindex [[$block findBTerm {result_in_data[100]}] getBPins] 0]
set second [lindex [[$block findBTerm {result_in_data[101]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
set second_y [expr {([$second_box yMin] + [$second_box yMax]) / 2}]
foreach {pin box y} [list $first $first_box $second_y $second $second_box $first_y] {
  set layer [$box getTechLayer]
  set half [expr {[$box getDY] / 2}]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
}
set queue [lindex [lmap i [$block getInsts] { if {[[$i getMaster] getName] eq "fakeram7_64x256"} { set i } else continue }] 0]
set location [$queue getLocation]
$queue setPlacementStatus PLACED
$queue setLocation [expr {[lindex $location 0] - 6264}] [lindex $location 1]
