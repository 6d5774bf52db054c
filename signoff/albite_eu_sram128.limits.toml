# Albite-EU on 128-word SRAMs: the specification's limits at 1.0 GHz on the
# block's outline, each register bank built from two fakeram7_128x64 macros
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the estimate of 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw.fakeram7_128x64 = 3.0     # each macro taken at 3 mW, two to a register bank

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]                  # scan shift at 200 MHz on every clock port
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "iss_*"                     # west edge, from the wave scheduler
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cmp_*"                     # west edge, completion to the wave scheduler
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fill_*"                    # north edge, register fill from the load unit
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rdo_*"                     # north edge, read-out to the store path
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"                     # south edge, register port on cfg_clk
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[goal]]
figure = "bench_beat_rate"         # FIGURE beat_rate of the divergent workload run
min = 0.6

[[goal]]
figure = "bench_max_writeback_cycles"   # FIGURE writeback_cycles, worst over the runs
max = 11

# The block's slot, fixed at its RTL freeze: 48% utilization of the block's
# frozen netlist, at 1.3:1 with the height on the row grid. Core 175.392 x
# 132.840 um inside a 2.16 um margin.
[[goal]]
figure = "die_area_um2"
min = 24649
max = 24650

[[goal]]
figure = "die_width_um"
min = 179.70
max = 179.72

[[goal]]
figure = "die_height_um"
min = 137.15
max = 137.17
