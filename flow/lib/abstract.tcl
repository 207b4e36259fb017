source flow/lib/database.tcl

# BLOCK VIEWS
# One view a session: the outline as LEF, or the timing model of one corner. With several corners
# loaded, every model would get the slow corner's clock-to-output.
set view $::env(VIEW)
set views_dir $build_dir/abstract
file mkdir $views_dir

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.part
    file rename -force $views_dir/$design.lef.part $views_dir/$design.lef
    exit
}

set corners [list $view]
open_stage final
read_spef -corner $view $build_dir/final.spef
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc, the clock's too, and an
# output's set_load into every load of the output arcs' tables: with the SDC's 10 fF at each
# output, the arc at the table's first load of 1.44 fF was timed into 11.44 fF, and the top read
# slice 1's act_out_group outputs 25 ps later than flat timing did. So the model is written from
# the functional constraints without their drivers and loads; the parent puts its own at each pin.
proc read_block_constraints {} {
    foreach command {set_driving_cell set_load} {
        rename $command port_$command
        proc $command {args} {}
    }
    read_constraints func
    foreach command {set_driving_cell set_load} {
        rename $command {}
        rename port_$command $command
    }
}
read_block_constraints

# The top balances its own registers to the mean register latency of this view's corner.
set handle [open $views_dir/${design}_$view.latency.part w]
puts $handle [format %.1f [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
close $handle
file rename -force $views_dir/${design}_$view.latency.part $views_dir/${design}_$view.latency

# The model is written without derates or uncertainty. Its arcs and pins give the view's shape,
# and its setup and hold values the first point of the tables below.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set model $views_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model.part

# CHECK AND CLOCK-TO-OUTPUT TABLES
# write_timing_model times every input and the clock port with a sharp edge, and without
# derates. Its setup and hold values become tables over the clock pin's and the data pin's
# transition, taken from the level's timing with its derates.
set clock_slews {0 30 60}
# A level's own view settings, read by this stage alone (flow/LEVEL/views.tcl, if it exists).
if {[file exists flow/$design/views.tcl]} {
    source flow/$design/views.tcl
}
set data_slews [list 0 [expr {$input_transition_limit_ps / 3.0}] [expr {2 * $input_transition_limit_ps / 3.0}] \
    $input_transition_limit_ps]

proc liberty_number {value} {
    return [format %.5f $value]
}

proc read_model_arcs {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set rf ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^related_pin : "([^"]+)";} $line -> related]} continue
        if {[regexp {^timing_type : (\w+);} $line -> type]} continue
        if {[regexp {^(rise|fall)_constraint\(scalar\)} $line -> rf]} continue
        if {$rf ne "" && [regexp {^values\("([-0-9.eE+]+)"\);} $line -> value]} {
            if {$type ni {setup_rising hold_rising}} {
                error "abstract: $pin has a $type check, which the tables do not cover"
            }
            dict set arcs [list $pin $related $type $rf] $value
            set rf ""
        }
    }
    return $arcs
}

set model_arcs [read_model_arcs $model.part]
if {![dict size $model_arcs]} {
    error "abstract: no setup or hold value in $model.part"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        set ::clock_of_port([get_full_name $source]) [get_full_name $clock]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}

# Margins as the model counts them, from each input's own slack with an ideal arrival at the
# port: setup is the period less the max slack, hold the negated min slack.
proc port_margins {arcs} {
    set margins {}
    dict for {key value} $arcs {
        lassign $key pin related type rf
        set port [get_ports $pin]
        set period [get_property [get_clocks $::clock_of_port($related)] period]
        if {$type eq "setup_rising"} {
            set slack [get_property $port slack_max_$rf]
            set margin [expr {$period - $slack}]
        } else {
            set slack [get_property $port slack_min_$rf]
            set margin [expr {-$slack}]
        }
        if {abs($slack) > 1e6} {
            error "abstract: $pin has a $type value in the model and no $rf path in the level"
        }
        dict set margins $key $margin
    }
    return $margins
}

