# Expected: FAIL chains: stitched, scan_in\[0\] 520 \(over 500\)
set block [ord::get_db_block]

# UNSTITCH
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
    }
}

# ONE LONG CHAIN
set net [[$block findBTerm scan_in\[0\]] getNet]
set count 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
    if {[incr count] == 520} break
}
[$block findBTerm scan_out\[0\]] connect $net
