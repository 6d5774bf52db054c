source flow/lib/load.tcl
read_libraries
read_verilog $build_dir/synth/$design.v
link_design -hier $design

source_block outline.tcl
# The core lies die_margin from the die's west and south edges. The die is
# the core with that margin all round, unless the outline sets the die.
if {![info exists die_width]} {
  set die_width [expr {$core_width + 2 * $die_margin}]
  set die_height [expr {$core_height + 2 * $die_margin}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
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
