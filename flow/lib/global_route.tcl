source flow/lib/load.tcl
source flow/lib/corners.tcl
source_block clock.tcl
source_block route.tcl
load_stage_corners clock_tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/global_route/first_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $build_dir/global_route before_repair

repair_design
repair_timing -setup -setup_margin $global_route_setup_margin
repair_hold $global_route_hold_margin
detailed_placement
check_placement -verbose

# The repaired placement is routed afresh, which takes seconds and leaves a
# congestion report of its own. An overflow stops the stage here.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

save_stage global_route
estimate_parasitics -global_routing
report_corners $build_dir/global_route after_repair
