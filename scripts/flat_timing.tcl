# SESSION
# One corner and one mode a session, so that no corner's libraries can stand in for another's.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build
}
set session "$corner $mode"

namespace eval flat {
    variable failures 0

    # Targets
    variable spread_limit 100.0
    variable slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
    variable physical_only {TAPCELL* FILLER* DECAP*}
}

proc flat::report {ok name figure} {
    variable failures
    if {!$ok} {
        incr failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name $::session: $figure"
}

proc flat::inform {name figure} {
    puts "INFO $name $::session: $figure"
}

# A check returns {ok figure}, or {info figure} for a figure without a limit.
proc flat::run {name command} {
    if {[catch {uplevel #0 $command} result]} {
        report 0 $name "could not run: [lindex [split $result \n] 0]"
        return
    }
    lassign $result ok figure
    if {$ok eq "info"} {
        inform $name $figure
    } else {
        report $ok $name $figure
    }
}

proc flat::finish {} {
    variable failures
    puts "flat_timing $::session: [expr {$failures ? "$failures FAILED" : "PASSED"}]"
    exit [expr {$failures ? 1 : 0}]
}

# Output of a command as a string, warnings included.
proc flat::capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    if {$status} {
        error $result
    }
    return $text
}

proc flat::warnings {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

proc flat::input {variable default} {
    return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

# SETTINGS
source flow/sched_slice/setup.tcl
set slice_macros $macros
set slice_vts [concat $vt_list $repair_vt_list]
source flow/sched_top/setup.tcl
source flow/lib/platform.tcl
set vts [lsort -unique [concat $slice_vts $vt_list $repair_vt_list]]

# The platform's suppressions are written for OpenROAD.
if {[info commands suppress_message] eq ""} {
    proc suppress_message {tool id} {
        suppress_msg $id
    }
}

# INPUTS
set top_netlist [flat::input FLAT_TOP_NETLIST $::env(FLOW_BUILD)/sched_top/final.v]
set slice_netlist [flat::input FLAT_SLICE_NETLIST $::env(FLOW_BUILD)/sched_slice/final.v]
set top_spef [flat::input FLAT_TOP_SPEF $::env(FLOW_BUILD)/sched_top/final.spef]
set slice_spef [flat::input FLAT_SLICE_SPEF $::env(FLOW_BUILD)/sched_slice/final.spef]
set sdc flow/sched_top/$mode.sdc
set report_dir [flat::input FLAT_REPORT_DIR $::env(FLOW_BUILD)/checks]
set report_file $report_dir/flat_timing_${mode}_$corner.rpt

if {$corner ni {slow fast}} {
    flat::report 0 inputs "corner $corner is neither slow nor fast"
    flat::finish
}
set liberty_files [cell_liberty $corner $vts]
foreach macro [lsort -unique [concat $macros $slice_macros]] {
    lappend liberty_files [macro_liberty $macro]
}
set missing {}
foreach file [concat $liberty_files [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    flat::report 0 inputs "[llength $missing] files not found ([join $missing {, }])"
    flat::finish
}
flat::report 1 inputs "[llength $liberty_files] Liberty files, $top_netlist, $slice_netlist, $top_spef, $slice_spef, $sdc"
file mkdir $report_dir
set handle [open $report_file w]
puts $handle "flat timing, $session"
close $handle

# LIBRARIES AND NETLISTS
# The cell libraries come first, so the session's units are the cells' ps and fF.
source $platform_dir/liberty_suppressions.tcl
proc flat::load_design {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
    read_verilog $::top_netlist
    read_verilog $::slice_netlist
    link_design sched_top
}

# Physical-only cells have no Liberty view and are linked as black boxes. Any other cell without
# a view is a missing library or netlist.
proc flat::is_physical {master} {
    variable physical_only
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc flat::link {} {
    variable slice_instances
    set messages [capture flat::load_design]
    set unknown {}
    foreach line [warnings $messages] {
        if {![regexp {module (\S+) not found} $line -> master] || ![is_physical $master]} {
            lappend unknown $line
        }
    }
    set cells 0
    set physical 0
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        set master [get_property $inst ref_name]
        if {[get_property $inst liberty_cell] ne "NULL"} {
            incr cells
        } elseif {[is_physical $master]} {
            incr physical
        } else {
            lappend unknown "[get_full_name $inst] ($master) has no view"
        }
    }
    set slices 0
    foreach name $slice_instances {
        set inst [get_cells -quiet $name]
        if {[llength $inst] && [get_property $inst ref_name] eq "sched_slice" &&
                [get_property $inst is_hierarchical]} {
            incr slices
        } else {
            lappend unknown "$name is no linked sched_slice"
        }
    }
    set figure "$cells cells with Liberty, $slices slices linked, $physical physical-only cells set aside"
    if {[llength $unknown]} {
        append figure ", [llength $unknown] problems ([join [lrange $unknown 0 2] {; }])"
    }
    return [list [expr {![llength $unknown]}] $figure]
}

flat::run link flat::link
if {$flat::failures} {
    flat::finish
}

# PARASITICS
# The slice's SPEF is read once for each copy, under its instance name.
proc flat::read_parasitics {} {
    variable slice_instances
    set text [capture [list read_spef $::top_spef]]
    foreach inst $slice_instances {
        append text [capture [list read_spef -path $inst $::slice_spef]]
    }
    set found [warnings $text]
    set figure "$::top_spef, and $::slice_spef under [join $slice_instances {, }]"
    if {[llength $found]} {
        append figure ", [llength $found] warnings ([lindex $found 0])"
    }
    return [list [expr {![llength $found]}] $figure]
}

flat::run "parasitics read" flat::read_parasitics

# CONSTRAINTS
# With clock_tree_built set, the SDC propagates every clock and takes the port budgets from the
# mean arrival at the registers of the whole flat design.
set ::clock_tree_built 1
proc flat::read_constraints {} {
    set found [warnings [capture [list read_sdc $::sdc]]]
    set ideal {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            lappend ideal [get_name $clock]
        }
    }
    set figure "$::sdc read, CORE_PERIOD_PS [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : "unset"}]"
    if {[llength $found]} {
        append figure ", [llength $found] warnings ([lindex $found 0])"
    }
    if {[llength $ideal]} {
        append figure ", ideal clocks: [join $ideal {, }]"
    }
    return [list [expr {![llength $found] && ![llength $ideal]}] $figure]
}

flat::run constraints flat::read_constraints

# TEST CASE
# A test case changes the design or a target here, after everything has been read.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case $::env(CHECK_CASE)"
    uplevel #0 [list source $::env(CHECK_CASE)]
}

# ANNOTATION
# report_parasitic_annotation lists a driver whose net has no parasitics. Input ports that
# drive nothing show up there too, so only drivers with a load are counted.
proc flat::loads {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set pin [sta::get_port_pin $port]
    } else {
        set pin [get_pins -quiet $name]
    }
    if {![llength $pin]} {
        error "unannotated driver $name is neither pin nor port"
    }
    set count 0
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

proc flat::annotation {} {
    set text [capture {report_parasitic_annotation -report_unannotated}]
    set handle [open $::report_file a]
    puts $handle $text
    close $handle
    set section {}
    set counted {}
    set loaded {}
    set partial {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counted $section $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
            if {[loads $name]} {
                lappend loaded $name
            }
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partially unannotated"} {
            lappend partial $name
        } elseif {[regexp {^  +\S+$} $line] && $section eq "partially unannotated" && [llength $partial]} {
            continue
        } else {
            error "unexpected line in report_parasitic_annotation: [string trim $line]"
        }
    }
    if {![dict exists $counted unannotated] || ![dict exists $counted "partially unannotated"]} {
        error "report_parasitic_annotation gave no counts"
    }
    set unloaded [expr {[dict get $counted unannotated] - [llength $loaded]}]
    set bad [concat $loaded $partial]
    set figure "[llength $loaded] unannotated loaded nets, [llength $partial] partially annotated,\
        $unloaded unannotated drivers without a load"
    if {[llength $bad]} {
        append figure " ([join [lrange $bad 0 2] {, }][expr {[llength $bad] > 3 ? ", ..." : ""}])"
    }
    return [list [expr {![llength $bad]}] $figure]
}

# SLACK
# Setup is judged at the slow corner and hold at the fast one. The other two are shown.
proc flat::slack {check} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    set figure [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $count]
    set judged [expr {($check eq "setup" && $::corner eq "slow") || ($check eq "hold" && $::corner eq "fast")}]
    if {!$judged} {
        return [list info $figure]
    }
    return [list [expr {$worst >= 0.0}] $figure]
}

proc flat::paths {} {
    set file $::report_file
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
        -digits 1 >> $file
    return [list info "worst 5 setup and hold paths of each group in $file"]
}

# CLOCK SPREAD
# The late arrival of the rising edge at every register and SRAM clock pin that core_clk reaches,
# in the top and in all four slices.
proc flat::spread {} {
    variable spread_limit
    variable slice_instances
    set pins [all_registers -clock core_clk -clock_pins]
    if {![llength $pins]} {
        error "core_clk reaches no register"
    }
    set groups [dict create top 0]
    foreach inst $slice_instances {
        dict set groups $inst 0
    }
    set earliest {}
    set latest {}
    set unclocked {}
    set srams 0
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr srams
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked $name
            continue
        }
        set group [expr {[regexp {^(u_slice[0-9]+)/} $name -> inst] ? $inst : "top"}]
        dict incr groups $group
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
    }
    lassign $earliest early early_pin
    lassign $latest late late_pin
    set spread [expr {$late - $early}]
    set counts {}
    dict for {group count} $groups {
        lappend counts "$group $count"
    }
    set figure [format "%.1f ps over %d clock pins (%s; %d of them SRAM), earliest %.1f ps at %s, latest %.1f ps at %s, at most %g ps" \
        $spread [llength $pins] [join $counts {, }] $srams $early $early_pin $late $late_pin $spread_limit]
    set empty [dict keys [dict filter $groups value 0]]
    if {[llength $empty]} {
        append figure ", no clock pin reached in [join $empty {, }]"
    }
    if {[llength $unclocked]} {
        append figure ", [llength $unclocked] without an arrival ([lindex $unclocked 0])"
    }
    return [list [expr {$spread <= $spread_limit && ![llength $empty] && ![llength $unclocked]}] $figure]
}

