# Expected: FAIL routing layers: max_routing_layer M6 \(target M5\)
set max_routing_layer M6
