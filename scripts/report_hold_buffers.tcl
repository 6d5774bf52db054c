source scripts/timing_session.tcl
package require json

set synth_file $::env(REPORT_SYNTH)
set sample_size 10

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# instances of the synthesized netlist, flattened with '/' below kept modules
if {![file exists $synth_file]} {
  fail "no $synth_file"
}
set modules {}
set module ""
set source [open $synth_file]
while {[gets $source line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
    dict set modules $module {}
  } elseif {[regexp {^\s+(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $line -> cell instance]} {
    dict lappend modules $module [list $cell [string trimleft $instance \\]]
  }
}
close $source
if {![dict exists $modules $design]} {
  fail "no module $design in $synth_file"
}

set synth_names {}
proc flatten {module prefix} {
  foreach entry [dict get $::modules $module] {
    lassign $entry cell instance
    if {[dict exists $::modules $cell]} {
      flatten $cell $prefix$instance/
    } else {
      dict set ::synth_names $prefix$instance 1
    }
  }
}
flatten $design ""

# buffers and inverters by master, from the timing view
set repeater_masters {}
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::repeater_masters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::repeater_masters $name
}

proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# cells that the layout added, by the name prefix that the tool gave them
set logic_count 0
set logic_area 0.0
set found_in_synth 0
set inserted {}
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    continue
  }
  if {[$master getType] ne "BLOCK"} {
    incr logic_count
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $synth_names $name]} {
    incr found_in_synth
    continue
  }
  regexp {^[A-Za-z]*} [lindex [split $name /] end] prefix
  set kind [expr {[is_buffer $master] ? "buffer" : "other"}]
  dict lappend inserted [list $prefix $kind] $inst
}
if {$found_in_synth < 0.9 * [dict size $synth_names]} {
  fail "only $found_in_synth of [dict size $synth_names] synthesized instances found in the layout"
}

# Each hold buffer's loads are followed through buffers and inverters, which
# the repair also inserts in pairs, to the pins that end the trace. A scan
# input (SI) is a shift endpoint, a scan enable (SE) is counted apart, and
# any other pin or an output port is functional.
proc trace_endpoints {inst} {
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
        } else {
          lappend found $load
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend found $port
        }
      }
    }
  }
  return $found
}

set hold_buffers {}
foreach kind {buffer other} {
  if {[dict exists $inserted [list hold $kind]]} {
    lappend hold_buffers {*}[dict get $inserted [list hold $kind]]
  }
}
if {[llength $hold_buffers] == 0} {
  fail "no hold buffers (hold*) in the layout"
}
set classes {shift func both scan_enable}
foreach class $classes {
  set members($class) {}
}
set shift_pins {}
foreach inst $hold_buffers {
  set kinds {}
  foreach end [trace_endpoints $inst] {
    if {[string match *dbBTerm* $end]} {
      dict set kinds other 1
      continue
    }
    set pin [[$end getMTerm] getName]
    if {$pin eq "SI"} {
      dict set kinds SI 1
      dict set shift_pins "[[$end getInst] getName]/SI" 1
    } elseif {$pin eq "SE"} {
      dict set kinds SE 1
    } else {
      dict set kinds other 1
    }
  }
  if {[dict size $kinds] == 0} {
    fail "hold buffer [$inst getName] reaches no endpoint"
  }
  if {[dict exists $kinds SE]} {
    lappend members(scan_enable) $inst
  } elseif {[dict exists $kinds SI] && [dict exists $kinds other]} {
    lappend members(both) $inst
  } elseif {[dict exists $kinds SI]} {
    lappend members(shift) $inst
  } else {
    lappend members(func) $inst
  }
}

# Leakage from the Liberty files of this corner, as the mean of each cell's
# state-dependent values on VDD. The timer's power report halves it for these
# cells, because it counts the VSS entries, all zero, as further states.
proc liberty_leakage {masters} {
  set values {}
  foreach file $::liberty_files {
    set unit ""
    set cell ""
    set value ""
    set lines [open "|zcat -f $file | grep -E {^\\s*(cell ?\\(|leakage_power_unit|value :|related_pg_pin)}"]
    while {[gets $lines line] >= 0} {
      if {[regexp {leakage_power_unit\s*:\s*"?1([pnu])W} $line -> prefix]} {
        set unit [dict get {p 1e-6 n 1e-3 u 1.0} $prefix]
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)} $line -> cell]} {
        set value ""
      } elseif {$cell ni $masters} {
        continue
      } elseif {[regexp {value\s*:\s*([-0-9.eE+]+)} $line -> number]} {
        set value $number
      } elseif {[regexp {related_pg_pin\s*:\s*"?(\w+)} $line -> supply]} {
        if {$value ne "" && $supply eq "VDD"} {
          if {$unit eq ""} {
            fail "no leakage unit in $file"
          }
          dict lappend values $cell [expr {$value * $unit}]
        }
        set value ""
      }
    }
    close $lines
  }
  set leakage {}
  foreach master $masters {
    if {![dict exists $values $master]} {
      fail "no leakage of $master in the Liberty files"
    }
    set states [dict get $values $master]
    dict set leakage $master [expr {[tcl::mathop::+ {*}$states] / [llength $states]}]
  }
  return $leakage
}

proc leakage_uw {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [dict get $::cell_leakage [[$inst getMaster] getName]]}]
  }
  return $total
}