# OpenSTA 3.1 fails on report_clock_skew -clocks, where it reads a variable that is never set,
# so every clock is reported and the core_clk section is picked out.
proc flat::skew {check} {
    set text [capture [list report_clock_skew -$check -digits 1]]
    set handle [open $::report_file a]
    puts $handle $text
    close $handle
    set clock {}
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Clock (\S+)$} $line -> name]} {
            set clock $name
        } elseif {$clock ne "core_clk" || $line eq "" || [regexp {^-+$} $line]} {
            continue
        } elseif {[regexp {^(-?[0-9.]+) (source|target) latency (\S+)} $line -> value side pin]} {
            dict set found $side [format "%s latency %.1f ps at %s" $side $value $pin]
        } elseif {[regexp "^(-?\[0-9.\]+) $check skew\$" $line -> value]} {
            dict set found skew $value
        } elseif {![regexp {^-?[0-9.]+ (clock uncertainty|CRPR)$} $line]} {
            error "unexpected line in report_clock_skew -$check: $line"
        }
    }
    foreach key {skew source target} {
        if {![dict exists $found $key]} {
            error "no core_clk $key line in report_clock_skew -$check"
        }
    }
    return [list info [format "core_clk %s skew %.1f ps, %s, %s" $check [dict get $found skew] \
        [dict get $found source] [dict get $found target]]]
}

# CHECKS
flat::run annotation flat::annotation
flat::run setup {flat::slack setup}
flat::run hold {flat::slack hold}
flat::run paths flat::paths
if {$mode eq "func"} {
    flat::run "clock spread" flat::spread
    flat::run "clock skew" {flat::skew setup}
    flat::run "clock skew" {flat::skew hold}
}
flat::finish
