source flow/lib/load.tcl
load_stage grid

# spare islands, fixed before the logic is placed around them
source flow/lib/spare_cells.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# chains follow the first placement, then the cells settle around them
source flow/lib/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

save_stage global_place
