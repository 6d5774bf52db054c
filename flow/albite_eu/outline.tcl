# Written by make outline (flow/lib/size_outline.tcl) from the synthesized
# netlist, and frozen with the RTL.
# standard cells: 33520 (5460.9 um2), 7265 of them flops at the area of their scan twin
# taps: 3204 (93.4 um2), macros: 8 (5617.9 um2)
# core: 11172.3 um2 / 0.48, at 1.3:1, gives 175.39 x 132.84 um (48.0% used)
set core_width 175.392
set core_height 132.840
