# Every signal pin stays where the derivative's first layout had it, as the
# abstract of release 1.5 gives it (make pin-places GRADE=albite_eu_portrait
# writes the table from that abstract). That layout placed them on the edges
# of the plan: issue, completion and core_rst_n west between the macro rows,
# core_clk west below the southwest bank, fill and read-out north and the
# register port, cfg_clk, cfg_rst_n, scan and test_mode south, each between
# the pairs of its macro row, with each scan chain's pins side by side.
source $grade_dir/pin_places.tcl
