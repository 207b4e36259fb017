# Expected: FAIL chains: not stitched, core_clk [0-9]+ flops on 6 chains \(over 500 a chain\)
set scan_chains {core_clk {0 1 2 3 4 5}}

# UNSTITCH
# Every scan input takes its own flop's output again, as before stitching.
foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} continue
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
    }
}
