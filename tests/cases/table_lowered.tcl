# Bad floorplan: the member table ten rows under the core's top, with a corridor above it
read_db $::env(FLOW_BUILD)/3_3_place.odb

set inst [[ord::get_db_block] findInst u_reloc.u_member_table.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 10 * 3780}]
$inst setPlacementStatus FIRM

file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/table_lowered.odb
