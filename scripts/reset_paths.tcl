namespace eval resets {
    variable failures 0

    # Pin, the registers of its synchronizer, and the registers allowed to take the synchronizer's
    # output: the reset tree's first register, which must take it, and the first stage of the
    # synchronizer into the other clock domain, which may. A name that matches no register fails.
    variable domains {
        core_rst_n {
            synchronizer {u_core_rst_sync[./]*}
            tree {rst_tree1$*}
            crossing {u_ahb_bridge/u_core_reset_sync.stage1$*}
        }
        hresetn {
            synchronizer {u_hclk_rst_sync[./]*}
            tree {hclk_rst_tree$*}
            crossing {u_ahb_bridge/u_hclk_reset_sync.stage1$*}
        }
    }
    variable black_boxes {sched_slice}
    variable physical_only {TAPCELL* FILLER* DECAP*}
}

proc resets::report {ok name figure} {
    variable failures
    if {!$ok} {
        incr failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] reset paths $name: $figure"
}

proc resets::finish {} {
    variable failures
    puts "reset_paths $::netlist: [expr {$failures ? "$failures FAILED" : "PASSED"}]"
    exit [expr {$failures ? 1 : 0}]
}

proc resets::capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    if {$status} {
        error [string trim "[string trim $text] $result"]
    }
    return $text
}

# Hierarchy in a flat netlist's escaped names reads as in a hierarchical one.
proc resets::name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc resets::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# SETTINGS
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build
}
source flow/sched_top/setup.tcl
source flow/lib/platform.tcl
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}

# INPUTS
# Only the structure is checked, so one corner's libraries will do.
set netlist [expr {[info exists ::env(RESET_PATHS_NETLIST)] ? $::env(RESET_PATHS_NETLIST) : ""}]
set liberty_files [cell_liberty slow [concat $vt_list $repair_vt_list]]
foreach macro $macros {
    lappend liberty_files [macro_liberty $macro]
}
set missing {}
foreach file [concat $liberty_files [list $netlist]] {
    if {$file eq "" || ![file readable $file]} {
        lappend missing [expr {$file eq "" ? "RESET_PATHS_NETLIST unset" : $file}]
    }
}
if {[llength $missing]} {
    resets::report 0 inputs "[llength $missing] not found ([join $missing {, }])"
    resets::finish
}
resets::report 1 inputs "$netlist, [llength $liberty_files] Liberty files"

# LIBRARIES AND NETLIST
# The slices are linked as black boxes, so the check runs without the slice's build. A reset
# that reaches a slice pin fails like any other endpoint.
source $platform_dir/liberty_suppressions.tcl
proc resets::load {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
    read_verilog $::netlist
    link_design sched_top
}

proc resets::link {} {
    variable black_boxes
    variable physical_only
    if {[catch {capture resets::load} text]} {
        report 0 link "netlist or Liberty not read: [lindex [split $text \n] 0]"
        finish
    }
    set problems {}
    foreach line [split $text \n] {
        if {![regexp {^(Warning|Error)} $line]} continue
        if {![regexp {module (\S+) not found} $line -> master] ||
                ![matches $master [concat $black_boxes $physical_only]]} {
            lappend problems [string trim $line]
        }
    }
    set cells 0
    set boxes 0
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        set master [get_property $inst ref_name]
        if {[get_property $inst liberty_cell] ne "NULL"} {
            incr cells
        } elseif {[matches $master $black_boxes]} {
            incr boxes
        } elseif {![matches $master $physical_only]} {
            lappend problems "[name $inst] ($master) has no view"
        }
    }
    set figure "$cells cells with Liberty, $boxes black boxes ([join $black_boxes {, }])"
    if {[llength $problems]} {
        append figure ", [llength $problems] problems ([join [lrange $problems 0 2] {; }])"
    }
    report [expr {![llength $problems] && $cells > 0}] link $figure
}

resets::link
if {$resets::failures} {
    resets::finish
}

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# This OpenSTA reads the setting as sta_preset_clear_arcs_enabled and takes the older name
# sta_preset_clr_arcs_enabled as a plain variable, which leaves the arcs off. The setting is
# read back, so that a renamed variable stops the check instead of cutting every path.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    resets::report 0 "clear arcs" "OpenSTA did not take sta_preset_clear_arcs_enabled"
    resets::finish
}

# REGISTERS BY NAME
set resets::registers {}
foreach inst [all_registers -cells] {
    dict set resets::registers [resets::name $inst] $inst
}

proc resets::find {patterns exactly_one} {
    variable registers
    set found {}
    foreach pattern $patterns {
        set hits [dict keys $registers $pattern]
        if {![llength $hits] || ($exactly_one && [llength $hits] > 1)} {
            set figure "$pattern matches [llength $hits] registers"
            if {[llength $hits]} {
                append figure " ([join $hits {, }])"
            }
            report 0 names $figure
        }
        lappend found {*}$hits
    }
    return $found
}

# A name that matches no register fails here, and the walk goes on without it.
dict for {port domain} $resets::domains {
    foreach {role exactly_one} {synchronizer 0 tree 1 crossing 1} {
        set found [resets::find [dict get $domain $role] $exactly_one]
        dict set resets::domains $port ${role}_registers $found
    }
}

# WALK
# OpenSTA is used rather than a Yosys query because its Liberty arcs, clear and preset arcs among
# them, and its constants from the case analysis decide exactly which pins a falling reset reaches.
# The walk takes wires and combinational arcs, and clear and preset arcs only at the synchronizer's
# own registers. It stops at a pin with a setup or recovery check, a clock pin, an output port, a
# black box or a dead end, and where the constants switch an arc off.
proc resets::vertex {pin} {
    foreach vertex [$pin vertices] {
        if {$vertex ne "NULL"} {
            return $vertex
        }
    }
    error "[name $pin] has no timing vertex"
}

