source_block spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# rows by their y, each a list of segments {x_min x_max orient}
set site_width 0
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $row_segments]]

# intervals already taken in each row: taps and the islands placed so far
set taken {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc row_free {y x_min x_max} {
  global row_segments taken
  if {![dict exists $row_segments $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $row_segments $y] {
    lassign $segment left right
    if {$x_min >= $left && $x_max <= $right} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach interval [dict get $taken $y] {
      lassign $interval left right
      if {$x_min < $right && $x_max > $left} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y x} {
  foreach segment [dict get $::row_segments $y] {
    lassign $segment left right orient
    if {$x >= $left && $x < $right} {
      return $orient
    }
  }
}

# the island's cells, widest first, dealt into its rows by width
set island_cells {}
foreach {kind cell count} $spare_set {
  for {set index 1} {$index <= $count} {incr index} {
    lappend island_cells [list ${kind}_$index [find_master $cell]]
  }
}
lappend island_cells [list tie [find_master $spare_tie_cell]]
set island_cells [lsort -decreasing -integer -index 2 [lmap entry $island_cells {
  list {*}$entry [[lindex $entry 1] getWidth]
}]]
set island_lines [lrepeat $spare_island_rows {}]
set line_widths [lrepeat $spare_island_rows 0]
foreach entry $island_cells {
  set narrowest 0
  for {set line 1} {$line < $spare_island_rows} {incr line} {
    if {[lindex $line_widths $line] < [lindex $line_widths $narrowest]} {
      set narrowest $line
    }
  }
  lset island_lines $narrowest [concat [lindex $island_lines $narrowest] [list $entry]]
  lset line_widths $narrowest [expr {[lindex $line_widths $narrowest] + [lindex $entry 2]}]
}
set island_width [tcl::mathfunc::max {*}$line_widths]

# the lowest row of a free spot nearest the point, searched outwards
proc island_origin {x y} {
  global row_ys site_width island_width island_lines spare_island_rows line_widths core
  set candidates {}
  set row_index [lsearch -sorted -integer -bisect $row_ys $y]
  for {set row_step -24} {$row_step <= 24} {incr row_step} {
    set index [expr {$row_index + $row_step}]
    if {$index < 0 || $index + $spare_island_rows > [llength $row_ys]} {
      continue
    }
    set row_y [lindex $row_ys $index]
    set left [expr {[$core xMin] + ($x - $island_width / 2 - [$core xMin]) / $site_width * $site_width}]
    for {set site_step -80} {$site_step <= 80} {incr site_step} {
      set x_min [expr {$left + $site_step * $site_width}]
      lappend candidates [list [expr {abs($x_min + $island_width / 2 - $x) + abs($row_y - $y)}] $index $x_min]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance index x_min
    set fits 1
    for {set line 0} {$line < $spare_island_rows} {incr line} {
      set row_y [lindex $row_ys [expr {$index + $line}]]
      if {![row_free $row_y $x_min [expr {$x_min + [lindex $line_widths $line]}]]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return [list $index $x_min]
    }
  }
  return {}
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# tiles of about the pitch, an island at each tile centre that is free
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {max(1, round(double($core_width) / $pitch))}]
set rows [expr {max(1, round(double($core_height) / $pitch))}]
set clock_net [[$block findBTerm core_clk] getNet]

set islands 0
set spares 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]
    if {[on_macro $x $y]} {
      continue
    }
    set origin [island_origin $x $y]
    if {$origin eq ""} {
      error "no room for a spare island near [microns $x] [microns $y] um"
    }
    lassign $origin row_index x_min

    set island ${spare_prefix}x${column}y${row}
    set tie_net [odb::dbNet_create $block ${island}_tie_low]
    set placed {}
    for {set line 0} {$line < $spare_island_rows} {incr line} {
      set row_y [lindex $row_ys [expr {$row_index + $line}]]
      set cell_x $x_min
      foreach entry [lindex $island_lines $line] {
        lassign $entry suffix master width
        set inst [odb::dbInst_create $block $master ${island}_$suffix]
        $inst setOrient [row_orient $row_y $cell_x]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $cell_x [expr {$cell_x + $width}]]
        set cell_x [expr {$cell_x + $width}]
        lappend placed $inst
      }
    }

    # inputs tied low through the island's tie cell, the flop clocked as a sink
    # of the tree, outputs left open
    foreach inst $placed {
      if {[string match *_tie [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        }
      } else {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        incr spares
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    puts "spare island $island at [format %.2f [microns $x_min]] [format %.2f [microns [lindex $row_ys $row_index]]] um"
    incr islands
  }
}
global_connect
puts "spare cells: $spares in $islands islands, each with its tie cell"
