# Expected: FAIL clock pin: .*under u_mask_acc/u_mask_low
lassign [check::box [check::instance *mask_low*]] x0 - x1
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {($x0 + $x1) / 2}] 0] \
    -pin_size {0.024 0.3} -force_to_die_boundary
