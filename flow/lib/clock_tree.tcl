source flow/lib/load.tcl
source flow/lib/corners.tcl
source_block clock.tcl
load_stage_corners detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc location {x y} {
  list [format %.3f [microns $x]] [format %.3f [microns $y]]
}

# The trunk climbs from the southwest pin over the corner bank to a buffer at
# the corner of the band, and runs on from there to a buffer at the centre of
# the core, which drives the tree. The first buffer keeps the spine's load to
# one input and the wire over the bank.
set core [$block getCoreArea]
set centre_location [location [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set bank_box [[corner_macro $block] getBBox]
set band_step [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
set entry_location [location [expr {[$bank_box xMax] + $band_step}] [expr {[$bank_box yMax] + $band_step}]]
set centre [insert_buffer -net [get_nets -of_objects [get_ports core_clk]] -buffer_cell $trunk_buffer \
  -location $centre_location -buffer_name clock_centre -net_name clock_tap]
set entry [insert_buffer -net [get_nets -of_objects [get_ports core_clk]] -buffer_cell $trunk_buffer \
  -location $entry_location -buffer_name clock_entry -net_name clock_trunk]
detailed_placement
foreach buffer [list $entry $centre] {
  [sta::sta_to_db_inst $buffer] setPlacementStatus FIRM
}

# Each SRAM clock pin is driven by its bank's clock gate through a buffer of
# its own in the channel, since the gate alone would drive the pin's 25 fF
# with about 160 ps of transition at SS. The gate stands beside the buffer.
# Its clock input is kept off the tree while the builder runs, which would
# balance the gate's input and not the pin, and is joined to the tree after.
set macro_clock_pins {}
foreach master $macro_cells {
  lappend macro_clock_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *] \
    -filter "name == $macro_clock_pin"]
}
set macro_gates {}
foreach pin $macro_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set gate {}
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match $macro_clock_gate [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate drives [get_full_name $pin]"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set offset [expr {$side * [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
  insert_buffer -load_pins [list $pin] -buffer_cell $macro_clock_buffer \
    -location [location [expr {$pin_x + $offset}] $pin_y] -buffer_name macro_clock -net_name macro_clock
  $gate setLocation [expr {$pin_x + 2 * $offset}] $pin_y
  $gate setPlacementStatus PLACED
  set gate_clock [$gate findITerm $macro_gate_clock_pin]
  $gate_clock disconnect
  lappend macro_gates [list $gate $pin]
}
detailed_placement

# The bounds on skew and slew are options of the router's own, so they come
# from its hook. A plain OpenROAD run builds the tree without them.
set tree_limits {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/clock_tree.tcl
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $trunk_buffer \
  -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter {*}$tree_limits
report_cts -out_file $build_dir/clock_tree/tree.rpt

# The builder buffers the port's net once more, and the nearest free site to
# the corner for that buffer lies 57 um east along the south edge. The entry
# buffer already serves the port, so the added one is taken out again.
set entry_inst [sta::sta_to_db_inst $entry]
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $entry_inst} {
    continue
  }
  if {![get_property [sta::db_to_sta [$inst getMaster]] is_buffer]} {
    error "core_clk drives [$inst getName], which is no buffer"
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set buffered [$output getNet]
    }
  }
  foreach load [$buffered getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $port_net
    }
  }
  puts "clock entry: [$inst getName] taken out of the port's net"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $buffered
}

# The spare flops are sinks of the tree, and the builder stops on a sink that
# is kept from repair, so they are kept from it only now.
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 1
  }
}

# timing with the tree, and port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM clock arrival plan
# Each gate joins the ungated tree where its SRAM pin gets the earliest
# arrival at SS that stays within the planned lead on the latest register:
# on a net of the tree, or behind a buffer of its own on the centre net.
# Early pins take hold off the SRAM inputs, whose Liberty hold is 50 ps,
# and give the read paths time.
proc late_arrival {pin corner} {
  set text [report_text [list report_arrival -scene $corner -digits 3 $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of core_clk at [get_full_name $pin] at $corner"
  }
  return $late
}
set latest_sink 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latest_sink [expr {max($latest_sink, [late_arrival $pin slow])}]
}
set macro_floor [expr {$latest_sink - $macro_clock_lead}]
puts [format "clock plan: latest register %.1f ps at SS, SRAM pins planned from %.1f ps" $latest_sink $macro_floor]

