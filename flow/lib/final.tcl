source flow/lib/database.tcl
source flow/lib/clock_tree.tcl
source flow/$level/clock.tcl

open_stage 5_hold

# THRESHOLD SWAPS
# A level may set a threshold of its own for some cells once the wires are routed: clock trunk
# buffers (clock_trunk_vt in its clock settings) and other cells (final_vt in flow/LEVEL/final_vt.tcl,
# which this stage reads), each a list of instance and threshold. The thresholds share footprint
# and pins, so the routed wires stay as they are. A level's ECO stage may set the trunk's already,
# so that its repair sees the clock arrivals of the final database; those are left as they are.
if {[file exists flow/$level/final_vt.tcl]} {
    source flow/$level/final_vt.tcl
}
source flow/lib/thresholds.tcl
foreach setting {clock_trunk_vt final_vt} {
    if {[info exists $setting]} {
        swap_thresholds $setting [set $setting]
    }
}

# FILL
# Fill matches the threshold implant of the cells beside it, so every threshold's fillers are offered.
set fillers {}
foreach cell $fill_cells {
    regsub {_ASAP7_75t_.*$} $cell {} base
    foreach vt [concat $vt_list $repair_vt_list] {
        lappend fillers [cell_name $base $vt]
    }
}
filler_placement $fillers
global_connect
check_legal_placement
check_supplies

# HAND-OFF FILES
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb.part
write_def $build_dir/final.def.part
# The netlist leaves out the cells without logic (fill and taps), as simulators and sta expect.
# They have no Liberty view, so write_verilog can't be told to drop them, and their lines go here.
write_verilog $build_dir/final.v.raw
set source [open $build_dir/final.v.raw]
set netlist [open $build_dir/final.v.part w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*(FILLER|TAPCELL)\S*\s+\S+\s*\(\);$} $line]} {
        puts $netlist $line
    }
}
close $source
close $netlist
file delete $build_dir/final.v.raw
foreach file {final.odb final.def final.v} {
    file rename -force $build_dir/$file.part $build_dir/$file
}

# PARASITICS
# The kit has one set of extraction rules. It is read back for each corner on its own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source flow/lib/spef.tcl
write_spef_undated $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}

# FINAL TIMING
set ::clock_tree_built 1
read_constraints func
report_stage 6_final
report_clock_tree 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_final_electrical.rpt
finish_checks 6_final
