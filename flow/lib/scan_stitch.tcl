set block [ord::get_db_block]
set scan_masters [dict values $scan_flops]

# scan flops of one clock, traced through the clock gates by the timer
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $::scan_masters && ![is_spare $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# axis 0 sorts by x, 1 by y
proc sort_by_location {flops axis {order -increasing}} {
  set keyed [lmap flop $flops { list [lindex [$flop getLocation] $axis] $flop }]
  lmap pair [lsort -integer -index 0 $order $keyed] { lindex $pair 1 }
}

# Cuts the flops into stripes of equal count from west to east. Each chain
# runs north through the west half of its stripe and back south through the
# east half, so that it starts and ends near the scan pins on the south edge.
proc chains_by_location {flops count} {
  set flops [sort_by_location $flops 0]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $flops] / $count}]
    set last [expr {($index + 1) * [llength $flops] / $count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up [sort_by_location [lrange $stripe 0 $middle-1] 1]
    set down [sort_by_location [lrange $stripe $middle end] 1 -decreasing]
    lappend chains [concat $up $down]
  }
  return $chains
}

# removes the driver of a net and whatever only fed that driver, such as the
# tie cell behind the scan outputs that the RTL holds low
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      $input getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
      }
    }
  }
}

set core_flops [scan_flops_of core_clk]
set config_flops [scan_flops_of cfg_clk]
set chains [concat \
  [lmap chain [chains_by_location $core_flops $scan_chains_core] { list core_clk $chain }] \
  [lmap chain [chains_by_location $config_flops $scan_chains_config] { list cfg_clk $chain }]]

# every scan flop in exactly one chain
set all_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [is_spare $inst]} continue
  set inst
}]
set stitched [concat $core_flops $config_flops]
if {[llength [lsort -unique $stitched]] != [llength $stitched] || [llength $stitched] != [llength $all_flops]} {
  error "[llength $all_flops] scan flops, of which [llength $stitched] are clocked by one clock of the chains"
}

file mkdir $build_dir/scan
set listing [open $build_dir/scan/placed_chains.txt w]
puts $listing "# chain clock position instance"
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set input [$block findBTerm scan_in\[$index\]]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block [$input getName]]
  }
  set previous [$input getNet]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $listing "$index $clock $position [$flop getName]"
    incr position
  }
  set output [$block findBTerm scan_out\[$index\]]
  set tied [$output getNet]
  remove_driver $tied
  $output disconnect
  odb::dbNet_destroy $tied
  $output connect $previous
  puts "scan chain $index: $clock, [llength $flops] flops"
  incr index
}
close $listing
