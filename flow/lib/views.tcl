source flow/lib/load.tcl
source flow/lib/corners.tcl

# Each corner's model is written in a session of its own. With both corners
# loaded, the fast model took the slow corner's minimum period.
set corner $::env(VIEW_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [corner_liberty_files $corner] {
  read_liberty $library
}

# The kit has one set of extraction rules, so both corners read the final
# SPEF. The first read gives the clock arrivals that the port budgets count
# from, and the second applies the output loads of the constraints, which
# the timer takes only from a later read.
set final_dir $build_dir/final
read_db $final_dir/$design.odb
read_spef $final_dir/$design.spef
set ::clock_tree_built 1
read_timing
read_spef $final_dir/$design.spef

# the block as the model sees it
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
report_clock_latency -digits 1

# timing model, and the constraints it was written from for the check
set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner_name -cell_name $design $views_dir/${design}_$corner_name.lib
write_sdc $::env(VIEW_SCRATCH)/${design}_${corner_name}_read.sdc

# The abstract does not depend on the corner, so the slow session writes it.
# The tool closes every layer in use over the whole block. Only the signal
# layers keep that obstruction, because M8 and M9 hold nothing but the
# supply pins and the grid above the block must cross them.
if {$corner eq "slow"} {
  set abstract $::env(VIEW_SCRATCH)/${design}_occupied.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set top_signal_layer [lindex [split $signal_layers -] end]
  set obstruction_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend obstruction_layers [$layer getName]
    }
    if {[$layer getName] eq $top_signal_layer} {
      break
    }
  }

  set input [open $abstract]
  set output [open $views_dir/$design.lef w]
  set in_obstruction 0
  set kept 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set kept 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set kept [expr {$layer in $obstruction_layers}]
    }
    if {$kept} {
      puts $output $line
    }
  }
  close $input
  close $output
  puts "abstract: obstructions kept on $obstruction_layers"
}
