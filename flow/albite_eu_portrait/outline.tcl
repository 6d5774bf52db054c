# The portrait slot's outline, derived by hand from the block's (the
# specification, section "Portrait derivative"). The frozen netlist
# takes 11,172.3 um2 with its scan flops, taps and macros (make outline's
# count, as in the block's outline). The core keeps the block's 132.84 um
# as its width (2,460 sites) and takes the tallest height that fits the
# slot's 179.712 um with the block's 2.16 um south margin and puts the
# north SRAM row's M4 pins on track: an odd multiple of 1.08 um, 163 x 1.08
# = 176.04 um (652 rows of 0.27 um). That gives 47.8% utilization; 644 rows
# (173.88 um) would give 48.4%.
set core_width 132.840
set core_height 176.040
set die_width 137.160
set die_height 179.712
