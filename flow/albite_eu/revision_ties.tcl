# Each bit of REVISION comes from a tie cell of its own, placed beside the
# bit's read-data register with a tie cell of the other value next to it, so
# that a later revision is made by a change of metal and vias only.
set tie_cells {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}
set other_level {low high high low}
set revision_ties {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![regexp {^u_csr\.g_revision\[([0-9]+)\]\.u_tie\.g_(high|low)\.u_cell$} [string map {\\ ""} [$inst getName]] -> bit level]} {
    continue
  }
  set register {}
  foreach candidate [$block getInsts] {
    if {[string match "u_csr.csr_rdata\\\[$bit\\\]*" [string map {\\ ""} [$candidate getName]]]} {
      set register $candidate
    }
  }
  if {$register eq ""} {
    error "no read-data register for revision bit $bit"
  }
  set other_master [[ord::get_db] findMaster [dict get $tie_cells [dict get $other_level $level]]]
  set other [odb::dbInst_create $block $other_master revision_tie_$bit]

  # left of the register, the bit's own cell nearest to it
  set box [$register getBBox]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[$box xMin] - $width}] [$box yMin]
  $inst setPlacementStatus PLACED
  $other setLocation [expr {[$box xMin] - $width - [$other_master getWidth]}] [$box yMin]
  $other setPlacementStatus PLACED
  lappend revision_ties $inst $other
}
if {[llength $revision_ties] != 32} {
  error "[llength $revision_ties] revision tie cells, not 32"
}