proc resets::blocked {edge} {
    return [expr {[$edge is_disabled_constant] || [$edge is_disabled_cond_default] ||
                  [$edge is_disabled_constraint] || [$edge is_disabled_preset_clear]}]
}

# Kind of stop at a pin, or empty to go on.
proc resets::stop {vertex} {
    set pin [$vertex pin]
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    if {[[$pin instance] liberty_cell] eq "NULL"} {
        return "black box pin"
    }
    set kind {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {![sta::timing_role_is_check $role] || [blocked $edge]} continue
        if {$role in {setup hold}} {
            set kind "data pin"
        } elseif {$role in {recovery removal} && $kind eq ""} {
            set kind "clear pin"
        }
    }
    $edges finish
    if {$kind ne ""} {
        return $kind
    }
    set arcs 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set role [[$edges next] role]
        if {$role in {{Reg Clk to Q} {Latch En to Q}}} {
            set kind "clock pin"
        } elseif {$role eq {Reg Set/Clr} && $kind eq ""} {
            set kind "clear pin"
        }
        incr arcs
    }
    $edges finish
    if {$kind eq "" && !$arcs} {
        set kind "dead end"
    }
    return $kind
}

# Walks from a list of {vertex origin} and returns a dict: stopping pin -> {kind origin}.
# With clear set, the walk takes the clear and preset arcs of the start vertices.
proc resets::walk {starts clear} {
    set seen {}
    set queue {}
    foreach {vertex origin} $starts {
        dict set seen $vertex $origin
        lappend queue $vertex
    }
    set stops {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set vertex [lindex $queue $index]
        set origin [dict get $seen $vertex]
        set start [expr {$vertex eq $origin}]
        if {!$start} {
            set kind [stop $vertex]
            if {$kind ne ""} {
                dict set stops [$vertex pin] [list $kind $origin]
                continue
            }
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {[sta::timing_role_is_check $role] || [blocked $edge]} continue
            if {$role eq {Reg Set/Clr} && !($clear && $start)} continue
            if {$role ne {Reg Set/Clr} && $clear && $start} continue
            set next [$edge to]
            if {![dict exists $seen $next]} {
                dict set seen $next $origin
                lappend queue $next
            }
        }
        $edges finish
    }
    return $stops
}

# The clear or preset pins of the synchronizer's registers, as {vertex vertex}.
proc resets::clear_pins {instances} {
    set starts {}
    foreach inst $instances {
        foreach pin [get_pins -of_objects $inst] {
            set vertex [vertex $pin]
            set edges [$vertex out_edge_iterator]
            set live 0
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq {Reg Set/Clr} && ![blocked $edge]} {
                    set live 1
                }
            }
            $edges finish
            if {$live} {
                lappend starts $vertex $vertex
            }
        }
    }
    return $starts
}

# ONE RESET PIN
proc resets::check {port} {
    variable domains
    variable registers
    set synchronizer [dict get $domains $port synchronizer_registers]
    set tree [dict get $domains $port tree_registers]
    set crossing [dict get $domains $port crossing_registers]

    # The pin must reach the synchronizer's clear or preset pins in functional mode.
    set port_vertex [vertex [sta::get_port_pin [get_ports $port]]]
    set reached [walk [list $port_vertex $port_vertex] 0]
    set starts [clear_pins [lmap name $synchronizer {dict get $registers $name}]]
    set unreached {}
    foreach {vertex origin} $starts {
        if {![dict exists $reached [$vertex pin]]} {
            lappend unreached [name [$vertex pin]]
        }
    }
    if {![llength $starts] || [llength $unreached]} {
        report 0 $port "the pin reaches [expr {[llength $starts] / 2 - [llength $unreached]}] of\
            [expr {[llength $starts] / 2}] clear or preset pins of [join $synchronizer {, }]\
            [expr {[llength $unreached] ? "(not [join $unreached {, }])" : ""}]"
        return
    }

    # Every pin that the synchronizer's output reaches before a register must be a first register,
    # and the reset tree's register must be one of them.
    set allowed [concat $synchronizer $tree $crossing]
    set good {}
    set bad {}
    set taken {}
    dict for {pin stop} [walk $starts 1] {
        lassign $stop kind origin
        set inst_name [expr {[$pin is_top_level_port] ? "" : [name [$pin instance]]}]
        if {$kind eq "data pin" && $inst_name in $allowed} {
            lappend good [name $pin]
            lappend taken $inst_name
        } else {
            lappend bad [list [name $pin] $kind [name [$origin pin]]]
        }
    }
    foreach endpoint [lsort -dictionary -index 0 $bad] {
        lassign $endpoint pin kind origin
        report 0 $port "$pin ($kind) through $origin"
    }
    set untaken {}
    foreach register $tree {
        if {$register ni $taken} {
            lappend untaken $register
        }
    }
    set figure "[llength $good] of [expr {[llength $good] + [llength $bad]}] endpoints at a first\
        register or the synchronizer's own ([join [lsort -dictionary $good] {, }])"
    if {![llength $good] && ![llength $bad]} {
        set figure "no endpoint found beyond [join $synchronizer {, }]"
    } elseif {[llength $untaken]} {
        append figure ", and the output does not reach [join $untaken {, }]"
    }
    report [expr {[llength $good] && ![llength $bad] && ![llength $untaken]}] $port $figure
}

dict for {port domain} $resets::domains {
    if {[catch {resets::check $port} result]} {
        resets::report 0 $port "could not run: [lindex [split $result \n] 0]"
    }
}
resets::finish
