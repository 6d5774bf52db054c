# Pins of the portrait derivative, placed by the pin placer on the edges of
# the plan: issue, completion and core_rst_n west between the macro rows,
# fill and read-out north and the register port, cfg_clk, cfg_rst_n, scan
# and test_mode south, each between the pairs of its macro row.
set die [$block getDieArea]

set band_bottom [expr {$core_bottom + $macro_height + $macro_halo}]
set band_top [expr {$core_top - $macro_height - $macro_halo}]
set gap_left [expr {$core_left + $pair_width + $macro_halo}]
set gap_right [expr {$core_right - $pair_width - $macro_halo}]

# The shader core's spine taps the clock at the southwest corner. The bank in
# that corner blocks M1 to M4 only, so the pin sits on the west edge in the
# margin below it, and the trunk climbs over the bank.
set corner_bank [corner_macro $block]
set clock_y [microns [expr {([$die yMin] + [[$corner_bank getBBox] yMin]) / 2}]]
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list 0 $clock_y] \
  -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports {iss_* cmp_* core_rst_n}] \
  -region left:[expr {$band_bottom + 1}]-$band_top
set_io_pin_constraint -pin_names [get_ports {fill_* rdo_*}] \
  -region top:$gap_left-$gap_right
set_io_pin_constraint -pin_names [get_ports {csr_* cfg_clk cfg_rst_n scan_* test_mode}] \
  -region bottom:$gap_left-$gap_right

# each chain's pins side by side, the chains in order from west to east as
# their stripes of flops
set scan_pins {}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_config} {incr chain} {
  lappend scan_pins scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -pin_names $scan_pins -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
