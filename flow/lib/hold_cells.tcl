# Hold cells (hold*) of each layout stage by class, from the connections
# alone: each cell's loads are followed through buffers and inverters to
# the pins that end the trace. A scan input (SI) makes it a shift cell, a
# scan enable (SE) a scan-enable cell, an SRAM pin a functional cell in
# front of an SRAM, any other pin or an output port a functional cell.
source flow/lib/load.tcl
set output [open $::env(HOLD_OUT) w]
set columns {all func sram shift both scan_enable}

set repeater_masters {}
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeater_masters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeater_masters $name
}

proc trace_ends {inst} {
  set found {}
  set queue [list $inst]
  set seen [dict create $inst 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_repeater [$next getMaster]]} {
          if {![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        } elseif {[[$next getMaster] getType] eq "BLOCK"} {
          lappend found SRAM
        } else {
          lappend found [[$load getMTerm] getName]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend found port
      }
    }
  }
  return $found
}

set stage $::env(HOLD_STAGE)
load_stage $stage
set counts [dict create {*}[concat {*}[lmap column $columns { list $column 0 }]]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set ends [lsort -unique [trace_ends $inst]]
  if {[llength $ends] == 0} {
    error "hold cell [$inst getName] of stage $stage reaches no pin"
  }
  set scan [expr {"SI" in $ends}]
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $ends SI] SE]
  dict incr counts all
  if {"SE" in $ends} {
    dict incr counts scan_enable
  } elseif {$scan && [llength $others] > 0} {
    dict incr counts both
  } elseif {$scan} {
    dict incr counts shift
  } else {
    dict incr counts func
    if {"SRAM" in $ends} {
      dict incr counts sram
    }
  }
}
puts $output [format "%-14s %6d %6d %6d %6d %6d %12d" $stage {*}[lmap column $columns { dict get $counts $column }]]
close $output
