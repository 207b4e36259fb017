# SESSION
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/setup.tcl
source flow/lib/platform.tcl
source flow/lib/report.tcl
source flow/lib/check.tcl
file mkdir $build_dir/reports
set_thread_count 4

# The fast corner's XOR2xp5 differs in arcs from the slow one, and the cell is never used.
suppress_message STA 1111

# STAGE DATABASES
proc open_netlist {} {
    read_physical
    read_libraries $::corners
    read_verilog $::build_dir/1_synth.v
    link_design $::design
    set_parasitic_rc
}

proc open_stage {stage} {
    read_libraries $::corners
    read_db $::build_dir/$stage.odb
    set_parasitic_rc
}

# The database is written under a temporary name first, so make never sees half a file.
proc save_stage {stage} {
    set file $::build_dir/$stage.odb
    write_db $file.part
    file rename -force $file.part $file
}

proc save_failed_stage {stage} {
    write_db $::build_dir/${stage}_failed.odb
}

# CONSTRAINTS
proc read_constraints {mode} {
    set sdc flow/$::level/$mode.sdc
    tee -variable ::sdc_messages [list read_sdc $sdc]
    fail_on_messages "constraints $sdc" $::sdc_messages
}
