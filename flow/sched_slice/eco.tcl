# REPAIR MARGINS
# The repair on extracted parasitics leaves room for what sign-off adds: flat timing reads hold in
# the slice 4 to 6 ps worse than the slice alone, so 6 ps of hold must remain at sign-off. A 14 ps
# hold margin took the slice to 52.07 % utilization, over its bound, and 12 ps leaves it at 51.94 %.
# Run 3's ECO route took 10.7 ps of the repaired setup back, which a 12 ps setup margin allows for.
set eco_setup_margin_ps 12
set eco_hold_margin_ps 12

# The mask SRAM write-data nets run through the crowded M4 of the central region's lower half, where
# a hold buffer that the ECO resizes can get a detoured route (see the ECO stage's kept hold
# buffers).
set eco_keep_hold_buffers 1
