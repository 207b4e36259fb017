# Expected: FAIL routing layers: .* 1 nets or pins above it
set net [[ord::get_db_block] findNet busy]
set layer [[[ord::get_db] getTech] findLayer M6]
lassign [check::box [[ord::get_db_block] getCoreArea]] x0 y0
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [dbu [expr {$x0 + 10.0}]] [dbu [expr {$y0 + 10.0}]]
$encoder addPoint [dbu [expr {$x0 + 20.0}]] [dbu [expr {$y0 + 10.0}]]
$encoder end
