source flow/lib/load.tcl
source flow/lib/corners.tcl
source_block clock.tcl
source_block route.tcl
source_block eco.tcl
load_stage_corners detail_route
set ::clock_tree_built 1
foreach {mode sdc} $eco_modes {
  add_mode $mode $sdc
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

extract_wires $build_dir/eco/before.spef
report_corners $build_dir/eco before

# cells as they stand, to find what the repairs touch
set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Only new and resized cells may move in legalization, so that the wires of
# the others stay where the router put them.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name] || [lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [lrange [dict get $standing $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
check_placement -verbose

# every net on a new, resized or moved cell is routed again
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets routed again"
global_route -end_incremental

if {[dict size $rerouted] > 0} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $build_dir/eco/drc.rpt -verbose 1
}
set antenna_violations [check_antennas -report_file $build_dir/eco/antenna.rpt]
puts "antenna violations: $antenna_violations"

save_stage eco
extract_wires $build_dir/eco/$design.spef
report_corners $build_dir/eco after
