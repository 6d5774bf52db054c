source flow/lib/load.tcl
load_stage floorplan

source_block grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