proc area_um2 {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::micron / $::micron}]
  }
  return $area
}

set cell_leakage [liberty_leakage [lsort -unique [lmap inst $hold_buffers { [$inst getMaster] getName }]]]

say ""
say "hold buffers by the mode that needs them ([llength $hold_buffers] cells named hold*)"
say [format "  %-12s %6s %10s %14s" class cells "area um2" "leakage uW $corner"]
set total_area 0.0
set total_leakage 0.0
foreach class $classes {
  set area [area_um2 $members($class)]
  set leakage [leakage_uw $members($class)]
  set total_area [expr {$total_area + $area}]
  set total_leakage [expr {$total_leakage + $leakage}]
  say [format "  %-12s %6d %10.2f %14.3f" $class [llength $members($class)] $area $leakage]
}
say [format "  %-12s %6d %10.2f %14.3f" all [llength $hold_buffers] $total_area $total_leakage]
say [format "  design: %d cells with a function, %.1f um2 of standard cells; hold buffers %.1f%% of cells, %.1f%% of area" \
  $logic_count $logic_area [expr {100.0 * [llength $hold_buffers] / $logic_count}] [expr {100.0 * $total_area / $logic_area}]]
say "  cells by master: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing [apply {{insts} {
  set counts {}
  foreach inst $insts { dict incr counts [[$inst getMaster] getName] }
  return $counts
}} $hold_buffers]] { string cat $master " " $count }] {, }]"

say ""
say "other cells that are not in the synthesized netlist"
foreach key [lsort [dict keys $inserted]] {
  lassign $key prefix kind
  if {$prefix eq "hold"} {
    continue
  }
  set insts [dict get $inserted $key]
  say [format "  %-14s %-7s %6d %10.2f um2" [expr {$prefix eq "" ? "(unnamed)" : "$prefix*"}] $kind [llength $insts] [area_um2 $insts]]
}

# shift endpoints: skew, clock-to-output, link and hold time
set si_pins [lmap name [dict keys $shift_pins] { get_pins $name }]
set ends [find_timing_paths -path_delay min -to $si_pins -group_path_count [llength $si_pins] -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] != [llength $si_pins]} {
  fail "[llength $ends] paths found to [llength $si_pins] scan inputs behind hold buffers"
}

# launch at the early arrival of its clock pin, capture at the late one
proc launch_arrival {pin} {
  set inst [get_full_name [$pin instance]]
  set clock [get_pins -quiet $inst/CLK]
  if {[llength $clock] != 1} {
    fail "no clock pin CLK on $inst"
  }
  set path [sta::vertex_worst_arrival_path [lindex [[lindex $clock 0] vertices] 0] min]
  $path arrival
}

# Every scan link is traced back from its scan input, through buffers and
# inverters, to the register or port that drives it.
proc link_source {iterm} {
  set held 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port $held]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [list $inst $held]
    }
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
      incr held
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  fail "scan input [[$iterm getInst] getName]/SI has no driver"
}

proc leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    fail "no clock net at [$inst getName]"
  }
  [$clock getNet] getName
}

foreach kind {same other port} {
  set links($kind) 0
  set buffered($kind) 0
  set buffers($kind) 0
}
# spare flip-flops have their scan input tied and are on no chain
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  lassign [link_source $scan_input] source held
  if {$source eq "port"} {
    set kind port
  } elseif {[leaf_of $source] eq [leaf_of $inst]} {
    set kind same
  } else {
    set kind other
  }
  incr links($kind)
  incr buffers($kind) $held
  if {$held > 0} {
    incr buffered($kind)
  }
}
say ""
say "scan links, from the register or port that drives each scan input"
say [format "  %-30s %6s %18s %13s" "launch and capture" links "with hold buffers" "hold buffers"]
foreach {kind text} {same "on one clock leaf" other "on different leaves" port "from a scan-in port"} {
  say [format "  %-30s %6d %18d %13d" $text $links($kind) $buffered($kind) $buffers($kind)]
}

