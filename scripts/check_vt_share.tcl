set design albite_eu
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$design/final/$design.def"}]
set slvt_limit 35.0

# The target is the configuration's (SLVT_TARGET, from its settings in make):
# release 1.3's share for the 1.0 GHz grade and the portrait derivative, which
# recovers what release 1.2 had reached and no more, and the limit for the
# 1.1 GHz grade.
if {![info exists ::env(SLVT_TARGET)] || ![string is double -strict $::env(SLVT_TARGET)]} {
  puts "CHECK vt_share FAIL no SLVT target for the configuration (SLVT_TARGET)"
  exit 1
}
set slvt_target $::env(SLVT_TARGET)

source flow/$design/setup.tcl

proc fail {text} {
  puts "CHECK vt_share FAIL $text"
  exit 1
}

if {![file exists $def_file]} {
  fail "no $def_file"
}

# every flavor's LEF, so that a cell of a flavor that the flow leaves out is counted too
read_lef $tech_lef
foreach flavor {R L SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
puts "layout: $def_file"

# Shares count placed standard cells. Fill and decap (class CORE SPACER) and
# taps (CORE WELLTAP) are left out, as are the SRAM macros.
set counts [dict create RVT 0 LVT 0 SLVT 0 SRAM 0]
set excluded [dict create fill_and_decap 0 taps 0 macros 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    dict incr excluded macros
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict incr excluded fill_and_decap
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    dict incr excluded taps
    continue
  }
  if {![string match CORE* $type]} {
    fail "[$inst getName] is a [$master getName] of class $type"
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} {
    fail "no threshold flavor in [$master getName]"
  }
  dict incr counts [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavor]
  incr cells
}
if {$cells == 0} {
  fail "no standard cells in $def_file"
}

puts "left out: [dict get $excluded fill_and_decap] fill and decap, [dict get $excluded taps] taps, [dict get $excluded macros] macros"
puts ""
puts [format "%-6s %8s %8s" flavor cells share]
dict for {flavor count} $counts {
  puts [format "%-6s %8d %7.2f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-6s %8d" all $cells]
puts ""

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts "limit: SLVT at most $slvt_limit% of cells, and at most $slvt_target% as the configuration's target"
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT %.1f%% of %d cells" $slvt_share $cells]
}
if {$slvt_share > $slvt_target} {
  fail [format "SLVT %.3f%% of %d cells, over the target of %.2f%%" $slvt_share $cells $slvt_target]
}
puts "CHECK vt_share PASS"
