set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# register banks by the index in their instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank] || [dict exists $banks $bank]} {
    error "no bank index of its own in [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set pair_width [expr {2 * $macro_width + $macro_channel}]

# Each row holds two mirrored pairs flush with the west and east core edges,
# their pins facing the channel between them. Banks follow a ring (0 above 7,
# 3 above 4), since the two quads of a full beat lie in neighbouring banks.
set pair_left [list $core_left [expr {$core_right - $pair_width}]]
set rows [list \
  south $core_bottom {7 6 5 4} {MY R0} \
  north [expr {$core_top - $macro_height}] {0 1 2 3} {R180 MX}]

foreach {row y order orientations} $rows {
  foreach bank $order slot {0 1 2 3} {
    set pair [expr {$slot / 2}]
    set side [expr {$slot % 2}]
    set x [expr {[lindex $pair_left $pair] + $side * ($macro_width + $macro_channel)}]
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $orientations $side]
    $inst setPlacementStatus FIRM
  }
}

# the macros must not have moved off the core edge while snapping to tracks
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $core_bottom || [microns [$box yMax]] > $core_top} {
    error "[$inst getName] lies outside the core"
  }
}
