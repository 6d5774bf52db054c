# Scan shift is repaired with the functional mode. The layout stages
# before time only the functional constraints with the test pins free, in
# which the reset pins have no hold check.
set eco_modes [list shift constraints/${design}_shift.sdc]

# margins of the last repairs, on extracted wires
set eco_setup_margin 5
set eco_hold_margin 5
