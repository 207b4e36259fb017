# Level: sched_top
# Expected: FAIL channels: u_slice0 to u_slice1 14\.[0-9]+ um \(wide\)
set slice [instance_matching sched_slice u_slice1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + [dbu 8.0]}] $y
$slice setPlacementStatus FIRM
