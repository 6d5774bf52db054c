source scripts/timing_session.tcl

# The nets that a metal-only change touched, from its own list: paths
# through each, and the hold of csr_addr through the change's new gates.
set net_list $::env(REPORT_NETS)
if {![file exists $net_list]} {
  fail "no $net_list"
}
set source [open $net_list]
set names [lsearch -all -inline -not [split [string trim [read $source]] \n] {#*}]
close $source
if {[llength $names] == 0} {
  fail "no nets in $net_list"
}

proc worst_path {side args} {
  set text [report_text report_checks -path_delay $side {*}$args -group_path_count 1 -digits 1]
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "unreadable path report for $args"
  }
  list $slack $start $end
}

say ""
say "worst paths through each touched net, $mode $corner (ps)"
say [format "  %-30s %8s %8s  %s" net setup hold "setup path; hold path"]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    say [format "  %-30s %8s %8s  %s" $name - - "not in this layout"]
    continue
  }
  set net [get_nets -quiet $name]
  set setup [worst_path max -through $net]
  set hold [worst_path min -through $net]
  set setup_slack [expr {[llength $setup] ? [lindex $setup 0] : "none"}]
  set hold_slack [expr {[llength $hold] ? [lindex $hold 0] : "none"}]
  say [format "  %-30s %8s %8s  %s -> %s; %s -> %s" $name $setup_slack $hold_slack \
    [lindex $setup 1] [lindex $setup 2] [lindex $hold 1] [lindex $hold 2]]
}

# csr_addr from its ports to the two read-data bits that the change loads
foreach bit {1 8} {
  set data_pin [get_pins "u_csr.csr_rdata\\\[$bit\\\]\$_SDFFE_PP0P_/D"]
  if {$data_pin eq ""} {
    fail "no data pin of csr_rdata\[$bit\]"
  }
  say ""
  say "csr_addr to csr_rdata\[$bit\], $mode $corner, hold"
  say [report_text report_checks -path_delay min -from [get_ports {csr_addr[*]}] -to $data_pin -digits 1 \
    -fields {input_pin slew capacitance}]
}

done
