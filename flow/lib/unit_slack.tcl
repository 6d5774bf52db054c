# Setup slack of every core_clk endpoint of a layout stage at SS, in the
# functional mode, for the report of the worst path of each unit
# (scripts/report_unit_slack.py). Stages from the clock tree on are timed
# with propagated clocks. Wires are estimated from placement, or from the
# stage's SPEF where it has one (the final layout).
source flow/lib/load.tcl
set stage $::env(UNIT_STAGE)
set output $::env(UNIT_OUT)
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
  set wires "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1000000 -format end -digits 1
set text [sta::redirect_string_end]
set channel [open $output w]
puts $channel "# setup slack at SS of every endpoint, stage $stage, core_clk period $::env(CORE_CLK_PERIOD_PS) ps, wires $wires"
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:VIOLATED|MET)\)} $line -> pin required arrival slack]} {
    puts $channel "$pin\t$slack"
    incr count
  }
}
close $channel
if {$count == 0} {
  error "no endpoint read from the timer's report"
}
puts "unit_slack: $count endpoints written to $output"
