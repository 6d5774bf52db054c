source scripts/timing_session.tcl
package require json

set path_count 5
set crossbar [expr {[info exists ::env(REPORT_CROSSBAR)] && $::env(REPORT_CROSSBAR)}]

proc ps {seconds} {
  format %+.1f [expr {$seconds * 1e12}]
}

proc field {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : {}}
}

# sign-off's worst slack at each endpoint of this mode and corner, in ns
set table $signoff_dir/timing/$mode/$corner/sta.tsv
if {![file exists $table]} {
  fail "no $table"
}
set signoff_slack [dict create max {} min {}]
set source [open $table]
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    fail "unreadable line in $table: $line"
  }
  # an endpoint stands once for each clock that reaches it
  lassign [lrange $fields 4 5] slack pin
  set side [lindex $fields 1]
  if {![dict exists $signoff_slack $side $pin] || $slack < [dict get $signoff_slack $side $pin]} {
    dict set signoff_slack $side $pin $slack
  }
}
close $source

# A path's delay by kind: cell arcs (clock to output included) and wires in
# total, the clock skew from launch to capture, and the external delay where
# the path starts or ends at a port. The kind with the largest share is the
# one that dominates, and the largest single step is named as well.
proc stages {path} {
  set points [dict get $path source_path]
  set launch_clock [field $path source_clock_path]
  set capture_clock [field $path target_clock_path]
  set first [lindex $points 0]
  set cells 0.0
  set wires 0.0
  set largest {0.0 ""}
  set previous [dict get $first arrival]
  foreach point [lrange $points 1 end] {
    set step [expr {[dict get $point arrival] - $previous}]
    if {[dict exists $point capacitance]} {
      set cells [expr {$cells + $step}]
      set name "cell [dict get $point instance] ([regsub {_ASAP7_75t_} [dict get $point cell] _])"
    } else {
      set wires [expr {$wires + $step}]
      set name "wire [dict get $point net]"
    }
    if {$step > [lindex $largest 0]} {
      set largest [list $step $name]
    }
    set previous [dict get $point arrival]
  }

  set start_port [expr {[dict get $first instance] eq ""}]
  set end_port [expr {[dict get [lindex $points end] instance] eq ""}]
  set skew 0.0
  set port 0.0
  if {$start_port} {
    # arrival at the port: the input delay from the clock's mean arrival
    set port [dict get $first arrival]
  } elseif {[llength $launch_clock] > 0} {
    set launch [dict get [lindex $launch_clock end] arrival]
    set step [expr {[dict get $first arrival] - $launch}]
    set cells [expr {$cells + $step}]
    if {$step > [lindex $largest 0]} {
      set largest [list $step "cell [dict get $first instance] ([regsub {_ASAP7_75t_} [dict get $first cell] _])"]
    }
    if {[llength $capture_clock] > 0} {
      set skew [expr {[dict get [lindex $capture_clock end] arrival] - $launch}]
    }
  }
  if {$end_port} {
    set port [expr {$port + abs([dict get $path margin])}]
  }
  set shares [list [list $cells cells] [list $wires wires] [list [expr {abs($skew)}] "clock skew"] [list $port port]]
  set dominant [lindex [lsort -real -index 0 -decreasing $shares] 0 1]
  dict create cells $cells wires $wires skew $skew port $port dominant $dominant largest $largest
}

proc path_of {end_name side} {
  set end_pin [get_pins -quiet $end_name]
  if {$end_pin eq ""} {
    set end_pin [get_ports $end_name]
  }
  set text [report_text report_checks -path_delay $side -to $end_pin -format json -digits 6]
  if {[catch {lindex [dict get [json::json2dict $text] checks] 0} path] || $path eq ""} {
    fail "no path to $end_name"
  }
  return $path
}

