source flow/lib/load.tcl
load_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set report_dir $build_dir/report
set block [ord::get_db_block]

# cells by kind, taps and macros apart
set counts {cells 0 slvt 0 sequential 0 scan 0 taps 0 macros 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getName] eq $tap_cell} {
    set kind taps
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$kind ne "cells"} {
    continue
  }
  if {[string match $slvt_cells [$master getName]]} {
    dict incr counts slvt
  }
  if {[$master isSequential]} {
    dict incr counts sequential
  }
  if {[$master getName] in [dict values $scan_flops]} {
    dict incr counts scan
  }
}

# levels and buffers of the scan enable tree
proc repeater {master} {
  if {![dict exists $::repeaters $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    dict set ::repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeaters $master
}
set repeaters {}

proc buffer_tree {net} {
  set levels 0
  set buffers 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[lindex [lmap output [$inst getITerms] { if {![$output isOutputSignal]} continue; set output }] 0] getNet]
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set frontier $next
  }
  list $levels $buffers
}

set summary [open $report_dir/placement.rpt w]
puts $summary [format "cells: %d (%.0f um2), %d sequential, %d of them scan flops" \
  [dict get $counts cells] [dict get $areas cells] [dict get $counts sequential] [dict get $counts scan]]
puts $summary [format "taps: %d (%.0f um2), macros: %d (%.0f um2)" \
  [dict get $counts taps] [dict get $areas taps] [dict get $counts macros] [dict get $areas macros]]
puts $summary [format "slvt: %d cells (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "utilization: %.1f%%" [expr {100 * [rsz::utilization]}]]
puts $summary [format "setup wns: %.1f ps" [sta::worst_slack -max]]
puts $summary [format "setup tns: %.1f ps" [sta::total_negative_slack -max]]
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] levels buffers
puts $summary "scan_en tree: $buffers buffers in $levels levels"
close $summary

report_design_area > $report_dir/area.rpt
report_cell_usage > $report_dir/cells.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end -digits 1 > $report_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# congestion from a global route of the placed cells
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
