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
foreach command {set_driving_cell set_load} {
    rename $command port_$command
    proc $command {args} {}
}
read_constraints func
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename port_$command $command
}

# The top balances its own registers to the mean register latency of this view's corner.
set handle [open $views_dir/${design}_$view.latency.part w]
puts $handle [format %.1f [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
close $handle
file rename -force $views_dir/${design}_$view.latency.part $views_dir/${design}_$view.latency

# The top applies its own derates and uncertainty to the model's arcs, so neither is counted here.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set model $views_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model.part

# INPUT PIN LIMITS
# The model's input constraints hold for the sharp edge that the block was timed with. Every data
# input gets a transition limit, so that the parent's repair buffers a long wire before the pin.
# Inputs that the parent ties (input_transition_exempt) carry no edge and get none.
#
# The output pins keep the capacitance that the model gives them, the block's own wire from its
# driver to the pin: the output arcs' tables are the driver's into the table's load alone, so the
# parent must add that wire. Written as 0 (the view script of commit 6e46017), the top read slice
# 0's draining output 66 ps early in the 800 MHz revision, whose wire inside the slice is 15.6 fF.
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
