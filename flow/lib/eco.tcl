source flow/lib/database.tcl
source flow/lib/clock_tree.tcl
source flow/$level/clock.tcl

# SETUP
open_stage 5_route
set ::clock_tree_built 1
set_cell_restrictions
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# EXTRACTED PARASITICS
# The repair works from the routed wires, extracted in a session of their own and read back for
# each corner.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_route.spef
}
read_constraints func
report_stage 5_eco_before

# USEFUL SKEW
# A level's ECO file can name registers whose clock pins go up the tree by some buffer levels,
# for a launch that is earlier than the tree gives.
proc move_clock_pins_up {pattern levels} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {$driver eq ""} {
                error "move_clock_pins_up: [$net getName] has no driving cell"
            }
            lappend moved $net
            set net [[[$driver getInst] findITerm A] getNet]
        }
        $iterm disconnect
        $iterm connect $net
        lappend moved $net
        puts "move_clock_pins_up: [$inst getName] to [$net getName]"
    }
    if {![llength $moved]} {
        error "move_clock_pins_up: no register matches $pattern"
    }
    return [lsort -unique $moved]
}

set clock_moved_nets {}
set clock_early_registers {}
set eco_keep_hold_buffers 0
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}
foreach {pattern levels} $clock_early_registers {
    lappend clock_moved_nets {*}[move_clock_pins_up $pattern $levels]
}

# REPAIR
# Every cell is noted with its master and place, so that the wires of whatever the repair and the
# legalizer change can be taken off and routed again.
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The test ports are free for repair_design too, as at placement. Held by case analysis, the
# test-enable net is constant, and repair leaves it alone.
# KEPT HOLD BUFFERS
# With eco_keep_hold_buffers set in the level's ECO file (read above), the hold buffers of the earlier stages
# and their output nets are kept from repair_design and the setup repair. A resized cell's nets
# are routed again, and in the slice's crowded M4 such a route can detour: in slice run 5c,
# repair_design's 20 % slew margin took twelve mask SRAM write-data hold buffers from HB4xp67 to
# HB1xp67 or BUFx2 on wires whose slew was 260 to 323 ps, and one of their new routes came back
# 81.9 um long round pins 16.8 um apart, at 355.4 ps. A kept buffer's net that is over its limit
# on the routed wires is still split by the slew split below, which leaves the buffer as it is.
# The new hold buffers of the hold repair below join the kept ones for the last setup repair.
proc keep_hold_buffers {flag} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::hold_cells} continue
        $inst setDoNotTouch $flag
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "keep_hold_buffers: hold buffer [$inst getName] has no output net"
        }
        [$output getNet] setDoNotTouch $flag
        incr count
    }
    if {$flag} {
        if {!$count} {
            error "keep_hold_buffers: no hold buffer found"
        }
        puts "eco: $count hold buffers and their output nets kept from repair"
    }
}
if {$eco_keep_hold_buffers} {
    keep_hold_buffers 1
}

global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $repair_slew_margin {*}$repair_design_options

