source flow/lib/database.tcl

# SHIFT MODE
# The stage is timed in functional mode. This session reads the shift constraints on the same
# database and holds them to the same rule: no name that matches nothing.
set stage $::env(STAGE)
open_stage $stage
if {$stage eq "final"} {
    set ::clock_tree_built 1
    foreach corner $corners {
        read_spef -corner $corner $build_dir/final.spef
    }
}
read_constraints shift

# In shift, OpenSTA passes no clock edge through a clock gate whose test enable is held high, so
# the gated registers show up as unconstrained here. Sign-off times them, so the count is only reported.
if {$stage ne "final"} {
    estimate_parasitics -placement
}
set file $build_dir/reports/${stage}_shift.rpt
check_setup -verbose -unconstrained_endpoints > $file
report_checks -path_delay min_max -group_path_count 5 -format end >> $file
puts "FIGURES ${stage} shift"
puts [format "  %-24s %.2f" setup_wns_ps [sta::worst_slack -max]]
puts [format "  %-24s %.2f" hold_wns_ps [sta::worst_slack -min]]
finish_checks ${stage}_shift
