# Bad floorplan: one accumulator macro mirrored so that its pins face north
read_db $::env(FLOW_BUILD)/3_3_place.odb

set inst [[ord::get_db_block] findInst u_parity.u_acc1.u_hi.u_macro]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation {*}$location
$inst setPlacementStatus FIRM

file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/macro_flipped.odb
