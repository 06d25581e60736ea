# Global placement with padding on scan flops and wide cells
source flow/common.tcl
load_stage 2_5_pdn.odb

pad_wide_cells

global_placement -skip_io -density $::env(PLACE_DENSITY)

save_stage 3_1_global_place.odb
