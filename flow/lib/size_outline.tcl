source flow/lib/load.tcl
read_libraries
read_verilog $build_dir/synth/$design.v
link_design -hier $design
set block [ord::get_db_block]

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# cells, with every functional flop at the area of its scan twin
set cell_count 0
set cell_area 0.0
set flop_count 0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[scan_candidate $inst]} {
    incr flop_count
    set master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
  }
  incr cell_count
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Rows are 0.27 um and the macros' pin pitch on M4 is 0.048 um, so the height
# is an odd multiple of 1.08 um, which puts the pins of the macros mirrored
# at the north edge on track. The width is a multiple of 0.432 um, on the
# site and on the pin tracks.
proc snap {value step {odd 0}} {
  set count [expr {round(($value - $odd * $step) / (2.0 * $step))}]
  format %.3f [expr {(2 * $count + $odd) * $step}]
}

# the taps follow the rows that the outline leaves, so size it three times
set tap_count 0
set tap_area 0.0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
  set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] 1.08 1]
  set core_width [snap [expr {$core_area / $core_height}] 0.216]
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
  source $block_dir/macros.tcl
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set taps [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set inst
  }]
  set tap_count [llength $taps]
  set tap_area [expr {$tap_count * [master_area [[lindex $taps 0] getMaster]]}]
  foreach tap $taps {
    odb::dbInst_destroy $tap
  }
  foreach inst [dict values $banks] {
    $inst setPlacementStatus UNPLACED
  }
}

set used [expr {$cell_area + $tap_area + $macro_area}]
set outline [open $block_dir/outline.tcl w]
puts $outline "# Written by make outline (flow/lib/size_outline.tcl) from the synthesized"
puts $outline "# netlist, and frozen with the RTL."
puts $outline [format "# standard cells: %d (%.1f um2), %d of them flops at the area of their scan twin" \
  $cell_count $cell_area $flop_count]
puts $outline [format "# taps: %d (%.1f um2), macros: %d (%.1f um2)" $tap_count $tap_area $macro_count $macro_area]
puts $outline [format "# core: %.1f um2 / %.2f, at %.1f:1, gives %.2f x %.2f um (%.1f%% used)" \
  $used $target_utilization $aspect_ratio $core_width $core_height \
  [expr {100 * $used / ($core_width * $core_height)}]]
puts $outline "set core_width $core_width"
puts $outline "set core_height $core_height"
close $outline