proc ideal_port_delays {arcs} {
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    set related_of {}
    dict for {key value} $arcs {
        lassign $key pin related
        if {[dict exists $related_of $pin] && [dict get $related_of $pin] ne $related} {
            error "abstract: $pin has checks to two clocks, which the tables do not cover"
        }
        dict set related_of $pin $related
    }
    dict for {pin related} $related_of {
        set_input_delay 0 -clock [get_clocks $::clock_of_port($related)] [get_ports $pin]
    }
}

# The model's own context first: sharp edges, no derates. Every margin must come back as the
# model wrote it, or the tables would not continue the model's values.
ideal_port_delays $model_arcs
set_input_transition 0 $data_inputs
set_input_transition 0 [get_ports $clock_ports]
set plain [port_margins $model_arcs]
# A port under a path exception (a level's view_exception_ports) is timed by the model against
# the exception's bound, so only its table's slope comes from its slack.
if {![info exists view_exception_ports]} {
    set view_exception_ports {}
}
set worst_difference 0.0
dict for {key value} $model_arcs {
    if {[lindex $key 0] in $view_exception_ports} continue
    set difference [expr {abs([dict get $plain $key] - $value)}]
    if {$difference > $worst_difference} {
        set worst_difference $difference
        set worst_key $key
    }
}
puts [format "abstract: model against port margins, worst difference %.3f ps" $worst_difference]
if {$worst_difference > 0.5} {
    error "abstract: the port margin of $worst_key differs from the model by $worst_difference ps"
}

# The level's derates again, with the constraints read as before.
read_block_constraints
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
ideal_port_delays $model_arcs

# A port under a path exception is bounded from the port by the exception, which ignores the
# clock's latency; the model subtracts that latency as at any other input, so its value reads
# the insertion delay (about 500 ps at the top) less than the level requires. Such a port's
# table is therefore the level's own requirement at the port: the period less its slack, with
# the derates, as for every other input. The model also leaves out an edge that the level
# times (the resets' fall edge at the top); that edge gets a table of its own.
set added_arcs {}
foreach pin $view_exception_ports {
    set port [get_ports $pin]
    if {![llength $port]} {
        error "abstract: view exception port $pin is not a port of $design"
    }
    set related ""
    dict for {key value} $model_arcs {
        if {[lindex $key 0] eq $pin && [lindex $key 2] eq "setup_rising"} {
            set related [lindex $key 1]
        }
    }
    if {$related eq ""} {
        error "abstract: view exception port $pin has no setup check in the model"
    }
    foreach rf {rise fall} {
        set key [list $pin $related setup_rising $rf]
        if {![dict exists $model_arcs $key] && abs([get_property $port slack_max_$rf]) < 1e6} {
            dict set model_arcs $key 0.0
            dict set plain $key 0.0
            lappend added_arcs $key
        }
    }
}
set check_tables {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        dict for {key margin} [port_margins $model_arcs] {
            if {[lindex $key 0] in $view_exception_ports} {
                dict set check_tables $key $clock_slew $data_slew $margin
            } else {
                dict set check_tables $key $clock_slew $data_slew \
                    [expr {[dict get $model_arcs $key] + $margin - [dict get $plain $key]}]
            }
        }
    }
}
puts "abstract: [llength $view_exception_ports] exception ports timed by their requirement,\
    [llength $added_arcs] edges added: $added_arcs"
set widest 0.0
dict for {key by_clock} $check_tables {
    if {[lindex $key 0] in $view_exception_ports} continue
    set slow_edges [dict get $by_clock [lindex $clock_slews end] [lindex $data_slews end]]
    set widest [expr {max($widest, $slow_edges - [dict get $model_arcs $key])}]
}
puts [format "abstract: %d check values made tables, largest rise over the model %.1f ps" \
    [dict size $check_tables] $widest]

