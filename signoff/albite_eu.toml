include = "signoff/albite_eu.limits.toml"
design = "design.json"

# the layout judged: the final one, or a metal-only change on it
[vars]
layout = "build/albite_eu/final"

[files]
synth = "build/albite_eu/synth/albite_eu.v"
def = "$layout/albite_eu.def"
gds = "$layout/albite_eu.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/albite_eu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/albite_eu_shift.sdc"]

# the specification gives the test ports no budget, so they get 500 ps in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# in shift every port keeps the budget of its edge, of which 400 ps is the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# hand-off views, copied from the build by make views-commit
[[rebuilt]]
committed = "views/albite_eu.lef"
built = "build/albite_eu/views/albite_eu.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/albite_eu/views/*.lib"

[[rebuilt]]
committed = "views/albite_eu.scan"
built = "build/albite_eu/views/albite_eu.scan"

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]",
  "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]",
  "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
  "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
  "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
  "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "iss_data[62]",
  "iss_data[63]"
]
reason = "CTRL holds two bits and ignores the rest of a write, and bits 63:62 of the issue word are reserved and ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement, so the chains exist only in the layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer of its own clock, in assertion and in release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both reset pins inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.control"]
reason = "the CTRL enables are quasi-static levels, each passed into core_clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.counter_request", "u_csr.counter_ack"]
reason = "request and acknowledge levels of the counter-read handshake, each passed by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.counter_select", "u_csr.snapshot"]
reason = "the counter select is held while the synchronized request loads the snapshot, and the snapshot is held while the synchronized acknowledge loads the read data"

[power]
workload = "test=workload"

[[fault]]
name = "slow_clock_leaf"
build = "tclsh tests/faults/slow_clock_leaf.tcl build/albite_eu/final/albite_eu.def"
command = "make check_clock_tree AS_BUILT=1 THREADS=1"
says = "CHECK clock_tree FAIL"
needs = ["build/albite_eu/final/albite_eu.def", "build/albite_eu/final/albite_eu.spef"]

[[fault]]
name = "slvt_swap"
build = "tclsh tests/faults/slvt_swap.tcl build/albite_eu/final/albite_eu.def"
command = "make check_vt_share AS_BUILT=1 THREADS=1"
says = "CHECK vt_share FAIL SLVT"
needs = ["build/albite_eu/final/albite_eu.def"]

[[fault]]
name = "pin_on_far_edge"
build = "tclsh tests/faults/move_pin.tcl build/albite_eu/detail_place/albite_eu.def cmp_valid"
command = "make check_floorplan AS_BUILT=1 THREADS=1"
says = "pin_edges: 348 of 349 pins on their planned edges"
needs = ["build/albite_eu/floorplan/albite_eu.def", "build/albite_eu/detail_place/albite_eu.def"]

[[fault]]
name = "scan_link_cut"
build = "tclsh tests/faults/cut_scan_pin.tcl build/albite_eu/final/albite_eu.v SI"
command = "make check_scan_shift AS_BUILT=1 THREADS=1"
says = "SI is not reached"
needs = ["build/albite_eu/final/albite_eu.v", "build/albite_eu/scan/chains.txt"]

[[fault]]
name = "scan_enable_cut"
build = "tclsh tests/faults/cut_scan_pin.tcl build/albite_eu/final/albite_eu.v SE"
command = "make check_scan_shift AS_BUILT=1 THREADS=1"
says = "CHECK scan_shift FAIL 1 of 16 chains"
needs = ["build/albite_eu/final/albite_eu.v", "build/albite_eu/scan/chains.txt"]

[[fault]]
name = "control_without_reset"
patch = "tests/faults/control_without_reset.patch"
command = "make check_reset_x THREADS=1"
says = "CHECK reset_xcheck FAIL"

[[fault]]
name = "lef_pin_dropped"
build = "tclsh tests/faults/drop_lef_pin.tcl build/albite_eu/views/albite_eu.lef cmp_valid"
command = "make check_views AS_BUILT=1 THREADS=1"
says = "lef: port cmp_valid has no pin"
needs = [
  "build/albite_eu/views/albite_eu.lef", "build/albite_eu/views/albite_eu.v",
  "build/albite_eu/views/albite_eu_SS.lib", "build/albite_eu/views/albite_eu_FF.lib",
  "build/albite_eu/views/albite_eu_shift_SS.lib", "build/albite_eu/views/albite_eu_shift_FF.lib",
  "build/views/albite_eu_SS_read.sdc", "build/views/albite_eu_FF_read.sdc",
  "build/views/albite_eu_shift_SS_read.sdc", "build/views/albite_eu_shift_FF_read.sdc"
]

# The DRC window check takes half an hour over the die, so its fault runs
# only at a release, on the corner window where the narrow wire is drawn. The
# copy of the project holds no finished sign-off run, so the stock rules come
# from the committed list.
[[fault]]
name = "narrow_m3_wire"
build = "python3 tests/faults/narrow_wire.py build/albite_eu/final/albite_eu.gds build/albite_eu/final/albite_eu.gds"
command = "make check_drc_windows AS_BUILT=1 DRC_WINDOWS=c00r00 DRC_FOLDERS= DRC_STOCK=tests/cases/drc_stock_rules.txt DRC_JOBS=1"
says = "CHECK drc_windows FAIL markers beyond stock rules"
needs = ["build/albite_eu/final/albite_eu.gds"]
release = true
