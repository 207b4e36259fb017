# THRESHOLD SWAPS AT THE FINAL STAGE
# Read by the final stage alone, so that a swap here runs that stage again and nothing before it.
#
# hold3333 is the hold buffer (HB4xp67) that run 7's repair put between the input issue3_ready
# and slice 3's issue_ready pin. Flat timing read setup on that path at -42.4 ps into eight clock
# gates of slice 3's issue queue, while the top alone, with the slice's view, read +5.8 ps: the
# view's setup constraint lacks the slice's own derates and the pin's input slew (runs, top run 7).
# As SLVT, on the same footprint and wires, flat setup read +7.9 ps on that path and +4.3 ps over
# the design, and hold on it +35.8 ps at fast (the top alone: +35.7 ps at fast, setup +52.0 ps).
# The swap belongs to run 7's databases: a new route of the top needs it measured again.
set final_vt {hold3333 SLVT}
