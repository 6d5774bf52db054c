# Worst setup paths of each register bank at SS in the functional mode, for
# comparing floorplans: the read crossbar (the bank's read-data register to
# a collector's operand register, one cycle with its wire), write-back (any
# path into the bank's write-data registers, which carry each lane's result
# back to all eight banks) and the request (its address and control
# registers). Stages from the clock tree on
# are timed with propagated clocks; wires are estimated from placement, or
# read from the stage's SPEF where it has one.
source flow/lib/load.tcl
set stage $::env(BANK_STAGE)
set output $::env(BANK_OUT)
if {$stage ni {detail_place clock_tree global_route detail_route eco final}} {
  error "unknown stage $stage"
}
if {$stage ne "detail_place"} {
  set ::clock_tree_built 1
}
load_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set spef $build_dir/$stage/$design.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# a register pin's cell, or a port's pin shape
proc point_location {point} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $point]]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  [sta::sta_to_db_inst [get_property $point instance]] getLocation
}

proc worst {from to} {
  set arguments [list -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$from ne ""} {
    lappend arguments -from $from
  }
  set paths [find_timing_paths {*}$arguments -to $to]
  if {[llength $paths] == 0} {
    error "no path to [llength $to] registers"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_xy [point_location $start]
  set end_xy [point_location $end]
  set distance [microns [expr {abs([lindex $start_xy 0] - [lindex $end_xy 0]) + abs([lindex $start_xy 1] - [lindex $end_xy 1])}]]
  list [get_property $path slack] [get_full_name $start] [get_full_name $end] $distance
}

set operands [get_cells {u_collector.g_entry*.g_position*.value*}]
set channel [open $output w]
puts $channel "# worst setup slack by bank at SS, func, stage $stage, core_clk $::env(CORE_CLK_PERIOD_PS) ps, wires $wires"
puts $channel [format "%-5s %9s %6s  %9s %6s  %9s %6s  %s" bank crossbar um writeback um request um "worst write-back path"]
set lines 0
for {set bank 0} {$bank < 8} {incr bank} {
  set read_data [get_cells "g_bank\\\[$bank\\\].u_bank.read_data*"]
  set write_data [get_pins -of_objects [get_cells "g_bank\\\[$bank\\\].u_bank.write_data*"] -filter "direction == input"]
  set request [get_pins -of_objects [get_cells "g_bank\\\[$bank\\\].u_bank.request_*"] -filter "direction == input"]
  lassign [worst $read_data $operands] read_slack read_start read_end read_distance
  lassign [worst "" $write_data] write_slack write_start write_end write_distance
  lassign [worst "" $request] request_slack request_start request_end request_distance
  puts $channel [format "%-5d %9.1f %6.0f  %9.1f %6.0f  %9.1f %6.0f  %s <- %s" $bank $read_slack $read_distance \
    $write_slack $write_distance $request_slack $request_distance $write_end $write_start]
  incr lines
}

# the port paths of the north and west edges, into the block and out of it
puts $channel [format "\n%-28s %9s %6s  %s" "edge ports" slack um "worst path"]
foreach {edge patterns} {north {fill_* rdo_*} west {iss_* cmp_* core_rst_n}} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach {side from to} [list in $inputs "" out "" $outputs] {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
      {*}[expr {$from ne "" ? [list -from $from] : [list -to $to]}]]
    if {[llength $paths] == 0} {
      error "no $side path at the $edge ports"
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $channel [format "%-28s %9.1f %6s  %s -> %s" "$edge $side" [get_property $path slack] "" \
      [get_full_name $start] [get_full_name $end]]
  }
}
close $channel
if {$lines != 8} {
  error "$lines banks reported, not 8"
}
puts "bank_paths: 8 banks written to $output"
