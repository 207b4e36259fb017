# MACRO CLOCK PINS
# Returns {iterm net ...} for the clock pin of every instance of the given masters.
proc detach_clock_pins {masters} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "clk"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached $iterm $net
            $iterm disconnect
        }
    }
    puts "detach_clock_pins: [expr {[llength $detached] / 2}] clock pins taken off the tree"
    return $detached
}

# Nets of the tree below a root net that drive sinks, found through the tree's buffers.
proc clock_leaf_nets {root buffers} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $buffers} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "net [$net getName] has no driver"
}

# Each pin joins the leaf net, under its own root net, whose driver stands nearest.
proc attach_clock_pins {detached buffers} {
    set leaves_of {}
    foreach {iterm root} $detached {
        set name [$root getName]
        if {![dict exists $leaves_of $name]} {
            dict set leaves_of $name [clock_leaf_nets $root $buffers]
        }
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf [dict get $leaves_of $name] {
            lassign [net_driver_location $leaf] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no leaf net under [$root getName] for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        puts "attach_clock_pins: [[$iterm getInst] getName] on [$best getName]"
    }
}

# CLOCK REPORT
# Latency and skew of each clock at the slow and fast corner.
proc report_clock_tree {stage} {
    set file $::build_dir/reports/${stage}_clock.rpt
    foreach corner $::corners {
        tee -file $file -append -quiet [list report_clock_skew -scenes $corner -include_internal_latency]
        tee -file $file -append -quiet [list report_clock_latency -scenes $corner -include_internal_latency]
    }
}
