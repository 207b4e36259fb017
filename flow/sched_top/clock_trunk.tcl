source flow/lib/layout.tcl

# SLICE CLOCK TRUNK
# The tree builder would hang the slices on a macro tree and balance the top's registers to their
# views coarsely. The slices' clock pins therefore come off the net with the SRAMs' before the tree
# is built, and go back on a trunk of our own after it: an H-tree along the south channel, from a
# root beside the clock port to a buffer under each slice pin, the leaves on a row above the trunk's. The top's tree is then delayed until
# its registers arrive with the slices' registers.
rename detach_clock_pins detach_macro_clock_pins
rename attach_clock_pins attach_clock_pins_to_leaves

proc detach_clock_pins {masters} {
    set detached [detach_macro_clock_pins $masters]
    foreach name $::clock_block_pins {
        lassign [split $name /] instance pin
        set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
    }
    return $detached
}

proc attach_clock_pins {detached buffers} {
    set macro_pins {}
    set slice_pins {}
    foreach {iterm net} $detached {
        if {[[$iterm getInst] getName] in $::clock_block_instances} {
            lappend slice_pins $iterm $net
        } else {
            lappend macro_pins $iterm $net
        }
    }
    attach_clock_pins_to_leaves $macro_pins $buffers
    if {![llength $slice_pins]} {
        error "no slice clock pins were taken off the tree"
    }
    build_slice_trunk $slice_pins
    set ::clock_tree_built 1
    balance_slice_trunk $::clock_balance_corners
}

proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_trunk_buffer]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers from x0 to x1 at most clock_trunk_segment apart, or count of them, the last one at x1.
# Returns its output.
proc trunk_run {name x0 x1 y input {count 0}} {
    if {$count == 0} {
        set count [trunk_buffer_count $x0 $x1]
    }
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set net [trunk_buffer ${name}_$index $x $y $net]
    }
    return $net
}

proc trunk_buffer_count {x0 x1} {
    return [expr {max(1, int(ceil(abs($x1 - $x0) / $::clock_trunk_segment)))}]
}

proc build_slice_trunk {slice_pins} {
    set block [ord::get_db_block]
    set port [$block findBTerm core_clk]
    set root_net [$port getNet]
    set port_x [microns [[$port getBBox] xCenter]]
    set y [expr {[microns [[$block getCoreArea] yMin]] + $::clock_trunk_height}]

    set pins {}
    foreach {iterm net} $slice_pins {
        lappend pins [list [microns [[$iterm getBBox] xCenter]] $iterm]
    }
    set pins [lsort -real -index 0 $pins]
    if {[llength $pins] != 4} {
        error "the trunk expects four slice clock pins, found [llength $pins]"
    }

    set top_loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend top_loads $iterm
        }
    }

    set root [trunk_buffer clock_trunk_root $port_x $y $root_net]
    set lengths {}
    set counts {}
    foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
        lassign [lindex $pair 0] near_x
        lassign [lindex $pair 1] far_x
        set middle [expr {($near_x + $far_x) / 2}]
        set branch [trunk_run clock_trunk_$side $port_x $middle $y $root]
        foreach pin $pair {
            lassign $pin pin_x iterm
            set slice [[$iterm getInst] getName]
            set leaf [trunk_run clock_trunk_$slice $middle $pin_x [expr {$y + $::clock_trunk_leaf_offset}] $branch]
            $iterm connect $leaf
            lappend lengths [expr {abs($middle - $port_x) + abs($pin_x - $middle)}]
            lappend counts [expr {[trunk_buffer_count $port_x $middle] + [trunk_buffer_count $middle $pin_x]}]
        }
    }

    # REPLICA
    # The top's tree hangs on a copy of the trunk path: as many buffers of the same master and as
    # much wire, laid out west along the channel and back to the port, on rows of its own. Both
    # sides of the balance then hold the same cells and wires, which change alike from corner to
    # corner and from estimate to extraction. Balanced behind 14 BUFx4 instead, the top's
    # registers came 44 ps after the slices' at the slow corner and 4 ps before them at fast.
    set length [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    set count [tcl::mathfunc::max {*}$counts]
    set out_count [expr {($count + 1) / 2}]
    set turn_x [expr {$port_x - $length / 2}]
    set replica [trunk_buffer clock_replica_root $port_x [expr {$y - $::clock_replica_offset}] $root_net]
    set replica [trunk_run clock_replica_out $port_x $turn_x [expr {$y - $::clock_replica_offset}] $replica \
        $out_count]
    set replica [trunk_run clock_replica_back $turn_x $port_x [expr {$y + $::clock_replica_offset}] $replica \
        [expr {$count - $out_count}]]
    foreach iterm $top_loads {
        $iterm disconnect
        $iterm connect $replica
    }
    set ::clock_replica_net [$replica getName]
    global_connect
    puts [format "build_slice_trunk: %d slice clock pins on the trunk, %.1f um and %d buffers to each;\
        the replica has %d buffers over %.1f um" [llength $pins] $length $count $count $length]
}

