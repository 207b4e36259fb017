# CLOCK TREES
# Placement runs with ideal clocks. The tree stage reads these settings.
set clock_ports {core_clk hclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_distance 5.0
set clock_layers M4-M7

# The trunk's buffers stand where the trunk puts them.
set clock_move_tree 0

# core_clk enters south in the middle of the die. Its trunk runs along the south channel as an
# H-tree to the four slice clock pins, which stand symmetric about the centre because slices 2
# and 3 are mirrored. The top's own registers are delayed to the slices' insertion delay, taken
# from their timing views, so that skew across the hierarchy stays within 100 ps.
set clock_block_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set clock_block_pins {u_slice0/core_clk u_slice1/core_clk u_slice2/core_clk u_slice3/core_clk}
set clock_late_macros {fakeram_32x46 fakeram_256x64}
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_segment 100.0
set clock_trunk_height 3.0
set clock_replica_offset 1.62
# The leaves to the slices run on a row of their own, 0.81 um (some 17 M4 tracks) above the
# trunk and below the replica's way back. On the trunk's row, the leaves of slices 1 and 2 were
# routed on M4 beside the trunk's wire, which runs back over them: extracted, each took 10 fF
# against 4 fF for the outer leaves, and slices 1 and 2 were clocked 16 to 21 ps after slices 0
# and 3 at the slow corner (top run 5, flat timing), which put the spread across the hierarchy
# at 101.5 ps.
set clock_trunk_leaf_offset 0.81
# The trunk's leaf buffers are trimmed by threshold: clock_trunk_vt in flow/sched_top/final_vt.tcl,
# which the ECO stage sets before its repair and the final stage finds in place.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_corners {slow fast}
set clock_balance_target 15.0
set clock_balance_window 24.0
set clock_wire_layer M5
# The top's trees are balanced to the slices' views by the trunk's own balance, not by a trimmed chain.
set clock_trim_chain 0
set hold_margin_ps 10
set hold_second_pass 1

# The hold buffers fall under the *xp* restriction, but each gives the delay of several BUFx2.
# The SRAM inputs need about 50 ps of hold at the fast corner, which took 4,800 BUFx2 in the slice.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The tree stage builds the slice trunk around the tree builder.
if {[info procs attach_clock_pins] ne ""} {
    source flow/sched_top/clock_trunk.tcl
}