# nets of the core_clk tree that no clock gate lies ahead of
proc ungated {inst} {
  global ungated_memo
  if {[info exists ungated_memo($inst)]} {
    return $ungated_memo($inst)
  }
  set result 0
  set input [$inst findITerm A]
  if {$input ne "NULL" && [set net [$input getNet]] ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "core_clk"} {
        set result 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set result [expr {[string match clkbuf* [$driver getName]] || [string match clock_* [$driver getName]] ? [ungated $driver] : 0}]
      }
    }
  }
  set ungated_memo($inst) $result
  return $result
}
set tree_nets {}
foreach inst [$block getInsts] {
  if {!([string match clkbuf* [$inst getName]] || $inst eq [sta::sta_to_db_inst $centre]) || ![ungated $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [list [$iterm getNet] $inst]
    }
  }
}
puts "clock plan: [llength $tree_nets] nets of the ungated tree"
foreach entry $tree_nets {
  lassign $entry net driver
  dict set tree_arrivals $net [late_arrival [get_pins [$driver getName]/Y] slow]
}
set tap_net [[[sta::sta_to_db_inst $centre] findITerm Y] getNet]
foreach entry $macro_gates {
  lassign $entry gate pin
  set gate_clock [$gate findITerm $macro_gate_clock_pin]
  set gate_box [$gate getBBox]

  # Nets whose own arrival leaves the gate and its buffer about the delay
  # that they take are tried, the nearest first.
  set nearby {}
  foreach candidate $tree_nets {
    lassign $candidate net driver
    set arrival [dict get $tree_arrivals $net]
    if {$arrival < $macro_floor - $macro_branch_delay - 30 || $arrival > $macro_floor - $macro_branch_delay + 15} {
      continue
    }
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - [$gate_box xMin]) + abs([$driver_box yMin] - [$gate_box yMin])}]
    lappend nearby [list $distance $net]
  }
  set choices {}
  foreach candidate [lrange [lsort -integer -index 0 $nearby] 0 [expr {$macro_tap_tries - 1}]] {
    lassign $candidate distance net
    $gate_clock connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $pin slow]
    $gate_clock disconnect
    lappend choices [list $arrival [$net getName] $distance]
  }
  if {[llength $choices] == 0} {
    error "no tree net for [$gate getName]"
  }

  # A buffer of its own beside the gate, on the net of the centre buffer,
  # comes earlier than any net of the tree, and its size sets how much.
  set tap {}
  if {[llength $macro_tap_buffers] > 0} {
    $gate_clock connect $tap_net
    set gate_name [string map {\\ ""} [$gate getName]]
    set tap [insert_buffer -load_pins [list [get_pins $gate_name/$macro_gate_clock_pin]] -buffer_cell [lindex $macro_tap_buffers 0] \
      -location [location [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] [$gate_box yMin]] \
      -buffer_name macro_tap -net_name macro_tap]
    set tap [sta::sta_to_db_inst $tap]
    foreach cell $macro_tap_buffers {
      $tap swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lappend choices [list [late_arrival $pin slow] $cell 0]
    }
  }

  set choices [lsort -real -index 0 $choices]
  set chosen [lindex $choices end]
  foreach choice $choices {
    if {[lindex $choice 0] >= $macro_floor} {
      set chosen $choice
      break
    }
  }
  lassign $chosen arrival name distance
  if {$tap ne "" && $name in $macro_tap_buffers} {
    $tap swapMaster [[ord::get_db] findMaster $name]
    puts [format "clock plan: %s behind %s (%s) on the centre net, %.1f ps at SS" [get_full_name $pin] [$tap getName] $name $arrival]
  } else {
    if {$tap ne ""} {
      set tap_output [[$tap findITerm Y] getNet]
      $gate_clock disconnect
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_output
    }
    $gate_clock connect [$block findNet $name]
    puts [format "clock plan: %s on %s, %.1f ps at SS, %.1f um away" [get_full_name $pin] $name $arrival \
      [ord::dbu_to_microns $distance]]
  }
}
detailed_placement
estimate_parasitics -placement

source flow/lib/scan_order.tcl
estimate_parasitics -placement
report_corners $build_dir/clock_tree before_repair

# A grade may keep the buffers behind some input ports from repair, which
# can otherwise remove them and leave the port on logic.
if {[info exists kept_port_buffers]} {
  foreach name $kept_port_buffers {
    set kept 0
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set cell [sta::db_to_sta [[$iterm getInst] getMaster]]
      if {[$iterm isInputSignal] && [get_property $cell is_buffer]} {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
    if {$kept == 0} {
      error "no buffer behind port $name to keep"
    }
  }
}

repair_design
report_fanout_tree scan_en
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

save_stage clock_tree
estimate_parasitics -placement
report_corners $build_dir/clock_tree after_repair
