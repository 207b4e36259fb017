source flow/lib/database.tcl
source flow/lib/clock_tree.tcl
source flow/$level/clock.tcl
source flow/$level/eco_800.tcl

# SETUP
# The round starts from a routed and filled database with its extracted parasitics, read back for
# each corner.
set stage $::env(ECO_STAGE)
set input_dir $::env(ECO_INPUT)
read_libraries $corners
read_db $input_dir/final.odb
set_parasitic_rc
foreach corner $corners {
    read_spef -corner $corner $input_dir/final.spef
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

# INPUT BUDGETS
# A level's settings can repair an input against a later arrival than its budget, where the level
# above sees it so. The repaired figures below include them, the final ones do not.
set clock [lindex $clock_ports 0]
foreach {port share} $eco_input_budgets {
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {$share * $::env(CORE_PERIOD_PS)}] \
        [get_ports $port]
}

# FROZEN CLOCK TREE
# Every clock net and every cell on one, its registers, clock gates and SRAMs included, is kept out
# of the repair. A resized or moved register would change its leaf wire and its clock arrival.
set block [ord::get_db_block]
set clock_cells {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        lappend clock_cells [$iterm getInst]
    }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
foreach net $clock_nets {
    $net setDoNotTouch 1
}
puts "eco: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets kept"

# START STATE
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Setup is repaired by sizing and threshold swaps only. A rebuffered net needs the global route of
# its tree, which this session has only for nets that it routes itself (RSZ-0074), and buffer
# removal, cloning and pin swaps are no part of a timing round.
set setup_moves {vt_swap,sizeup}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -max_utilization $eco_max_utilization
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 \
    -max_utilization $eco_max_utilization -sequence $setup_moves \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
# A hold buffer goes in front of a register's or a macro's data pin, which the resizer refuses while
# the cell is kept: on the top's round on top run 13 it stopped with RSZ-3009 at a scan stitch into
# u_sequencer/new_time[0], whose driver also feeds a repair buffer. For the hold repair the
# sequential cells and macros are released, while the clock nets and the tree's buffers stay kept;
# the check below still fails any clock cell that the repair changed.
set clock_sinks {}
foreach inst $clock_cells {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend clock_sinks $inst
    }
}
unset_case_analysis [get_ports $test_ports]
foreach inst $clock_sinks {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -allow_setup_violations \
    -max_utilization $eco_max_utilization
foreach inst $clock_sinks {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 \
    -max_utilization $eco_max_utilization -sequence $setup_moves \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap

# LEGALIZATION
# Cells that the repair left as they were are locked, so that only new and resized cells move.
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
report_stage ${stage}_repaired

# CHANGED CELLS AND NETS
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    dict set changed_cells $name $inst
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
if {$removed} {
    check_failed "$removed cells were removed, which a timing round must not do"
}
foreach inst $clock_cells {
    if {[dict exists $changed_cells [$inst getName]]} {
        check_failed "clock cell [$inst getName] was changed"
    }
}

set changed_nets {}
dict for {name inst} $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set moved_nets [dict size $changed_nets]

# The nets that the input's route left markers on are routed again too.
set markers [open $::env(ECO_MARKERS)]
foreach line [split [read $markers] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco_round: no net $name, named by a route marker"
        }
        dict set changed_nets [$net getName] $net
    }
}
close $markers

# KEPT WIRES ON M2 PIN SHAPES
# detailed_route looks for a kept wire's pin where the wire ends, and stops with DRT-1231 when
# that route box holds none of the pin's access points. It happens where a kept wire lands on the
# far end of an M2 pin shape that spans two gcells (the scan enable of SDFHx1), so every kept net
# with a pin shape across a gcell line is routed again.
proc m2_pin_shapes {} {
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set shapes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne $m2} continue
                        dict lappend shapes [$master getName]/[$mterm getName] \
                            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    return $shapes
}

proc crosses_gcell_line {inst box grid_x grid_y} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    foreach line $grid_x {
        if {$line >= $x + $x0 && $line <= $x + $x1} {
            return 1
        }
    }
    foreach line $grid_y {
        if {$line >= $y + $y0 && $line <= $y + $y1} {
            return 1
        }
    }
    return 0
}

set shapes [m2_pin_shapes]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set m2_nets 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $shapes $key]} continue
        set crossing 0
        foreach box [dict get $shapes $key] {
            if {[crosses_gcell_line $inst $box $grid_x $grid_y]} {
                set crossing 1
                break
            }
        }
        if {$crossing} {
            dict set changed_nets [$net getName] $net
            incr m2_nets
            break
        }
    }
}

# INCREMENTAL ROUTE
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_cells] cells changed, $moved_nets of their nets, $m2_nets nets on\
    M2 pin shapes and the marked nets routed again, [dict size $changed_nets] in all"
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

set_thread_count $eco_route_threads
detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 30

foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
foreach net $clock_nets {
    $net setDoNotTouch 0
}
check_legal_placement
if {[llength $::check_failures]} {
    finish_checks $stage
}
save_stage $stage
