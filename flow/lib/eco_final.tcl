source flow/lib/database.tcl
source flow/lib/clock_tree.tcl
source flow/$level/eco_800.tcl

# FILL
set stage $::env(ECO_STAGE)
open_stage $stage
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
# Written before extraction, which drops the router's patches from the session's database.
write_db $build_dir/final.odb.part
write_def $build_dir/final.def.part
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

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source flow/lib/spef.tcl
write_spef_undated $build_dir/final.spef.part
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef.part
}

# FINAL TIMING
set ::clock_tree_built 1
read_constraints func
report_stage 8_final
report_clock_tree 8_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/8_final_electrical.rpt
if {[llength $::check_failures]} {
    foreach file {final.odb final.def final.v final.spef} {
        file delete $build_dir/$file.part
    }
    finish_checks 8_final
}
foreach file {final.def final.v final.spef final.odb} {
    file rename -force $build_dir/$file.part $build_dir/$file
}
puts "CHECKS PASSED 8_final"