# Clock-to-output arcs are measured at the port for each clock transition and outside load. The
# model's own tables drive the outside load from the output's driver through the pin's
# capacitance alone, which leaves out the resistance of the block's wire to the pin: slice run
# 6's cfg_rdata[16] has 25.6 fF of its own wire and read 58 ps early at 20 fF outside. The model
# also gives only the latest arrival, which a parent's hold check would take as the earliest too,
# so each output gets a second arc with the earliest. The arrivals are taken with the level's
# derates, which the parent applies again to any cell arc, so they are written divided by the
# parent's 5 % (the level's own), and an SRAM on the path keeps its 10 %.
proc model_output_clocks {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set clocks {}
    set pin ""
    set related ""
    foreach line $lines {
        set line [string trim $line]
        regexp {^pin\("([^"]+)"\)} $line -> pin
        regexp {^related_pin : "([^"]+)";} $line -> related
        if {[regexp {^timing_type : (\w+);} $line -> type] && $type in {rising_edge falling_edge combinational}} {
            if {$type ne "rising_edge"} {
                error "abstract: $pin has a $type arc, which the tables do not cover"
            }
            if {[dict exists $clocks $pin] && [dict get $clocks $pin] ne $related} {
                error "abstract: $pin has arcs from two clocks, which the tables do not cover"
            }
            dict set clocks $pin $related
        }
    }
    return $clocks
}

set parent_derate_early 0.95
set parent_derate_late 1.05
set output_loads {1 2 4 8 12 16 24 32 48 64}
set output_clocks [model_output_clocks $model.part]
unset_input_delay [all_inputs]
dict for {pin related} $output_clocks {
    set_output_delay 0 -clock [get_clocks $::clock_of_port($related)] [get_ports $pin]
}
set output_tables {}
foreach load $output_loads {
    # OpenSTA keeps a net's reduced parasitics from its first delay calculation, so the wires are
    # read again after each load.
    set_load $load [all_outputs]
    read_spef -corner $view $build_dir/final.spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports $clock_ports]
        dict for {pin related} $output_clocks {
            set port [get_ports $pin]
            set period [get_property [get_clocks $::clock_of_port($related)] period]
            foreach rf {rise fall} {
                set late [get_property $port slack_max_$rf]
                set early [get_property $port slack_min_$rf]
                if {abs($late) > 1e6 || abs($early) > 1e6} {
                    error "abstract: $pin has a clock-to-output arc in the model and no $rf path in the level"
                }
                dict set output_tables $pin $rf max delay $clock_slew $load \
                    [expr {($period - $late) / $parent_derate_late}]
                dict set output_tables $pin $rf min delay $clock_slew $load [expr {$early / $parent_derate_early}]
                dict set output_tables $pin $rf max slew $clock_slew $load [get_property $port slew_max_$rf]
                dict set output_tables $pin $rf min slew $clock_slew $load [get_property $port slew_min_$rf]
            }
        }
    }
}
set spread 0.0
dict for {pin by_rf} $output_tables {
    dict for {rf by_kind} $by_rf {
        set spread [expr {max($spread, [dict get $by_kind max delay 0 [lindex $output_loads 0]] \
            - [dict get $by_kind min delay 0 [lindex $output_loads 0]])}]
    }
}
puts [format "abstract: %d outputs, widest spread of clock-to-output arrivals %.1f ps" \
    [dict size $output_tables] $spread]

# LIBERTY TABLES
# The output pins carry no capacitance of their own, since their tables hold the block's wire.
set handle [open $model.part]
set lines [split [read $handle] \n]
close $handle
set check_template check_$view
set output_template output_$view
set clock_index [join [lmap value $clock_slews {liberty_number $value}] ", "]
set data_index [join [lmap value $data_slews {liberty_number $value}] ", "]

