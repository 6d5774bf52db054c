# The part of sign-off that both speed grades share: macros, modes, port
# budgets of the test ports, allowances, inserted ports, crossings, the power
# workload and the faults planted in the RTL. It includes no limits file:
# each grade's configuration includes its own limits and this file, and sets
# core_clk_period_ps, which the constraints of both modes read.

[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/albite_eu_func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "$core_clk_period_ps" }

# shift runs both clocks at 200 MHz; its crossing bounds keep the grade's
# core_clk period
[[mode]]
name = "shift"
sdc = ["constraints/albite_eu_shift.sdc"]
vars = { CORE_CLK_PERIOD_PS = "$core_clk_period_ps" }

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
reason = "the counter select is held while the synchronized request loads the snapshot, and the snapshot is held while an acknowledge raised for the same read, once synchronized, loads the read data"

# sign-off's bench takes twelve runs, which the locked cases fill, so this
# case runs here and in the project's own tests
[[extra_bench]]
top = "albite_eu_tb"
files = ["tb/albite_eu_tb.sv"]
plusargs = ["+test=bank_starvation"]

[power]
workload = "test=workload"

# faults planted in the RTL, which both grades share
[[fault]]
name = "control_without_reset"
patch = "tests/faults/control_without_reset.patch"
command = "make check_reset_x THREADS=1"
says = "CHECK reset_xcheck FAIL"

[[fault]]
name = "stale_read_use"
patch = "tests/faults/stale_read_use.patch"
command = "make test-assertions THREADS=1"
says = "bank read-data register loads without a read in the cycle before"
