# global route
set layer_adjustments {M2-M7 0.25}
set congestion_iterations 100

# repair on global routes
set global_route_setup_margin 10
set global_route_hold_margin 5

# detailed route
set route_seed 7

# Fillers come in each threshold flavor, since a gap takes the implant of
# its neighbours.
set filler_cells {}
foreach flavor $threshold_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# GDS merge
set layer_map_file $platform_dir/KLayout/asap7.lyt
set cell_gds_files [lmap flavor $threshold_flavors { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
