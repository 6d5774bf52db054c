source flow/lib/load.tcl
load_stage global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
