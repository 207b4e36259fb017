# The top's own view settings, which the views stage alone reads (flow/lib/abstract.tcl).
# The top's clock-to-output arrivals bend over the clock pin's transition (at the slow corner
# +8 ps from 0 to 30 ps and +5 ps from 30 to 60 ps at enable0_ready), so that a three-point index
# read 1.1 ps early between its points (esync_out_edge[6] at 20 ps, typical). Its tables take
# five points. The slice's views keep three, with which slice run 6 was built and checked.
set clock_slews {0 15 30 45 60}
