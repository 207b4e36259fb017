# Level: sched_top
# Expected: FAIL SLVT share sched_top: 3[0-9]\.[0-9]+ %
# Every third of the top's standard cells takes its SLVT twin.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base] || [incr count] % 3} continue
    set twin [[ord::get_db] findMaster ${base}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
