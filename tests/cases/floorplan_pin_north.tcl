# Expected: FAIL pin sides: .*busy on north
lassign [check::box [[ord::get_db_block] getDieArea]] - - x1 y1
place_pin -pin_name busy -layer $pin_layer_vertical -location [list [expr {$x1 - 5.0}] $y1] \
    -pin_size {0.024 0.3} -force_to_die_boundary
