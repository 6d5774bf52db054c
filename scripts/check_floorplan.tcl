set design albite_eu
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : $design}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$grade"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/floorplan/$design.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/detail_place/$design.def"}]

# Each configuration's floorplan as the specification gives it, kept here
# rather than read from the flow's settings, which are checked against it.
# The speed grades share the block's layout. The portrait derivative has a
# slot of its own, the block's die with its sides exchanged.
set block_edges {
  iss_* west cmp_* west core_rst_n west core_clk west
  fill_* north rdo_* north
  csr_* south cfg_clk south cfg_rst_n south scan_* south test_mode south
}
set plans [dict create \
  albite_eu [dict create outline block edges $block_edges] \
  albite_eu_1100 [dict create outline block edges $block_edges] \
  albite_eu_portrait [dict create outline slot slot {137.16 179.712} edges $block_edges]]
if {![dict exists $plans $grade]} {
  puts "no floorplan rules for configuration $grade, only for [join [dict keys $plans] {, }]"
  puts "CHECK floorplan FAIL unknown configuration $grade"
  exit 1
}
set plan [dict get $plans $grade]

# settings of the configuration, read as the flow reads them
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$design"}]
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : ($grade eq $design ? "" : "flow/$grade")}]
proc source_block {file} {
  set own [expr {$::grade_dir ne "" && [file exists $::grade_dir/$file]}]
  if {!$own || ![info exists ::replaced_block_files] || $file ni $::replaced_block_files} {
    uplevel #0 [list source $::block_dir/$file]
  }
  if {$own} {
    uplevel #0 [list source $::grade_dir/$file]
  }
}
source_block setup.tcl
puts "configuration: $grade, settings of $block_dir[expr {$grade_dir eq "" ? "" : " and $grade_dir"}]"

set passed 0
set failed 0

proc check {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $text"
  } else {
    incr ::failed
    puts "MISS  $name: $text"
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "$name is no metal layer"
  }
  return $number
}

# M2-M7 and the like, as the flow's settings write them
proc layer_span {range} {
  lmap layer [split $range -] { layer_number $layer }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set database [ord::get_db]
puts "placed design: $placed_def"
puts "floorplan: $floorplan_def"

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]

# outline

switch [dict get $plan outline] {
  block {
    check aspect_setting [expr {$aspect_ratio == 1.3}] "the flow asks for $aspect_ratio:1"
    # The core height is an odd multiple of 1.08 um, 2.16 um apart, so 1.3:1 is met
    # by the nearest such height to that of an exact 1.3:1 rectangle of the same area.
    set aspect [expr {$core_width / $core_height}]
    set exact_height [expr {sqrt($core_width * $core_height / 1.3)}]
    check aspect [expr {abs($core_height - $exact_height) <= 1.081}] \
      [format "core %.2f x %.2f um, %.3f:1; height %.2f um against %.2f um at 1.3:1, within half a step of 2.16 um" \
        $core_width $core_height $aspect $core_height $exact_height]
  }
  slot {
    check aspect_setting [expr {abs($aspect_ratio * 1.3 - 1.0) < 1e-6}] \
      [format "the flow asks for 1:%.4g" [expr {1.0 / $aspect_ratio}]]

    lassign [dict get $plan slot] slot_width slot_height
    set dbu [$block getDbUnitsPerMicron]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    check slot [expr {[$die dx] == round($slot_width * $dbu) && [$die dy] == round($slot_height * $dbu)}] \
      [format "die %.3f x %.3f um, the slot is %.3f x %.3f um" $die_width $die_height $slot_width $slot_height]

    # The slot's width is the block's die height, which steps by 2.16 um with
    # the block's core, so 1:1.3 is met by the nearest step to the width of
    # an exact 1:1.3 rectangle of the same area. The core is not held to it,
    # because its north margin is narrower than the others.
    set exact_width [expr {sqrt($die_width * $die_height / 1.3)}]
    check aspect [expr {abs($die_width - $exact_width) <= 1.081}] \
      [format "die %.2f x %.2f um, 1:%.3f; width %.2f um against %.2f um at 1:1.3, within half a step of 2.16 um" \
        $die_width $die_height [expr {$die_height / $die_width}] $die_width $exact_width]

    # whole sites and rows from the die's corner
    set site_step [expr {round(0.054 * $dbu)}]
    set row_step [expr {round(0.27 * $dbu)}]
    set core_x [expr {[$core xMin] - [$die xMin]}]
    set core_y [expr {[$core yMin] - [$die yMin]}]
    set on_grid [expr {$core_x % $site_step == 0 && [$core dx] % $site_step == 0 &&
                       $core_y % $row_step == 0 && [$core dy] % $row_step == 0}]
    set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] &&
                      [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
    check core_grid [expr {$on_grid && $inside}] \
      [format "core %.3f x %.3f um at (%.3f, %.3f), %.2f sites of 0.054 um by %.2f rows of 0.27 um, %s the die" \
        $core_width $core_height [microns $core_x] [microns $core_y] \
        [expr {double([$core dx]) / $site_step}] [expr {double([$core dy]) / $row_step}] \
        [expr {$inside ? "inside" : "not inside"}]]

    # The north row of banks keeps its M4 pins on track only when the core
    # height is an odd multiple of 1.08 um.
    set height_step [expr {round(1.08 * $dbu)}]
    check core_height [expr {[$core dy] % $height_step == 0 && ([$core dy] / $height_step) % 2 == 1}] \
      [format "core height %.3f um, %.3f times 1.08 um, an odd multiple expected" \
        $core_height [expr {double([$core dy]) / $height_step}]]
  }
}