# BALANCE
# The slices' registers arrive at the trunk's latency plus the slice's own mean register latency,
# taken from its timing view. The top's tree is delayed by buffers ahead of its root, or the trunk
# ahead of its own root, until the slices arrive between clock_balance_target and one delay
# buffer more after the top's registers at the slow corner. The replica makes the two sides change
# alike across corners, and the fast corner's gap is reported for hold. The target is positive
# because the routed trial of run 3 put the top's registers 10 ps later against the slices at slow
# than this placement estimate did (-14.1 ps against -3.6 ps), and the top's inputs into the
# slices were the setup misses of run 2.
proc slice_register_latency {corner} {
    set file $::env(FLOW_BUILD)/sched_slice/abstract/sched_slice_$corner.latency
    set handle [open $file]
    set latency [string trim [read $handle]]
    close $handle
    return $latency
}

proc clock_arrival_at {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc slice_and_top_latency {corner {parasitics placement}} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -$parasitics
    sta::worst_slack_cmd max
    set slice 0.0
    foreach pin $::clock_block_pins {
        set slice [expr {$slice + [clock_arrival_at $pin $corner]}]
    }
    set slice [expr {$slice / [llength $::clock_block_pins] + [slice_register_latency $corner]}]
    set top [mean_clock_arrival core_clk $corner]
    return [list $slice $top]
}

proc balance_slice_trunk {corners} {
    set block [ord::get_db_block]
    set port [$block findBTerm core_clk]
    set port_x [microns [[$port getBBox] xCenter]]
    set y [expr {[microns [[$block getCoreArea] yMin]] + $::clock_trunk_height}]

    # Each side takes its delay buffers between its source net and its loads.
    set top_net [$block findNet $::clock_replica_net]
    set top_loads {}
    foreach iterm [$top_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend top_loads $iterm
        }
    }
    set trunk_net [$port getNet]
    set trunk_loads [list [[$block findInst clock_trunk_root] findITerm A]]

    set balance_corner [lindex $corners 0]
    set trunk_delayed 0
    for {set count 0} {$count < 40} {incr count} {
        foreach corner $corners {
            lassign [slice_and_top_latency $corner] slice top
            puts [format "balance_slice_trunk: slices %.1f ps, top %.1f ps at %s" $slice $top $corner]
            if {$corner eq $balance_corner} {
                set gap [expr {$slice - $top}]
            }
        }
        # The top's side takes delay buffers while the slices are more than a window late, then
        # the trunk while they are early, so the gap ends at or above the target.
        if {$gap >= $::clock_balance_target + $::clock_balance_window && !$trunk_delayed} {
            set side top
        } elseif {$gap < $::clock_balance_target} {
            set side trunk
            set trunk_delayed 1
        } else {
            break
        }

        set master [[ord::get_db] findMaster $::clock_delay_buffer]
        set inst [odb::dbInst_create $block $master clock_delay_$count]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block clock_delay_${count}_net]
        $output setSigType CLOCK
        if {$side eq "top"} {
            $inst setLocation [dbu [expr {$port_x + 1.0}]] [dbu [expr {$y + $::clock_replica_offset}]]
            set loads $top_loads
            set source $top_net
            set top_loads [list [$inst findITerm A]]
        } else {
            $inst setLocation [dbu [expr {$port_x + 1.0}]] [dbu $y]
            set loads $trunk_loads
            set source $trunk_net
            set trunk_loads [list [$inst findITerm A]]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $output
    }
    global_connect
    if {$gap < $::clock_balance_target} {
        error "balance_slice_trunk: the slices arrive $gap ps after the top at $balance_corner"
    }
    puts [format "balance_slice_trunk: slices %.1f ps after the top at %s, %d delay buffers" \
        $gap $balance_corner $count]
}
