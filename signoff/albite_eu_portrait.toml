# The portrait derivative: the 1.0 GHz grade's RTL, period and testbench on the
# portrait slot, with a floorplan, pins and views of its own
include = ["signoff/albite_eu_portrait.limits.toml", "signoff/albite_eu.common.toml"]
design = "design.json"

# the layout judged: the final one, or a metal-only change on it
[vars]
layout = "build/albite_eu_portrait/final"
core_clk_period_ps = "1000"

[files]
synth = "build/albite_eu_portrait/synth/albite_eu.v"
def = "$layout/albite_eu.def"
gds = "$layout/albite_eu.gds"

# The release targets of the 1.0 GHz grade hold: power on the workload at TT
# here, the hold-buffer and SLVT targets in the own checks
# (check_hold_buffers, and check_vt_share at 12.40%).
[[goal]]
figure = "power_mw"
max = 48.0

# hand-off views, copied from the build by make views-commit
[[rebuilt]]
committed = "views/albite_eu_portrait.lef"
built = "build/albite_eu_portrait/views/albite_eu_portrait.lef"

[[rebuilt]]
committed = "views/albite_eu_portrait_SS.lib"
built = "build/albite_eu_portrait/views/albite_eu_portrait_SS.lib"

[[rebuilt]]
committed = "views/albite_eu_portrait_FF.lib"
built = "build/albite_eu_portrait/views/albite_eu_portrait_FF.lib"

[[rebuilt]]
committed = "views/albite_eu_portrait_shift_SS.lib"
built = "build/albite_eu_portrait/views/albite_eu_portrait_shift_SS.lib"

[[rebuilt]]
committed = "views/albite_eu_portrait_shift_FF.lib"
built = "build/albite_eu_portrait/views/albite_eu_portrait_shift_FF.lib"

[[rebuilt]]
committed = "views/albite_eu_portrait.scan"
built = "build/albite_eu_portrait/views/albite_eu_portrait.scan"

[[fault]]
name = "slow_clock_leaf"
build = "tclsh tests/faults/slow_clock_leaf.tcl build/albite_eu_portrait/final/albite_eu.def"
command = "make check_clock_tree AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "CHECK clock_tree FAIL"
needs = ["build/albite_eu_portrait/final/albite_eu.def", "build/albite_eu_portrait/final/albite_eu.spef"]

[[fault]]
name = "slvt_swap"
build = "tclsh tests/faults/slvt_swap.tcl build/albite_eu_portrait/final/albite_eu.def"
command = "make check_vt_share AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "CHECK vt_share FAIL SLVT"
needs = ["build/albite_eu_portrait/final/albite_eu.def"]

[[fault]]
name = "pin_on_far_edge"
build = "tclsh tests/faults/move_pin.tcl build/albite_eu_portrait/detail_place/albite_eu.def cmp_valid"
command = "make check_floorplan AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "pin_edges: 348 of 349 pins on their planned edges"
needs = ["build/albite_eu_portrait/floorplan/albite_eu.def", "build/albite_eu_portrait/detail_place/albite_eu.def"]

[[fault]]
name = "scan_link_cut"
build = "tclsh tests/faults/cut_scan_pin.tcl build/albite_eu_portrait/final/albite_eu.v SI"
command = "make check_scan_shift AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "SI is not reached"
needs = ["build/albite_eu_portrait/final/albite_eu.v", "build/albite_eu_portrait/scan/chains.txt"]

[[fault]]
name = "scan_enable_cut"
build = "tclsh tests/faults/cut_scan_pin.tcl build/albite_eu_portrait/final/albite_eu.v SE"
command = "make check_scan_shift AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "CHECK scan_shift FAIL 1 of 16 chains"
needs = ["build/albite_eu_portrait/final/albite_eu.v", "build/albite_eu_portrait/scan/chains.txt"]

[[fault]]
name = "lef_pin_dropped"
build = "tclsh tests/faults/drop_lef_pin.tcl build/albite_eu_portrait/views/albite_eu_portrait.lef cmp_valid"
command = "make check_views AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "lef: port cmp_valid has no pin"
needs = [
  "build/albite_eu_portrait/views/albite_eu_portrait.lef", "build/albite_eu_portrait/views/albite_eu_portrait.v",
  "build/albite_eu_portrait/views/albite_eu_portrait_SS.lib", "build/albite_eu_portrait/views/albite_eu_portrait_FF.lib",
  "build/albite_eu_portrait/views/albite_eu_portrait_shift_SS.lib", "build/albite_eu_portrait/views/albite_eu_portrait_shift_FF.lib",
  "build/albite_eu_portrait/views_scratch/albite_eu_portrait_SS_read.sdc", "build/albite_eu_portrait/views_scratch/albite_eu_portrait_FF_read.sdc",
  "build/albite_eu_portrait/views_scratch/albite_eu_portrait_shift_SS_read.sdc", "build/albite_eu_portrait/views_scratch/albite_eu_portrait_shift_FF_read.sdc"
]

# The DRC window check takes half an hour over the die, so its fault runs
# only at a release, on the corner window where the narrow wire is drawn. The
# copy of the project holds no finished sign-off run, so the stock rules come
# from the committed list.
[[fault]]
name = "narrow_m3_wire"
build = "python3 tests/faults/narrow_wire.py build/albite_eu_portrait/final/albite_eu.gds build/albite_eu_portrait/final/albite_eu.gds"
command = "make check_drc_windows AS_BUILT=1 GRADE=albite_eu_portrait DRC_WINDOWS=c00r00 DRC_FOLDERS= DRC_STOCK=tests/cases/drc_stock_rules.txt DRC_JOBS=1"
says = "CHECK drc_windows FAIL markers beyond stock rules"
needs = ["build/albite_eu_portrait/final/albite_eu.gds"]
release = true

[[fault]]
name = "landscape_die"
build = "tclsh tests/faults/landscape_die.tcl build/albite_eu_portrait/detail_place/albite_eu.def"
command = "make check_floorplan AS_BUILT=1 GRADE=albite_eu_portrait THREADS=1"
says = "slot: die 179.712 x 137.160 um, the slot is 137.160 x 179.712 um"
needs = ["build/albite_eu_portrait/floorplan/albite_eu.def", "build/albite_eu_portrait/detail_place/albite_eu.def"]