set worst_difference 0.0
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $check paths"
  }
  say ""
  say "$mode $corner $check, five worst endpoints (ps)"
  say [format "  %7s %7s  %-50s %-56s %7s %6s %6s %6s  %-10s %s" sign-off here start end cells wires skew port dominant "largest step"]
  # the path ends live only until the next search
  set worst {}
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    lappend worst [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] [$end slack]]
  }
  set ends {}
  foreach entry $worst {
    lassign $entry end_name start_name here
    set path [path_of $end_name $side]
    set shares [stages $path]
    if {![dict exists $signoff_slack $side $end_name]} {
      fail "sign-off has no $check slack at $end_name"
    }
    set reference [expr {[dict get $signoff_slack $side $end_name] * 1e-9}]
    set worst_difference [expr {max($worst_difference, abs($here - $reference))}]
    lassign [dict get $shares largest] step step_name
    say [format "  %7s %7s  %-50s %-56s %7s %6s %6s %6s  %-10s %s %s" [ps $reference] [ps $here] $start_name $end_name \
      [ps [dict get $shares cells]] [ps [dict get $shares wires]] [ps [dict get $shares skew]] [ps [dict get $shares port]] \
      [dict get $shares dominant] $step_name [ps $step]]
  }
}

# one cycle from a bank's read-data register through the crossbar to an
# operand register of a collector
if {$crossbar} {
  set from [get_cells -quiet {g_bank*.u_bank.read_data*}]
  set to [get_cells -quiet {u_collector.g_entry*.g_position*.value*}]
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "crossbar registers not found ([llength $from] read-data, [llength $to] operand)"
  }
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no path from read-data to operand registers"
  }
  set end_name [get_full_name [[lindex $ends 0] pin]]
  set start_name [get_full_name [get_property [lindex $ends 0] startpoint]]
  set slack [[lindex $ends 0] slack]
  set ends {}
  set text [report_text report_checks -path_delay max -from $from -to [get_pins $end_name] -format json -digits 6]
  set path [lindex [dict get [json::json2dict $text] checks] 0]
  set shares [stages $path]
  set points [dict get $path source_path]
  set cell_count 0
  foreach point [lrange $points 1 end] {
    incr cell_count [dict exists $point capacitance]
  }
  set launch_clock [field $path source_clock_path]
  set launch [expr {[llength $launch_clock] > 0 ? [dict get [lindex $launch_clock end] arrival] : 0.0}]
  set data [expr {[dict get $path data_arrival_time] - $launch}]
  set first [lindex $points 0]
  set last [lindex $points end]
  set distance [expr {(abs([dict get $last x] - [dict get $first x]) + abs([dict get $last y] - [dict get $first y])) * 1e6}]
  say ""
  say "crossbar cycle, read-data register to operand register, $mode $corner setup"
  say "  worst: $start_name -> $end_name"
  lassign [dict get $shares largest] step step_name
  say [format "  slack %s ps, data path %s ps through %d cells, %.0f um apart (Manhattan)" \
    [ps $slack] [ps $data] $cell_count $distance]
  say [format "  cells %s ps, wires %s ps, clock skew %s ps; largest step %s %s ps" [ps [dict get $shares cells]] \
    [ps [dict get $shares wires]] [ps [dict get $shares skew]] $step_name [ps $step]]
  if {[dict exists $signoff_slack max $end_name]} {
    say "  sign-off's worst slack at that endpoint: [ps [expr {[dict get $signoff_slack max $end_name] * 1e-9}]] ps"
  }
}

# scan_en from its port to the SE pins and clock-gate test enables, which
# only the shift mode times
if {$mode eq "shift"} {
  say ""
  say "scan_en, $mode $corner, three worst endpoints of each check (ps)"
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $ends] == 0} {
      fail "no $check path from scan_en"
    }
    foreach end $ends {
      say [format "  %-6s %7s  %s" $check [ps [$end slack]] [get_full_name [$end pin]]]
    }
    set ends {}
  }
}

say ""
say [format "largest difference from sign-off's slack at these endpoints: %.2f ps" [expr {$worst_difference * 1e12}]]
if {$worst_difference > 0.5e-12} {
  fail "the timing here differs from sign-off's by more than 0.5 ps"
}

done