# Utilization counts standard cells, taps and macros of the floorplan's
# netlist, which the flow sizes with scan flops already swapped in.
check utilization_setting [expr {$target_utilization == 0.48}] "the flow asks for [expr {100 * $target_utilization}]%"
set definition [open $floorplan_def]
set in_components 0
set used_area 0.0
set floorplan_die {}
while {[gets $definition line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set floorplan_die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
      error "$floorplan_def: no LEF has $master_name"
    }
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $definition
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
check outline [expr {$floorplan_die eq $placed_die}] "die of the floorplan ($floorplan_die) is the placed die ($placed_die)"
set utilization [expr {100 * $used_area / ($core_width * $core_height)}]
check utilization [expr {abs($utilization - 48.0) <= 1.0}] \
  [format "%.1f um2 of cells, taps and macros over %.1f um2 of core is %.2f%%, against 48%% within a point" \
    $used_area [expr {$core_width * $core_height}] $utilization]

# macros

set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
check macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros placed, 8 register banks expected"

# the edge of a macro that holds its pins, found by its clock pin
proc pin_side {inst} {
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  expr {([$pin xMin] + [$pin xMax]) < ([$box xMin] + [$box xMax]) ? "west" : "east"}
}

set rows {south {} north {}}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {abs([microns [$box yMin]] - $core_bottom) < 0.001} {
    dict lappend rows south $inst
  } elseif {abs([microns [$box yMax]] - $core_top) < 0.001} {
    dict lappend rows north $inst
  } else {
    check flush/$name 0 [format "at y %.3f to %.3f um, on neither core edge" [microns [$box yMin]] [microns [$box yMax]]]
  }
}

check channel_setting [expr {$macro_channel >= 20.0}] "the flow asks for $macro_channel um between the macros of a pair"
foreach edge {south north} {
  set row [dict get $rows $edge]
  check flush/$edge [expr {[llength $row] == 4}] "[llength $row] macros flush with the $edge core edge, 4 expected"
  if {[llength $row] != 4} {
    continue
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach {left right} $row {
    set left_name [$left getName]
    set right_name [$right getName]
    set channel [expr {[microns [[$right getBBox] xMin]] - [microns [[$left getBBox] xMax]]}]
    set facing [expr {[pin_side $left] eq "east" && [pin_side $right] eq "west"}]
    check pair/$left_name [expr {$facing && $channel >= 20.0}] \
      [format "pins of %s (%s) and %s (%s) face a channel of %.2f um, at least 20 expected" \
        $left_name [$left getOrient] $right_name [$right getOrient] $channel]
  }
}

# Keep-outs: tapcell cuts the rows back from every macro by the halo, so no
# row may come nearer, and none may run under a macro.
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo_dbu && [$area xMax] > [$box xMin] - $halo_dbu &&
        [$area yMin] < [$box yMax] + $halo_dbu && [$area yMax] > [$box yMin] - $halo_dbu} {
      incr intruders
    }
  }
  check keepout/[$inst getName] [expr {$intruders == 0}] "$intruders rows within the $macro_halo um halo"
}

