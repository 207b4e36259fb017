# REPAIR MARGINS
# Run 3's top ended its ECO with hold met at the slow and fast corners and missed it by 2.1 ps at
# the typical one after the ECO's route (u_sequencer scan input), which the flow does not repair:
# 15 ps of hold margin leaves room for both.
# Setup: in top run 10 the ECO repaired to +5.18 ps against a 5 ps margin, at the slices'
# issue_ready inputs (three hold buffers each). The final stage read that path 0.5 ps worse,
# sign-off's extraction 3.5 ps worse again (+1.2 ps), and flat timing, through the slice's own
# gates, another 3.0 ps (-1.8 ps at slow, issue3_ready into slice 3's issue queue). A margin of
# 15 ps covers those 7 ps and leaves about 8 ps flat; from run 10's route, its repair resized
# 9 cells (7 of them the issue ports' hold buffers, taken up a size) for +15.8 ps, where the 5 ps
# margin resized 4, and fast-corner hold from those ports stayed at 30 ps or more.
set eco_setup_margin_ps 15
set eco_hold_margin_ps 15

# CLOCK TRUNK TRIMS BEFORE THE REPAIR
# The final stage trims the trunk's leaf buffers by threshold (clock_trunk_vt in
# flow/sched_top/final_vt.tcl): slice 2's two leaves go to SLVT, and its registers are clocked
# about 10 ps earlier at slow. In top runs 10 and 11 the ECO repaired without them, and slice 2's
# issue_ready input, about +16 ps there, came out of the final stage at +6.1 ps (flat timing +0.2 ps
# at slow in run 11). The trims are set here, before the cells are noted, so that the repair
# times the final clock arrivals; they change no wire, and the final stage finds them in place.
source flow/lib/thresholds.tcl
source flow/sched_top/final_vt.tcl
swap_thresholds clock_trunk_vt $clock_trunk_vt
