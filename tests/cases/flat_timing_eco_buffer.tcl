# Expected: FAIL annotation slow func: 1 unannotated loaded nets
# A buffer is put in front of one flop after extraction, so its output net has no parasitics.
foreach register [all_registers -edge_triggered -cells] {
    if {[string match SDF* [get_property $register ref_name]]} break
}
set data [get_pins [get_full_name $register]/D]
set net [get_nets -of_objects $data]
make_instance eco_buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
make_net eco_net
disconnect_pin $net $data
connect_pin $net eco_buffer/A
connect_pin eco_net eco_buffer/Y
connect_pin eco_net $data
