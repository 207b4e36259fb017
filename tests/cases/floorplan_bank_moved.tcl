# Expected: FAIL macro placement: 7 macros, 1 away from floorplan.tcl
set bank [lindex [instances_of fakeram7_64x28] 2]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [dbu 5.0]}] $y
$bank setPlacementStatus FIRM
