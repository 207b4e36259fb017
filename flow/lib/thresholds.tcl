# THRESHOLD SWAPS
# Each list holds instance and threshold. The thresholds share footprint and pins, so a routed
# cell keeps its wires. A cell already at its threshold is left as it is.
proc swap_thresholds {setting swaps} {
    foreach {name vt} $swaps {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "$setting: no instance $name"
        }
        regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} base
        set master [[ord::get_db] findMaster [cell_name $base $vt]]
        if {$master eq "NULL"} {
            error "$setting: no master [cell_name $base $vt] for $name"
        }
        set old [[$inst getMaster] getName]
        if {$old eq [$master getName]} {
            puts "$setting: $name already $old"
            continue
        }
        if {![$inst swapMaster $master]} {
            error "$setting: $name could not take [$master getName]"
        }
        puts "$setting: $name from $old to [$master getName]"
    }
}
