set design albite_eu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/final/$design.def"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final/$design.spef"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
set insertion_limit 350.0
set skew_limit 80.0

# the SRAM clock pins stay this far inside the skew cap, from the latest sink
set macro_margin 10.0

source flow/$design/setup.tcl

proc fail {text} {
  puts "CHECK clock_tree FAIL $text"
  exit 1
}

proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  sta::redirect_string_end
}

foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} {
  fail "no $parasitics"
}

# the SRAM's one Liberty file is read at each corner, and the kit's files carry known quirks
suppress_message STA 1140
suppress_message STA 1212

# The kit's three corners, each from the flavors that the flow uses. The
# SRAM has one typical view, which serves all three, and the constraints
# derate it by 10%.
set corners {SS TT FF}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
puts "layout: $def_file"
define_corners {*}$corners
foreach corner $corners {
  foreach library $slow_liberty_files {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_] $library]
  }
}

# every cell with a function has a timing view
set unmodelled 0
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} && [get_property $cell liberty_cell] eq ""} {
    puts "no timing view: [$master getName]"
    incr unmodelled
  }
}
if {$unmodelled > 0} {
  fail "$unmodelled cells without a timing view"
}

set ::clock_tree_built 1
read_sdc $sdc_file
puts "constraints: $sdc_file, clocks propagated, derates as the constraints set them"

if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, not extracted"
} else {
  # The SPEF names the cells of kept hierarchies (u_core_reset/_05_) with a
  # bare '/', which the reader takes for a hierarchy divider and so finds no
  # such cell. The divider is escaped in a copy of the SPEF and in the names
  # of the database alike.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
      $object rename [string map {/ \\/} $name]
    }
  }
  file mkdir build/checks
  set escaped_file build/checks/escaped_[pid].spef
  set source [open $parasitics]
  set target [open $escaped_file w]
  while {[gets $source line] >= 0} {
    if {![string match {\*DIVIDER*} $line]} {
      regsub -all {([^\\])/} $line {\1\\/} line
    }
    puts $target $line
  }
  close $source
  close $target
  foreach corner $corners {
    read_spef -corner $corner $escaped_file
  }
  file delete $escaped_file
  puts "parasitics: $parasitics, extracted by the flow, read at each corner"

  # every driver with a load is annotated in full
  set annotation [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
    -> unannotated listing partial]} {
    fail "unreadable parasitic annotation report"
  }
  set missing {}
  foreach name [split [string trim $listing] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
    }
    lappend missing [string trim $name]
  }
  puts "drivers without parasitics: $unannotated, of which [llength $missing] drive a load"
  if {[llength $missing] > 0 || $partial > 0} {
    puts $annotation
    fail "[llength $missing] drivers without parasitics, $partial in part"
  }
}

# Sinks are the clock pins of registers and SRAMs that each clock reaches.
# A sink's latency is the late arrival of the rising edge at its pin, with
# the constraints' derates, and the skew is the spread of those arrivals.
set every_sink [llength [all_registers -clock_pins]]
set every_macro 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr every_macro
  }
}
set counted_sinks 0
set counted_macros 0
set misses {}
set details {}
puts ""
puts [format "%-9s %-6s %6s %6s %6s %12s %10s %8s %8s" clock corner sinks SRAMs flops "earliest ps" "latest ps" "mean ps" "skew ps"]
foreach clock {core_clk cfg_clk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    fail "$clock reaches no sink"
  }
  set macro_pins {}
  foreach pin $sinks {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "BLOCK"} {
      dict set macro_pins [get_full_name $pin] 1
    }
  }
  set macros [dict size $macro_pins]
  incr counted_sinks [llength $sinks]
  incr counted_macros $macros
  foreach corner $corners {
    set latencies {}
    set macro_latencies {}
    foreach pin $sinks {
      set text [report_text report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        fail "no arrival of $clock at [get_full_name $pin] at $corner"
      }
      lappend latencies [list $late [get_full_name $pin]]
      if {[dict exists $macro_pins [get_full_name $pin]]} {
        lappend macro_latencies $late
      }
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] minimum minimum_pin
    lassign [lindex $latencies end] maximum maximum_pin
    set sum 0.0
    foreach entry $latencies {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $latencies]}]
    set skew [expr {$maximum - $minimum}]
    puts [format "%-9s %-6s %6d %6d %6d %12.1f %10.1f %8.1f %8.1f" $clock $corner [llength $sinks] $macros \
      [expr {[llength $sinks] - $macros}] $minimum $maximum $mean $skew]
    lappend details "$clock $corner: earliest $minimum_pin, latest $maximum_pin"
    if {$macros > 0} {
      lappend details [format "$clock $corner: SRAM clock pins %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }
    if {$macros > 0} {
      set macro_earliest [tcl::mathfunc::min {*}$macro_latencies]
      if {$macro_earliest < $maximum - ($skew_limit - $macro_margin)} {
        lappend misses [format "SRAM clock pin %.1f ps before the latest sink at %s, %s" [expr {$maximum - $macro_earliest}] $corner $clock]
      }
    }
    if {$maximum > $insertion_limit} {
      lappend misses [format "insertion %.0f ps at %s, %s" $maximum $corner $clock]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "skew %.0f ps at %s, %s" $skew $corner $clock]
    }
  }
}
puts ""
puts [join $details \n]
if {$counted_sinks != $every_sink || $counted_macros != $every_macro} {
  fail "[expr {$every_sink - $counted_sinks}] register and [expr {$every_macro - $counted_macros}] SRAM clock pins on neither clock"
}
puts "limits: insertion $insertion_limit ps, skew $skew_limit ps, SRAM clock pins within [expr {$skew_limit - $macro_margin}] ps of the latest sink"

if {[llength $misses] > 0} {
  fail [join $misses "; "]
}
puts "CHECK clock_tree PASS"
