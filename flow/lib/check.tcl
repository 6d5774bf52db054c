source flow/lib/load.tcl
load_stage detail_place
set block [ord::get_db_block]
set failures {}

# every endpoint constrained in the functional mode
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  lappend failures "timing: unconstrained endpoints, unclocked registers or loops"
}

# macros fixed inside the core, apart, and with their pins on track
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set tracks_x {}
set tracks_y {}
foreach track_grid [$block getTrackGrids] {
  dict set tracks_y [[$track_grid getTechLayer] getName] [$track_grid getGridPatternY 0]
  dict set tracks_x [[$track_grid getTechLayer] getName] [$track_grid getGridPatternX 0]
}
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] leaves the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$macro getName] is off the manufacturing grid"
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [dict get $tracks_y [$layer getName]] origin count step
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      lassign [dict get $tracks_x [$layer getName]] origin count step
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {($center - $origin) % $step} {
      lappend failures "macro [$macro getName] has pin [[$iterm getMTerm] getName] off track"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $macro && $width > 0 && $height > 0} {
      lappend failures "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

# standard cells on legal sites
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# every supply pin on its net, and each grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

foreach failure $failures {
  puts "FAILED $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks passed: timing setup, [llength $macros] macros, placement, supplies"
