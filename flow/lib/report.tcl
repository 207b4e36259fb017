# STAGE REPORTS
proc core_area_um2 {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
}

proc instance_area_um2 {inst} {
    set master [$inst getMaster]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Cell figures as the floorplan targets count them: fill and decap aside, taps counted in the utilization.
proc cell_figures {} {
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set flops 0
    set scan_flops 0
    set buffers 0
    array set by_vt {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [instance_area_um2 $inst]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name]} continue
        if {[regexp {^TAPCELL} $name]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            incr by_vt($vt)
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            incr flops
        }
        if {[regexp {^SDF} $name]} {
            incr scan_flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
    }
    set core [core_area_um2]
    set used [expr {$cell_area + $tap_area + $macro_area}]
    return [dict create \
        cells $cells cell_area_um2 $cell_area tap_area_um2 $tap_area macro_area_um2 $macro_area \
        core_area_um2 $core utilization_pct [expr {100.0 * $used / $core}] \
        flops $flops scan_flops $scan_flops buffers $buffers \
        lvt $by_vt(L) rvt $by_vt(R) slvt $by_vt(SL) \
        slvt_pct [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0.0}]]
}

proc timing_figures {} {
    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]
    return [dict create \
        setup_wns_ps [sta::worst_slack -max -scene $slow] \
        setup_tns_ps [sta::total_negative_slack -max -scene $slow] \
        hold_wns_ps [sta::worst_slack -min -scene $fast] \
        max_slew_violations [sta::max_slew_violation_count] \
        max_cap_violations [sta::max_capacitance_violation_count]]
}

proc write_figures {stage figures} {
    set handle [open $::build_dir/reports/$stage.figures w]
    dict for {key value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.2f $value]
        }
        puts $handle [format "%-24s %s" $key $value]
    }
    close $handle
}

# Endpoint list of the slow corner first, then the worst paths in full.
proc report_stage {stage} {
    set slow [lindex $::corners 0]
    set file $::build_dir/reports/$stage.rpt
    set figures [dict merge [cell_figures] [timing_figures]]
    write_figures $stage $figures
    report_checks -path_delay max -scenes $slow -group_path_count 20 -format end > $file
    report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 >> $file
    report_checks -path_delay min -scenes [lindex $::corners end] -group_path_count 5 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
    tee -file $file -append -quiet {report_cell_usage}
    puts "FIGURES $stage"
    dict for {key value} $figures {
        puts [format "  %-24s %s" $key $value]
    }
    return $figures
}