# The path ends live only until the next search, so what the sample needs
# is copied out first.
set skews {}
set register_ends {}
foreach end $ends {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set launch [launch_arrival $start]
  lappend register_ends [list [get_full_name [$end pin]] $launch [$end target_clk_delay]]
  lappend skews [expr {([$end target_clk_delay] - $launch) * 1e12}]
}
set ends {}
set skews [lsort -real $skews]
set count [llength $skews]
say ""
say [format "shift-class scan inputs driven by registers, %s mode at %s: %d; capture later than launch by %.1f ps (median), %.1f to %.1f ps" \
  $mode $corner $count [lindex $skews [expr {$count / 2}]] [lindex $skews 0] [lindex $skews end]]

say ""
say "sample of $sample_size, by hold slack from the worst (ps)"
say [format "  %-60s %7s %7s %6s %6s %6s %8s %6s %6s %6s %s" endpoint launch capture skew clk-Q wire "buffers" hold crpr slack "one leaf"]
set ranks {}
for {set index 0} {$index < $sample_size && $index < $count} {incr index} {
  lappend ranks [expr {$count <= $sample_size ? $index : round(double($index) * ($count - 1) / ($sample_size - 1))}]
}
foreach rank [lsort -unique -integer $ranks] {
  lassign [lindex $register_ends $rank] end_pin launch_query capture_query
  set text [report_text report_checks -path_delay min -to [get_pins $end_pin] -format json -digits 6]
  set path [lindex [dict get [json::json2dict $text] checks] 0]
  set launch_point [lindex [dict get $path source_clock_path] end]
  set capture_point [lindex [dict get $path target_clock_path] end]
  set points [dict get $path source_path]
  set launch [dict get $launch_point arrival]
  set capture [dict get $capture_point arrival]
  set clock_to_output [expr {[dict get [lindex $points 0] arrival] - $launch}]
  set wire 0.0
  set buffer_delay 0.0
  set link_buffers 0
  set previous [dict get [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set step [expr {[dict get $point arrival] - $previous}]
    if {[dict exists $point capacitance]} {
      set buffer_delay [expr {$buffer_delay + $step}]
      incr link_buffers
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous [dict get $point arrival]
  }
  if {abs($launch_query - $launch) > 0.1e-12 || abs($capture_query - $capture) > 0.1e-12} {
    fail "clock arrivals at $end_pin differ between the path and the timer's queries"
  }
  set one_leaf [expr {[dict get $launch_point net] eq [dict get $capture_point net] ? "yes" : "no"}]
  say [format "  %-60s %7s %7s %6s %6s %6s %2d %5s %6s %6s %6s %s" $end_pin [ps $launch] [ps $capture] \
    [ps [expr {$capture - $launch}]] [ps $clock_to_output] [ps $wire] $link_buffers [ps $buffer_delay] \
    [ps [dict get $path margin]] [ps [dict get $path crpr]] [ps [dict get $path slack]] $one_leaf]
}

# worst hold slack of each mode, from sign-off's own endpoint tables
say ""
say "worst hold slack by mode and corner, from sign-off (ps)"
say [format "  %-6s %-6s %8s %-46s %8s %s" mode corner "scan in" "at" "other" "at"]
foreach worst_mode {func shift} {
  foreach worst_corner {SS FF} {
    set table $signoff_dir/timing/$worst_mode/$worst_corner/sta.tsv
    if {![file exists $table]} {
      fail "no $table"
    }
    set worst [dict create SI {} other {}]
    set source [open $table]
    while {[gets $source line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
        continue
      }
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        fail "unreadable line in $table: $line"
      }
      set slack [expr {[lindex $fields 4] * 1000.0}]
      set pin [lindex $fields 5]
      set kind [expr {[string match */SI $pin] ? "SI" : "other"}]
      if {[dict get $worst $kind] eq "" || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $pin]
      }
    }
    close $source
    if {[dict get $worst SI] eq "" || [dict get $worst other] eq ""} {
      fail "no hold slack in $table"
    }
    say [format "  %-6s %-6s %+8.1f %-46s %+8.1f %s" $worst_mode $worst_corner {*}[dict get $worst SI] {*}[dict get $worst other]]
  }
}

done
