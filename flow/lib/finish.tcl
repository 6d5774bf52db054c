source flow/lib/load.tcl
source flow/lib/corners.tcl
source_block clock.tcl
source_block route.tcl
source_block eco.tcl
load_stage_corners eco
set ::clock_tree_built 1
foreach {mode sdc} $eco_modes {
  add_mode $mode $sdc
}

# every row filled, as the DRC deck wants, with the taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose

# The netlist leaves the fillers out, since they have no function. The
# database and DEF are written ahead of extraction, which drops the router's
# patches from the database.
set final_dir $build_dir/final
set report_dir $build_dir/finish
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v

extract_wires $final_dir/$design.spef
report_corners $report_dir final

# arguments of the GDS merge, which runs outside this session
write_stream_arguments $report_dir/stream.args $final_dir/$design.def $final_dir/$design.gds
