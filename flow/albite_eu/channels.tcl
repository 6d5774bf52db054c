# The registers of each bank (request, read data, write data) are held in the
# channel that its macro's pins face. Synthesis names only registers after
# their bank, and the logic between them follows. The regions are inclusive,
# so other cells may use the room that is left.
set halo [ord::microns_to_dbu $macro_halo]

foreach row {south north} {
  set row_macros {}
  foreach inst [dict values $banks] {
    if {([[$inst getBBox] yMin] == [$core yMin]) == ($row eq "south")} {
      lappend row_macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row_macros [lmap entry [lsort -integer -index 0 $row_macros] { lindex $entry 1 }]

  set index 0
  foreach {west east} $row_macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set name ${row}_channel_[incr index]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
      [expr {[$east_box xMin] - $halo}] [$west_box yMax]
    set group [odb::dbGroup_create $region $name]

    foreach macro [list $west $east] {
      set prefix [join [lrange [split [$macro getName] .] 0 end-2] .].
      foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
          $group addInst $inst
        }
      }
    }
    puts "$name: [llength [$group getInsts]] registers"
  }
}
