# The 1.1 GHz grade: settings in which it differs from the block's, read
# after flow/albite_eu/setup.tcl. The core_clk period comes from the grade's
# design description.
