source flow/lib/database.tcl

# HAND-OFF CONSTRAINTS
# The mode's constraints as read on the routed level, with its port budgets resolved against the
# built tree, so that the file stands without the sign-off helpers that the flow's SDC sources.
set mode $::env(MODE)
open_stage final
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $build_dir/final_$mode.sdc.part
file rename -force $build_dir/final_$mode.sdc.part $build_dir/final_$mode.sdc
