# 800 MHZ TIMING ROUNDS
# New nets and the split parts of buffered nets are timed without wires until they are routed
# (EST-0027), so setup is repaired 20 ps beyond the target to cover their routes.
set eco_setup_margin_ps 20
set eco_hold_margin_ps 10
set eco_slew_margin 20
# The top has no utilization target of its own.
set eco_max_utilization 100
# The top's round routes on eight threads, the slice's on four, each pinned so that a round repeats.
set eco_route_threads 8
set eco_input_budgets {}

# The slices are timed by the views written from the slice's own round. Its LEF is the frozen one.
set slice_views $::env(SLICE_VIEWS)
array set block_liberty [list sched_slice [dict create \
    slow $slice_views/sched_slice_slow.lib \
    typical $slice_views/sched_slice_typical.lib \
    fast $slice_views/sched_slice_fast.lib]]
