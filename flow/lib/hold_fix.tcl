source flow/lib/database.tcl
source flow/lib/clock_tree.tcl
source flow/$level/clock.tcl

# LAST HOLD REPAIR ON THE ROUTED DATABASE
# The ECO stage repairs on the routed wires of the stage before it. A net that its repair_design
# or setup repair splits keeps its name and so its old extracted parasitics, with all of its former
# loads' wire: at the top, a register output that had 19.6 fF before its functional loads went
# behind a buffer still read so, its remaining scan-in load looked 27 ps from a hold miss, and the
# routed net (1.3 fF) missed hold by 5.3 ps at sign-off. This stage reads the ECO stage's own
# extracted wires, repairs hold alone with setup kept, and routes only if a cell changed.
# The 8 ps margin covers the 4 to 6 ps by which flat timing reads hold across a level's edge
# worse than the level alone.
set hold_fix_margin_ps 8

set stage 5_hold
open_stage 5_eco
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_eco.spef
}
set ::clock_tree_built 1
read_constraints func
set_cell_restrictions
foreach cell $hold_cells {
    unset_dont_use [get_lib_cells */$cell]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
report_stage ${stage}_before

# The clock tree stays as it is: its nets and the cells that drive them are kept from the repair,
# and no cell on a clock net may change. The registers are not marked, since the repair can't put
# a buffer in front of a kept cell's input, and the legalizer below moves none of them.
set block [ord::get_db_block]
set clock_cells {}
set clock_drivers {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        lappend clock_cells [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend clock_drivers [$iterm getInst]
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
set clock_drivers [lsort -unique $clock_drivers]
foreach inst $clock_drivers {
    $inst setDoNotTouch 1
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Scan paths are repaired too, with the test ports free, as in the ECO stage.
global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_timing -hold -hold_margin $hold_fix_margin_ps
set_case_analysis 0 [get_ports $test_ports]

set locked {}
foreach inst [$block getInsts] {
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

set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    dict set changed_cells $name $inst
}
foreach inst $clock_cells {
    if {[dict exists $changed_cells [$inst getName]]} {
        check_failed "clock cell [$inst getName] was changed"
    }
}
report_stage ${stage}_repaired
puts "hold_fix: [dict size $changed_cells] cells changed"

# ROUTE
# With no cell changed, the ECO stage's database goes on unchanged, as a copy of its file.
if {[dict size $changed_cells]} {
    set changed_nets {}
    dict for {name inst} $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    # Kept wires that end on an M2 pin shape across a gcell line stop detailed_route with
    # DRT-1231 (see the ECO stage), so those nets are routed again too.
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
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set key [$master getName]/[[$iterm getMTerm] getName]
            if {![dict exists $m2_shapes $key]} continue
            lassign [$inst getLocation] x y
            set crossing 0
            foreach box [dict get $m2_shapes $key] {
                lassign $box x0 y0 x1 y1
                if {[$inst getOrient] in {MX R180}} {
                    lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
                }
                if {[$inst getOrient] in {MY R180}} {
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
                break
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "hold_fix: [dict size $changed_nets] nets routed again"
    global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
    set_thread_count $route_threads
    detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 30
}

if {[llength $::check_failures]} {
    finish_checks $stage
}
if {[dict size $changed_cells]} {
    foreach inst $clock_drivers {
        $inst setDoNotTouch 0
    }
    foreach net $clock_nets {
        $net setDoNotTouch 0
    }
    save_stage $stage
} else {
    file copy -force $build_dir/5_eco.odb $build_dir/$stage.odb.part
    file rename -force $build_dir/$stage.odb.part $build_dir/$stage.odb
}
