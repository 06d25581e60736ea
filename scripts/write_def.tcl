# Writes the placed database as DEF for the layout picture
read_db $::env(FLOW_BUILD)/3_3_place.odb
write_def $::env(FLOW_BUILD)/3_3_place.def