# pins

set planned_edges [dict get $plan edges]

proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set planned ""
  foreach {pattern edge} $planned_edges {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin shape)"
    continue
  }
  set edge [pin_edge $bterm]
  if {$edge ne $planned} {
    lappend misplaced "$name ($edge, planned $planned)"
  }
}
check pin_edges [expr {[llength $misplaced] == 0}] \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins pins on their planned edges[expr {[llength $misplaced] ? ", off: [lrange $misplaced 0 9]" : ""}]"

# the shader core's spine taps core_clk within a few um of the southwest corner
set clock_corner_reach 5.0
set clock_pin [$block findBTerm core_clk]
set clock_box [$clock_pin getBBox]
set clock_x [microns [expr {[$clock_box xMin] - [$die xMin]}]]
set clock_y [microns [expr {[$clock_box yMin] - [$die yMin]}]]
set corner_ok [expr {[pin_edge $clock_pin] in {west south} && $clock_x + $clock_y <= $clock_corner_reach}]
check clock_corner $corner_ok [format "core_clk on the %s edge, %.2f um east and %.2f um north of the southwest corner" \
  [pin_edge $clock_pin] $clock_x $clock_y]

# layers

lassign [layer_span $signal_layers] signal_bottom signal_top
lassign [layer_span $clock_layers] clock_bottom clock_top
check signal_layers [expr {$signal_bottom >= 1 && $signal_top <= 7}] "signals route on $signal_layers, within M1 to M7"
check clock_layers [expr {$clock_bottom >= 1 && $clock_top <= 7}] "clocks route on $clock_layers, within M1 to M7"

set high_signal {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers pin/$layer 1
      } elseif {[layer_number $layer] > 7} {
        lappend high_signal "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[layer_number [$layer getName]] > 7} {
        lappend high_signal "net [$net getName] on [$layer getName]"
      }
    }
  }
}
check signal_top [expr {[llength $high_signal] == 0}] \
  "[llength $high_signal] signal pins or special wires above M7[expr {[llength $high_signal] ? ": [lrange $high_signal 0 4]" : ""}]"
