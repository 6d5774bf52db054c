# The 1.1 GHz grade: core_clk at 909 ps, on the outline, pins and macros of
# the 1.0 GHz grade
include = ["signoff/albite_eu_1100.limits.toml", "signoff/albite_eu.common.toml"]
design = "design_1100.json"

# the layout judged: the final one, or a metal-only change on it
[vars]
layout = "build/albite_eu_1100/final"
core_clk_period_ps = "909"

[files]
synth = "build/albite_eu_1100/synth/albite_eu.v"
def = "$layout/albite_eu.def"
gds = "$layout/albite_eu.gds"

# The power goal of the 1.0 GHz grade holds at 1.1 GHz too: the workload at
# TT, with core_clk at 909 ps. The hold-buffer and SLVT targets are own
# checks (check_hold_buffers, and check_vt_share with this grade's target).
[[goal]]
figure = "power_mw"
max = 48.0

# hand-off views, copied from the build by make views-commit
[[rebuilt]]
committed = "views/albite_eu.lef"
built = "build/albite_eu_1100/views/albite_eu.lef"

[[rebuilt]]
committed = "views/albite_eu_1100_SS.lib"
built = "build/albite_eu_1100/views/albite_eu_1100_SS.lib"

[[rebuilt]]
committed = "views/albite_eu_1100_FF.lib"
built = "build/albite_eu_1100/views/albite_eu_1100_FF.lib"

[[rebuilt]]
committed = "views/albite_eu_1100_shift_SS.lib"
built = "build/albite_eu_1100/views/albite_eu_1100_shift_SS.lib"

[[rebuilt]]
committed = "views/albite_eu_1100_shift_FF.lib"
built = "build/albite_eu_1100/views/albite_eu_1100_shift_FF.lib"

[[rebuilt]]
committed = "views/albite_eu_1100.scan"
built = "build/albite_eu_1100/views/albite_eu_1100.scan"

[[fault]]
name = "slow_clock_leaf"
build = "tclsh tests/faults/slow_clock_leaf.tcl build/albite_eu_1100/final/albite_eu.def"
command = "make check_clock_tree AS_BUILT=1 GRADE=albite_eu_1100 THREADS=1"
says = "CHECK clock_tree FAIL"
needs = ["build/albite_eu_1100/final/albite_eu.def", "build/albite_eu_1100/final/albite_eu.spef"]

[[fault]]
name = "slvt_swap"
build = "tclsh tests/faults/slvt_swap.tcl build/albite_eu_1100/final/albite_eu.def"
command = "make check_vt_share AS_BUILT=1 GRADE=albite_eu_1100 THREADS=1"
says = "CHECK vt_share FAIL SLVT"
needs = ["build/albite_eu_1100/final/albite_eu.def"]

[[fault]]
name = "pin_on_far_edge"
build = "tclsh tests/faults/move_pin.tcl build/albite_eu_1100/detail_place/albite_eu.def cmp_valid"
command = "make check_floorplan AS_BUILT=1 GRADE=albite_eu_1100 THREADS=1"
says = "pin_edges: 348 of 349 pins on their planned edges"
needs = ["build/albite_eu_1100/floorplan/albite_eu.def", "build/albite_eu_1100/detail_place/albite_eu.def"]

[[fault]]
name = "scan_link_cut"
build = "tclsh tests/faults/cut_scan_pin.tcl build/albite_eu_1100/final/albite_eu.v SI"
command = "make check_scan_shift AS_BUILT=1 GRADE=albite_eu_1100 THREADS=1"
says = "SI is not reached"
needs = ["build/albite_eu_1100/final/albite_eu.v", "build/albite_eu_1100/scan/chains.txt"]

[[fault]]
name = "scan_enable_cut"
build = "tclsh tests/faults/cut_scan_pin.tcl build/albite_eu_1100/final/albite_eu.v SE"
command = "make check_scan_shift AS_BUILT=1 GRADE=albite_eu_1100 THREADS=1"
says = "CHECK scan_shift FAIL 1 of 16 chains"
needs = ["build/albite_eu_1100/final/albite_eu.v", "build/albite_eu_1100/scan/chains.txt"]

[[fault]]
name = "lef_pin_dropped"
build = "tclsh tests/faults/drop_lef_pin.tcl build/albite_eu_1100/views/albite_eu.lef cmp_valid"
command = "make check_views AS_BUILT=1 GRADE=albite_eu_1100 THREADS=1"
says = "lef: port cmp_valid has no pin"
needs = [
  "build/albite_eu_1100/views/albite_eu.lef", "build/albite_eu_1100/views/albite_eu.v",
  "build/albite_eu_1100/views/albite_eu_1100_SS.lib", "build/albite_eu_1100/views/albite_eu_1100_FF.lib",
  "build/albite_eu_1100/views/albite_eu_1100_shift_SS.lib", "build/albite_eu_1100/views/albite_eu_1100_shift_FF.lib",
  "build/albite_eu_1100/views_scratch/albite_eu_1100_SS_read.sdc", "build/albite_eu_1100/views_scratch/albite_eu_1100_FF_read.sdc",
  "build/albite_eu_1100/views_scratch/albite_eu_1100_shift_SS_read.sdc", "build/albite_eu_1100/views_scratch/albite_eu_1100_shift_FF_read.sdc"
]

# The DRC window check takes half an hour over the die, so its fault runs
# only at a release, on the corner window where the narrow wire is drawn. The
# copy of the project holds no finished sign-off run, so the stock rules come
# from the committed list.
[[fault]]
name = "narrow_m3_wire"
build = "python3 tests/faults/narrow_wire.py build/albite_eu_1100/final/albite_eu.gds build/albite_eu_1100/final/albite_eu.gds"
command = "make check_drc_windows AS_BUILT=1 GRADE=albite_eu_1100 DRC_WINDOWS=c00r00 DRC_FOLDERS= DRC_STOCK=tests/cases/drc_stock_rules.txt DRC_JOBS=1"
says = "CHECK drc_windows FAIL markers beyond stock rules"
needs = ["build/albite_eu_1100/final/albite_eu.gds"]
release = true
