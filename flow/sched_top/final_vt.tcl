# THRESHOLD SWAPS AT THE FINAL STAGE
# Read by the final stage, and by the ECO stage for the clock trunk trims (clock_trunk_vt), which
# it sets before its repair. A change to final_vt alone still runs the ECO stage again.
# Each list holds instance and threshold; the thresholds share footprint and pins, so the routed
# wires stay as they are.

# Clock trunk trims. Routed, the trunk's legs couple to the channel's signal wires unevenly, which
# the tree stage can't see: in run 6, 9.6 fF on the leaves of slices 1 and 2 against 3.9 fF on the
# outer ones, and 18.7 fF on the east root leg against 14.5 fF on the west one. Slice 0's
# registers came first at 483.1 ps and slice 2's last from 513.6 ps at slow, and the spread across
# the hierarchy was 111.0 ps. So slice 0's two leaf buffers and slice 1's second go to RVT (about
# +7 ps each at slow) and slice 2's two to SLVT (about -5 ps each). In flat timing of run 6, with
# these cells swapped, the slices' first registers came at 497.9 to 504.5 ps and the spread was
# 87.0 ps at slow and 76.6 ps at fast; run 7 (same tree stage, new global route) gave 87.9 and
# 68.0 ps. Each new route of the top needs the trims measured again.
set clock_trunk_vt {clock_trunk_u_slice0_1 RVT clock_trunk_u_slice0_2 RVT clock_trunk_u_slice1_2 RVT
    clock_trunk_u_slice2_1 SLVT clock_trunk_u_slice2_2 SLVT}

# Other cells. Run 7 had one (hold3333, the hold buffer between the input issue3_ready and slice
# 3's issue_ready pin, made SLVT: the view's scalar setup constraint lacks the slice's derates and
# the pin's input slew, and flat timing read 45 ps less than the top alone); each new route needs
# its own list from flat timing.
set final_vt {}
