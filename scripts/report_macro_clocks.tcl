source scripts/timing_session.tcl

proc late_arrival {pin} {
  set text [report_text report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no arrival of core_clk at [get_full_name $pin]"
  }
  return $late
}

proc spread {values} {
  if {[llength $values] == 0} {
    fail "no registers in a group"
  }
  format "%6.1f %6.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# every sink of core_clk, for the lead of the SRAM pins on the latest
set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set latest [expr {max($latest, [late_arrival $pin])}]
}

# Each bank's SRAM clock pin against the registers that launch into the
# macro (request: address, write and chip enable; write data) and those
# that capture its read data, late arrivals with the constraints' derates.
say ""
say [format "%-5s %7s %13s %13s %13s %8s" bank "SRAM" "request" "write data" "read data" "lead"]
say [format "%-5s %7s %13s %13s %13s %8s" "" "ps" "min max" "min max" "min max" "ps"]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro_pin [get_pins "g_bank\\\[$bank\\\].u_bank.u_sram.u_macro/clk"]
  if {[llength $macro_pin] != 1} {
    fail "no SRAM clock pin in bank $bank"
  }
  set groups [dict create request {} write_data {} read_data {}]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match "g_bank\\\[$bank\\\].u_bank.*" $name]} {
      continue
    }
    foreach group {request write_data read_data} {
      if {[string match "g_bank\\\[$bank\\\].u_bank.$group*" $name]} {
        dict lappend groups $group [late_arrival $pin]
      }
    }
  }
  set macro [late_arrival $macro_pin]
  say [format "%-5d %7.1f %13s %13s %13s %8.1f" $bank $macro [spread [dict get $groups request]] \
    [spread [dict get $groups write_data]] [spread [dict get $groups read_data]] [expr {$latest - $macro}]]
}
say [format "latest sink of core_clk: %.1f ps; an SRAM pin may lead it by 70 ps at most" $latest]

done