# SLEW ON THE ROUTED WIRES
# repair_design reads some routed nets' slew lower than their extracted wires give. The slice's
# test-enable net (216 um to 39 clock-gate SE pins behind a BUFx16f) kept two SE pins at 331 ps
# against 320 ps through every repair, this one included. On each net with a load over its limit,
# the loads within 5 % of it are grouped by place, and each group gets a buffer halfway from the
# net's driver: a buffer at the group itself still took the long wire's slew at its input (354 ps
# in slice run 5b).
proc slew_violators {} {
    tee -variable report {report_check_types -max_slew -violators -digits 1}
    set violators {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin limit]} {
            lappend violators $pin $limit
        } elseif {$line ni {"" "max slew"} && ![regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
            error "slew_violators: unparsed line: $line"
        }
    }
    return $violators
}
set split_limits {}
if {$eco_keep_hold_buffers} {
    keep_hold_buffers 0
}
foreach {name limit} [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [set iterm [sta::sta_to_db_pin $pin]] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        puts "eco: slew over the limit at $name, not a cell's input, left to the report"
        continue
    }
    set net_name [[$iterm getNet] getName]
    if {![dict exists $split_limits $net_name] || $limit < [dict get $split_limits $net_name]} {
        dict set split_limits $net_name $limit
    }
}
set split_buffer [cell_name BUFx4f [lindex $vt_list 0]]
set split_count 0
set split_group_span [ord::microns_to_dbu 20.0]
dict for {net_name limit} $split_limits {
    set net [[ord::get_db_block] findNet $net_name]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] < 0.95 * $limit} continue
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_x group_y pins
            set count [llength $pins]
            if {abs($x - $group_x / $count) + abs($y - $group_y / $count) <= $split_group_span} {
                lset groups $index [list [expr {$group_x + $x}] [expr {$group_y + $y}] [concat $pins [list $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    foreach group $groups {
        lassign $group group_x group_y pins
        set count [llength $pins]
        set location [list [ord::dbu_to_microns [expr {($driver_x + $group_x / $count) / 2}]] \
            [ord::dbu_to_microns [expr {($driver_y + $group_y / $count) / 2}]]]
        set split_name slew_split_[incr split_count]
        insert_buffer -buffer_cell $split_buffer -net $net_name -load_pins $pins -location $location \
            -buffer_name $split_name -net_name ${split_name}_net
        puts "eco: $count loads of $net_name within 5 % of the slew limit split off at $location"
    }
}
if {$eco_keep_hold_buffers} {
    keep_hold_buffers 1
}
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
# The hold repair only inserts buffers, and stops with RSZ-3009 where a load's net is kept, so the
# hold buffers are free for it.
if {$eco_keep_hold_buffers} {
    keep_hold_buffers 0
}
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $eco_hold_margin_ps -allow_setup_violations
if {$eco_keep_hold_buffers} {
    keep_hold_buffers 1
}
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100
if {$eco_keep_hold_buffers} {
    keep_hold_buffers 0
}

# LEGALIZATION
# Cells that the repair left as they are stay locked, so that only new and resized cells move. A
# neighbour shifted by the legalizer loses its routed nets, and their new routes follow the
# stored guides: in slice run 4, four mask SRAM write-data nets whose hold buffers had moved
# 0.05 to 0.32 um came back 123 to 243 um long, against 17 to 30 um before.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_legal_placement

report_stage 5_eco_repaired

set changed_nets {}
foreach net $clock_moved_nets {
    dict set changed_nets [$net getName] $net
}
set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    dict set changed_cells $name $inst
}
dict for {name inst} $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# The nets that the route stage left markers on are routed again too.
set markers [open $build_dir/reports/5_route_drc.rpt]
foreach line [split [read $markers] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name, named by a route marker"
        }
        dict set changed_nets [$net getName] $net
    }
}
close $markers

# KEPT WIRES ON M2 PIN SHAPES
# detailed_route finds the pins of a kept wire where its ends touch them, and stops with DRT-1231
# when that route box holds none of the pin's access points. A wire that landed on the far end of
# a pin's M2 shape does this: the scan enable M2 of SDFHx1 spans two gcells, and kept scan enable
# wires stopped both ECO routes so. Every kept net on an M2 pin shape that crosses a gcell line is
# therefore routed again.
set m2 [[[ord::get_db] getTech] findLayer M2]
set m2_shapes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m2} continue
                    dict lappend m2_shapes [$master getName]/[$mterm getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set m2_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set key [$master getName]/[[$iterm getMTerm] getName]
        if {![dict exists $m2_shapes $key]} continue
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set crossing 0
        foreach box [dict get $m2_shapes $key] {
            lassign $box x0 y0 x1 y1
            if {$orient in {MX R180}} {
                lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
            }
            foreach line $grid_x {
                if {$line >= $x + $x0 && $line <= $x + $x1} { set crossing 1 }
            }
            foreach line $grid_y {
                if {$line >= $y + $y0 && $line <= $y + $y1} { set crossing 1 }
            }
        }
        if {$crossing} {
            dict set changed_nets [$net getName] $net
            incr m2_nets
            break
        }
    }
}
puts "eco: $m2_nets kept nets on M2 pin shapes across a gcell line"

dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_cells] cells changed, [dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1 -droute_end_iter 30
save_stage 5_eco