proc check_table_lines {indent rf key} {
    global check_template clock_index data_index clock_slews data_slews check_tables
    set table [list "$indent${rf}_constraint($check_template) \{" \
        "$indent  index_1(\"$clock_index\");" "$indent  index_2(\"$data_index\");"]
    set rows {}
    foreach clock_slew $clock_slews {
        lappend rows "\"[join [lmap data_slew $data_slews {liberty_number [dict get $check_tables $key $clock_slew $data_slew]}] ,]\""
    }
    lappend table [table_rows $indent $rows] "$indent\}"
    return $table
}
set added_written 0
set load_index [join [lmap value $output_loads {liberty_number $value}] ", "]

proc table_rows {indent rows} {
    return "$indent  values([join $rows ", \\\n$indent         "]);"
}

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set kind [$bterm getSigType]
    if {$kind in {POWER GROUND}} {
        dict set supplies [$bterm getName] [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
    }
}
set output {}
set pin ""
set related ""
set type ""
set direction ""
set templates_written 0
set group_indent ""
set late_group {}
set early_group {}
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    set trimmed [string trim $line]
    set indent [string range $line 0 [expr {[string length $line] - [string length [string trimleft $line]] - 1}]]
    regexp {^pin\("([^"]+)"\)} $trimmed -> pin
    regexp {^related_pin : "([^"]+)";} $trimmed -> related
    regexp {^timing_type : (\w+);} $trimmed -> type
    regexp {^direction : (\w+);} $trimmed -> direction

    if {[string match "lu_table_template(*" $trimmed] && !$templates_written} {
        lappend output "${indent}lu_table_template($check_template) \{"
        lappend output "$indent  variable_1 : related_pin_transition;"
        lappend output "$indent  variable_2 : constrained_pin_transition;"
        lappend output "$indent  index_1(\"$clock_index\");"
        lappend output "$indent  index_2(\"$data_index\");"
        lappend output "$indent\}"
        lappend output "${indent}lu_table_template($output_template) \{"
        lappend output "$indent  variable_1 : input_net_transition;"
        lappend output "$indent  variable_2 : total_output_net_capacitance;"
        lappend output "$indent  index_1(\"$clock_index\");"
        lappend output "$indent  index_2(\"$load_index\");"
        lappend output "$indent\}"
        set templates_written 1
    }
    # Supply ports become supply pins, at the library's voltage and ground.
    if {[regexp {^nom_voltage\s*:\s*([0-9.]+);} $trimmed -> voltage]} {
        lappend output $line
        dict for {name kind} $supplies {
            lappend output "${indent}voltage_map($name, [expr {$kind eq "primary_power" ? $voltage : 0.0}]);"
        }
        continue
    }
    if {[regexp {^pin\("([^"]+)"\) \{$} $trimmed -> name] && [dict exists $supplies $name]} {
        lappend output "${indent}pg_pin(\"$name\") \{"
        lappend output "$indent  pg_type : [dict get $supplies $name];"
        lappend output "$indent  voltage_name : \"$name\";"
        lappend output "$indent\}"
        while {[string trim [lindex $lines [incr index]]] ne "\}"} {
            if {[string match "timing()*" [string trim [lindex $lines $index]]]} {
                error "abstract: supply pin $name has a timing arc in $model.part"
            }
        }
        continue
    }
    if {$direction eq "output" && [regexp {^capacitance : } $trimmed]} {
        lappend output "${indent}capacitance : 0.0000;"
        continue
    }

    # A timing group is held until it closes, so that a clock-to-output arc can be written twice.
    if {$trimmed eq "timing() \{"} {
        set group_indent $indent
        set late_group [list $line]
        set early_group [list $line]
        set type ""
        continue
    }
    if {$group_indent ne "" && $trimmed eq "\}" && $indent eq $group_indent} {
        foreach key $added_arcs {
            if {[lrange $key 0 2] eq [list $pin $related $type]} {
                set table [check_table_lines "$indent  " [lindex $key 3] $key]
                lappend late_group {*}$table
                lappend early_group {*}$table
                incr added_written
            }
        }
        lappend late_group $line
        lappend early_group $line
        lappend output {*}$late_group
        if {$type eq "rising_edge"} {
            lappend output {*}$early_group
        }
        set group_indent ""
        continue
    }
    if {$group_indent eq ""} {
        lappend output $line
        continue
    }

    if {[regexp {^(rise|fall)_constraint\(scalar\) \{$} $trimmed -> rf] && $type in {setup_rising hold_rising}} {
        set table [check_table_lines $indent $rf [list $pin $related $type $rf]]
        lappend late_group {*}$table
        lappend early_group {*}$table
        incr index 2
        continue
    }

    if {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $trimmed -> group]
            && $type eq "rising_edge"} {
        if {![string match index_1* [string trim [lindex $lines [expr {$index + 1}]]]]
                || ![string match values* [string trim [lindex $lines [expr {$index + 2}]]]]} {
            error "abstract: unexpected $group table of $pin in $model.part"
        }
        set edge [expr {[string match *rise* $group] ? "rise" : "fall"}]
        set quantity [expr {[string match cell_* $group] ? "delay" : "slew"}]
        if {![dict exists $output_tables $pin $edge]} {
            error "abstract: no clock-to-output arrival at $pin, $edge"
        }
        foreach kind {max min} {
            set table [list "$indent$group\($output_template\) \{" "$indent  index_1(\"$clock_index\");" \
                "$indent  index_2(\"$load_index\");"]
            set rows {}
            foreach clock_slew $clock_slews {
                lappend rows "\"[join [lmap load $output_loads {liberty_number [dict get $output_tables $pin $edge $kind $quantity $clock_slew $load]}] ,]\""
            }
            lappend table [table_rows $indent $rows] "$indent\}"
            if {$kind eq "max"} {
                lappend late_group {*}$table
            } else {
                lappend early_group {*}$table
            }
        }
        incr index 3
        continue
    }

    # OpenSTA keeps one delay for two unconditional arcs between the same pins, so each arc gets a
    # condition that always holds, written differently for each.
    if {$trimmed eq "timing_type : rising_edge;"} {
        lappend late_group $line "${indent}when : \"$related | !$related\";"
        lappend early_group $line "${indent}when : \"!$related | $related\";"
        continue
    }

    if {[regexp {(constraint|cell_|transition)\(} $trimmed] && $type in {setup_rising hold_rising rising_edge}} {
        error "abstract: unexpected table line in $model.part: $trimmed"
    }
    lappend late_group $line
    lappend early_group $line
}
if {!$templates_written || $group_indent ne ""} {
    error "abstract: $model.part ended inside a group or held no table template"
}
if {$added_written != [llength $added_arcs]} {
    error "abstract: $added_written of [llength $added_arcs] added check tables written"
}
set handle [open $model.part w]
puts -nonewline $handle [join $output \n]
close $handle

# INPUT PIN LIMITS
# The check tables end at the limit, so every data input gets it as its transition limit, and the
# parent's repair buffers a long wire before the pin. Inputs that the parent ties
# (input_transition_exempt) carry no edge and get none.
set handle [open $model.part]
set lines [split [read $handle] \n]
close $handle
set limited 0
set exempted 0
set pin_name ""
set handle [open $model.part w]
foreach line $lines next [lrange $lines 1 end] {
    puts $handle $line
    if {[regexp {^\s*(?:bus|pin)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin_name $name
    }
    if {[string trim $line] eq "direction : input;" && [string trim $next] ne "clock : true;"} {
        set exempt 0
        foreach pattern $input_transition_exempt {
            if {[string match $pattern $pin_name]} {
                set exempt 1
            }
        }
        if {$exempt} {
            incr exempted
            continue
        }
        puts $handle "      max_transition : $input_transition_limit_ps;"
        incr limited
    }
}
close $handle
if {!$limited} {
    error "no input pin found in $model.part"
}
if {[llength $input_transition_exempt] && !$exempted} {
    error "no input pin in $model.part matches input_transition_exempt: $input_transition_exempt"
}
puts "input pin limits: $limited pins and buses at $input_transition_limit_ps ps, $exempted exempt"
file rename -force $model.part $model