set supply_pins [lsort [lmap key [dict keys $supply_layers] { if {![string match pin/* $key]} continue; string range $key 4 end }]]
check supply_pins [expr {$supply_pins eq {M8 M9}}] "supply pins on [join $supply_pins {, }], M8 and M9 expected"
check supply_straps [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "supply straps on [join [lsort [lmap key [dict keys $supply_layers] { if {[string match pin/* $key]} continue; set key }]] {, }]"

# scan

check chain_setting [expr {$scan_chains_core == 15 && $scan_chains_config == 1}] \
  "the flow asks for $scan_chains_core chains on core_clk and $scan_chains_config on cfg_clk"

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_spare {inst} {
  string match ${::spare_prefix}* [$inst getName]
}

# spare flops stay off the chains and are checked with their islands
proc is_scan_flop {inst} {
  expr {[regexp {^SDF} [[$inst getMaster] getName]] && ![is_spare $inst]}
}

# the port at the root of a register's clock, through clock gates and repeaters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return "[$cell getName]"
    }
  }
  return "undriven"
}

# the scan inputs and scan outputs that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        set output [[lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set scan_flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
set plain_flops [lmap inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {/(first|second)_stage} [$inst getName]]} { set inst } else continue
}]
check scan_swap [expr {[llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops outside the synchronizers[expr {[llength $plain_flops] ? ", such as [[lindex $plain_flops 0] getName]" : ""}]"

set chained {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 15 ? "core_clk" : "cfg_clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set clocks {}
  set length 0
  set ending "open"
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "fans out to [llength $loads] scan inputs or outputs"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set ending [$load getName]
      break
    }
    set flop [$load getInst]
    if {[dict exists $chained [$flop getName]]} {
      set ending "a loop at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    dict set clocks [clock_root $flop] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [dict keys $clocks]
  set ok [expr {$ending eq "scan_out\[$chain\]" && $clocks eq $expected && $length > 0}]
  check chain/$chain $ok "$length flops on [join $clocks {, }] ($expected expected), from scan_in\[$chain\] to $ending"
}
check chain_cover [expr {[dict size $chained] == [llength $scan_flops]}] \
  "[dict size $chained] of [llength $scan_flops] scan flops are on a chain"

# the enable may pass buffers and pairs of inverters
set scan_enable [$block findNet scan_en]
set unenabled 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    if {[regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable || $inversions % 2} {
    incr unenabled
  }
}
check scan_enable [expr {$unenabled == 0}] "$unenabled scan flops whose SE is not scan_en"

# spare islands

source_block spares.tcl
set island_set [dict create tie $spare_tie_cell]
foreach {kind cell count} $spare_set {
  for {set index 1} {$index <= $count} {incr index} {
    dict set island_set ${kind}_$index $cell
  }
}

# A metal-only change is judged on its own layout, against the committed
# list of the spares that it takes. The tool holds one database, so the
# placed design is dropped before the changed layout is read.
set spare_layout [expr {[info exists ::env(SPARE_LAYOUT)] ? $::env(SPARE_LAYOUT) : ""}]
set taken_file [expr {[info exists ::env(SPARES_TAKEN)] ? $::env(SPARES_TAKEN) : ""}]
if {($spare_layout eq "") != ($taken_file eq "")} {
  error "SPARE_LAYOUT and SPARES_TAKEN are given together or not at all"
}
set taken {}
if {$taken_file ne ""} {
  set list_file [open $taken_file]
  set line_number 0
  while {[gets $list_file line] >= 0} {
    incr line_number
    set name [string trim [regsub {#.*} $line ""]]
    if {$name eq ""} {
      continue
    }
    if {![regexp {^\S+$} $name]} {
      error "$taken_file:$line_number: one instance name a line expected, got '$line'"
    }
    if {[dict exists $taken $name]} {
      error "$taken_file:$line_number: $name is listed twice"
    }
    dict set taken $name {}
  }
  close $list_file

  odb::dbChip_destroy [$database getChip]
  read_db $spare_layout
  set block [ord::get_db_block]
  puts "spare layout: $spare_layout"
  puts "spares taken: $taken_file, [dict size $taken] listed"
}

# the first few names of a list, for a message
proc some {names} {
  set text [join [lrange $names 0 9] ", "]
  if {[llength $names] > 10} {
    append text ", and [expr {[llength $names] - 10}] more"
  }
  return $text
}

set islands {}
set misnamed 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  if {[regexp "^(${spare_prefix}x\\d+y\\d+)_(\\w+)\$" [$inst getName] -> island member]} {
    dict set islands $island $member $inst
  } else {
    incr misnamed
  }
}
set incomplete 0
set loose 0
set untied 0
set unclocked 0
set used 0
set spares 0
set centres {}
set free 0
set untied_spares {}
set used_spares {}
dict for {island members} $islands {
  set masters [dict map {member inst} $members { [$inst getMaster] getName }]
  if {[lsort -stride 2 $masters] ne [lsort -stride 2 $island_set]} {
    incr incomplete
    continue
  }
  set tie_net [[[dict get $members tie] findITerm L] getNet]
  set x_sum 0.0
  set y_sum 0.0
  dict for {member inst} $members {
    if {![$inst isFixed]} {
      incr loose
    }
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + [microns [$box xMin]] + [microns [$box xMax]]}]
    set y_sum [expr {$y_sum + [microns [$box yMin]] + [microns [$box yMax]]}]
    if {$member eq "tie"} {
      continue
    }
    incr spares

    # what ties this spare into the logic, pin by pin
    set name [$inst getName]
    set outputs {}
    set inputs {}
    set clock_ok 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > 0} {
          lappend outputs "$pin drives [$net getName]"
        } elseif {$net ne "NULL" && $taken_file ne ""} {
          lappend outputs "$pin on [$net getName] without a load"
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$net eq "NULL" || [clock_root $inst] ne "core_clk"} {
          set clock_ok 0
        }
      } elseif {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
        lappend inputs "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
    if {[llength $outputs] + [llength $inputs] == 0 && $clock_ok} {
      incr free
    }

    # A listed spare must have left the free state, and every other one
    # must still be in it.
    if {[dict exists $taken $name]} {
      dict set taken $name [concat $inputs $outputs]
      continue
    }
    incr untied [llength $inputs]
    incr used [llength [lsearch -all $outputs {* drives *}]]
    if {!$clock_ok} {
      incr unclocked
      lappend inputs "clock not from core_clk"
    }
    if {[llength $inputs]} {
      lappend untied_spares "$name ([join $inputs {, }])"
    }
    if {[llength $outputs]} {
      lappend used_spares "$name ([join $outputs {, }])"
    }
  }
  set count [expr {2 * [dict size $members]}]
  lappend centres [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}
check spare_islands [expr {[dict size $islands] > 0 && $incomplete == 0 && $misnamed == 0}] \
  "$spares spares in [dict size $islands] islands, $incomplete islands without the full set, $misnamed spares named outside an island"
check spare_fixed [expr {$loose == 0}] "$loose spares or tie cells not fixed in place"
if {$taken_file eq ""} {
  check spare_inputs [expr {$untied == 0 && $unclocked == 0}] \
    "$untied spare inputs not on their island's tie cell, $unclocked spare flops not clocked from core_clk"
  check spare_outputs [expr {$used == 0}] "$used spare outputs drive a load"
} else {
  set inputs_ok [expr {[llength $untied_spares] == 0}]
  check spare_inputs $inputs_ok \
    "$untied inputs of spares not in the list off their island's tie cell, $unclocked spare flops not clocked from core_clk[expr {$inputs_ok ? "" : ": [some $untied_spares]"}]"
  set outputs_ok [expr {[llength $used_spares] == 0}]
  check spare_outputs $outputs_ok \
    "$used outputs of spares not in the list drive a load[expr {$outputs_ok ? "" : ": [some $used_spares]"}]"

  # every listed name must be a spare that the change took
  set missing {}
  set foreign {}
  set still_free {}
  set changes {}
  dict for {name connections} $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } elseif {![regexp "^${spare_prefix}x\\d+y\\d+_(\\w+)\$" $name -> member] || $member eq "tie"
              || ![dict exists $island_set $member]} {
      lappend foreign $name
    } elseif {[llength $connections] == 0} {
      lappend still_free $name
    } else {
      lappend changes "$name ([join $connections {, }])"
    }
  }
  set listed_ok [expr {[llength $missing] + [llength $foreign] + [llength $still_free] == 0}]
  set text "[llength $changes] of [dict size $taken] spares in $taken_file taken, $free still free"
  if {[llength $missing]} {
    append text "; no such instance: [some $missing]"
  }
  if {[llength $foreign]} {
    append text "; not a spare: [some $foreign]"
  }
  if {[llength $still_free]} {
    append text "; listed but still free: [some $still_free]"
  }
  if {$listed_ok && [llength $changes]} {
    append text ": [some $changes]"
  }
  check spare_taken $listed_ok $text
}

# Every row position lies within one pitch of an island, sampled every 2 um
# along every fourth row.
set farthest 0.0
set farthest_at {}
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 4} {
    continue
  }
  set box [$row getBBox]
  set y [microns [$box yMin]]
  for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 2.0}]} {
    set nearest Inf
    foreach centre $centres {
      lassign $centre island_x island_y
      set nearest [expr {min($nearest, hypot($x - $island_x, $y - $island_y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "%.1f %.1f" $x $y]
    }
  }
}
check spare_reach [expr {[llength $centres] > 0 && $farthest <= $spare_pitch}] \
  [format "every row lies within %.1f um of an island (at %s um), %.1f um allowed" $farthest $farthest_at $spare_pitch]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  puts "CHECK floorplan FAIL $failed of [expr {$passed + $failed}] items"
  exit 1
}
puts "CHECK floorplan PASS"
