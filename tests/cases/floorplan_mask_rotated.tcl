# Expected: FAIL macro orientation: .*u_mask_low\.u_macro R0 \(not MY\) pins west \(not east\)
set mask [check::instance *mask_low*]
$mask setPlacementStatus PLACED
$mask setOrient R0
$mask setPlacementStatus FIRM
