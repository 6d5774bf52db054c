source flow/lib/load.tcl
source flow/lib/corners.tcl
source_block clock.tcl
source_block route.tcl
load_stage_corners global_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
  -output_drc $build_dir/detail_route/drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this must come out clean
set antenna_violations [check_antennas -report_file $build_dir/detail_route/antenna.rpt]
puts "antenna violations: $antenna_violations"

# the trunk should take the upper layers, where it runs long
set trunk [get_nets -of_objects [get_pins -of_objects [get_cells clock_centre*] -filter "direction == input"]]
report_wire_layers [sta::sta_to_db_net $trunk]

save_stage detail_route
extract_wires $build_dir/detail_route/$design.spef
report_corners $build_dir/detail_route extracted
