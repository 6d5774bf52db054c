# corners timed from the clock tree on
set corners {slow typical fast}

# Clock wires are estimated on M5 (19 ohm/um), near what the upper clock
# nets are routed on, rather than at the platform's blended 51 ohm/um.
set clock_wire_layer M5

# trunk buffers at the band's southwest corner and at the centre of the core
set trunk_buffer BUFx16f_ASAP7_75t_SL

# tree below the trunk
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 25
set clock_max_slew 50

# Leaves are kept small and short. A bank's read-data register spans the
# height of its SRAM, and one leaf of 64 of them reached 56 ps of slew at
# typical, near the limit of 60.
set leaf_size 48
set leaf_diameter 30

# SRAM clock pins, each behind a buffer of its own
set macro_clock_pin clk
set macro_clock_buffer BUFx6f_ASAP7_75t_SL

# Scan chains are ordered again once the tree is built, leaf by leaf from the
# latest fast-corner clock arrival to the earliest. A link may run into a leaf
# clocked this much later than its own (ps).
set scan_arrival_tolerance 2

# repair after the tree
set setup_margin 20
set hold_margin 10

# Hold repair may take the kit's largest delay cell, which holds a path as
# long as several small buffers. Offered all four sizes, it took the
# smallest for most fixes and placed 130 more cells.
set hold_cells {HB4xp67_ASAP7_75t_L}

# SRAM clock gates, joined to the tree once it is built
set macro_clock_gate ICGx2_ASAP7_75t_*
set macro_gate_clock_pin CLK

# An SRAM clock pin may arrive this far ahead of the latest register (ps),
# 18 ps inside the skew cap of 80, which leaves room for the routed wires.
set macro_clock_lead 62

# The gate and the buffer after it take about this long at SS (ps), which
# picks the tree nets that are tried for each gate, the nearest first.
set macro_branch_delay 58
set macro_tap_tries 12

# sizes tried for a gate's own buffer on the centre net
set macro_tap_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
