set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Gather all that the swap needs before the first edit, since each lookup
# after an edit of the hierarchical design scans it again.
set swaps {}
foreach inst [$block getInsts] {
  if {![scan_candidate $inst]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
    }
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flops [[$inst getMaster] getName]]]
  lappend swaps [list $inst [$inst getName] [$inst getGroup] $scan_master $connections]
}

# the scan twin has the same D, CLK and QN, so the stored polarity holds
foreach swap $swaps {
  lassign $swap inst name group scan_master connections
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net module_net} $connections {
    set iterm [$scan_inst findITerm $pin]
    $iterm connect $net
    if {$module_net ne "NULL"} {
      $iterm connect $module_net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
}
puts "scan flops: [llength $swaps]"
