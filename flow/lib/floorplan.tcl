source flow/lib/load.tcl
read_libraries
read_verilog $build_dir/synth/$design.v
link_design -hier $design

source_block outline.tcl
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source_block macros.tcl
source flow/lib/scan_swap.tcl
source_block channels.tcl
read_timing
source_block pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
report_design_area
report_cell_usage > $build_dir/floorplan/cells.rpt
