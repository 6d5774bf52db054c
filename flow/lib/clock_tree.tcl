source flow/lib/load.tcl
source flow/lib/corners.tcl
source $block_dir/clock.tcl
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

# The builder would give the SRAM clock pins a tree of their own, ahead of
# the registers. Each pin gets a buffer of its own in the channel instead,
# which the builder balances with the registers like a clock gate. Hanging
# the pins on the finished tree is no better here, because every leaf near
# the eastern SRAMs lies behind a clock gate.
set macro_clock_pins {}
foreach master $macro_cells {
  lappend macro_clock_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *] \
    -filter "name == $macro_clock_pin"]
}
foreach pin $macro_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set offset [expr {$side * [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
  insert_buffer -load_pins [list $pin] -buffer_cell $macro_clock_buffer \
    -location [location [expr {$pin_x + $offset}] $pin_y] -buffer_name macro_clock -net_name macro_clock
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
source flow/lib/scan_order.tcl
estimate_parasitics -placement
report_corners $build_dir/clock_tree before_repair

repair_design
report_fanout_tree scan_en
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage clock_tree
estimate_parasitics -placement
report_corners $build_dir/clock_tree after_repair
