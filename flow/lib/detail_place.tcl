source flow/lib/load.tcl
load_stage global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports
repair_design
if {[file exists $block_dir/revision_ties.tcl]} {
  source_block revision_ties.tcl
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# the revision's tie cells stay where they were legalized, and no repair takes them
if {[info exists revision_ties]} {
  foreach inst $revision_ties {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

save_stage detail_place
