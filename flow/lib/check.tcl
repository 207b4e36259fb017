# STAGE CHECKS
# Each check adds its findings to the list, and finish_checks ends the stage with an error if any.
set check_failures {}

proc check_failed {what} {
    lappend ::check_failures $what
    puts "CHECK FAILED: $what"
}

proc fail_on_messages {what messages} {
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
            check_failed "$what: [string trim $line]"
        }
    }
}

proc check_constraints {} {
    tee -variable ::setup_messages {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    foreach line [split $::setup_messages \n] {
        if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
            check_failed "constraints: [string trim $line]"
        }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            check_failed "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid != 0} {
                check_failed "macro $name is off the manufacturing grid"
                break
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_failed "macro $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                    [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                check_failed "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_pins {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            check_failed "port [$bterm getName] is not placed"
        }
    }
}

proc check_legal_placement {} {
    if {[catch {check_placement -verbose} message]} {
        check_failed "placement: $message"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    check_failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            }
        }
    }
    if {$open > 10} {
        check_failed "[expr {$open - 10}] more supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            check_failed "power grid $net: $message"
        }
    }
}

proc finish_checks {stage} {
    if {![llength $::check_failures]} {
        puts "CHECKS PASSED $stage"
        return
    }
    set handle [open $::build_dir/reports/$stage.failures w]
    puts $handle [join $::check_failures \n]
    close $handle
    save_failed_stage $stage
    puts "CHECKS FAILED $stage: [llength $::check_failures]"
    exit 1
}
