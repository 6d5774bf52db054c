# Two spare inverters in series go into the data input of one bit of the
# skipped-beat counter, which has over 600 ps of setup slack and about 40 ps
# of hold slack at the final layout. The function stays as it is, so the
# trial exercises the procedure alone.
set register {}
foreach inst [$block getInsts] {
  if {[string first {u_csr.skipped_count\[1\]} [$inst getName]] == 0} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  error "[llength $register] registers of skipped_count bit 1"
}
set data [[lindex $register 0] findITerm D]
set net [$data getNet]

set first [take_spare inv {*}[pins_centre $net]]
set second [take_spare inv {*}[pins_centre $net]]
set inverted [new_net eco_trial_inverted]
set restored [new_net eco_trial_restored]
connect_pin [$first findITerm A] $net
connect_pin [$first findITerm Y] $inverted
connect_pin [$second findITerm A] $inverted
connect_pin [$second findITerm Y] $restored
connect_pin $data $restored
