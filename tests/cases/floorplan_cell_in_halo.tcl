# Expected: FAIL keep-outs: 1 cells within
set mask [check::instance *mask_high*]
lassign [check::box $mask] x0 y0 x1 y1
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setLocation [dbu [expr {$x0 - 1.0}]] [dbu [expr {($y0 + $y1) / 2}]]
