import re
import sys

source_name = sys.argv[1]


def fail(message):
    sys.exit(f"{source_name}: {message}")


text = open(source_name).read()
if len(re.findall(r"^module eu_csr \($", text, re.M)) != 1 or text.count("endmodule") != 1:
    fail("not a single module eu_csr")

# synchronizer inputs
for level, delayed in [("counter_request", "counter_request_delayed"), ("counter_ack", "counter_ack_delayed"),
                       ("control[0]", "control_delayed[0]"), ("control[1]", "control_delayed[1]")]:
    text, count = re.subn(r"\.async_in\s*\(\s*" + re.escape(level) + r"\s*\)", f".async_in ({delayed})", text)
    if count != 1:
        fail(f"{count} synchronizer inputs from {level}, not 1")

# registers that only the other domain reads: every read is delayed, and
# assignment targets, declarations and comments are left alone
lines = text.split("\n")
for register in ["counter_select", "snapshot"]:
    total = 0
    for index, line in enumerate(lines):
        code, mark, comment = line.partition("//")
        if re.match(r"\s*logic\b", code):
            continue
        code, count = re.subn(rf"\b{register}\b(?!\s*<=)", f"{register}_delayed", code)
        lines[index] = code + mark + comment
        total += count
    if total == 0:
        fail(f"no read of {register}")
text = "\n".join(lines)

declarations = """
  timeunit 1ns;
  timeprecision 1ps;

  // crossing delays, set by the testbench
  realtime request_delay = 0.0;
  realtime select_delay = 0.0;
  realtime acknowledge_delay = 0.0;
  realtime snapshot_delay = 0.0;
  realtime enable_delay = 0.0;

  logic        counter_request_delayed;
  logic [1:0]  counter_select_delayed;
  logic        counter_ack_delayed;
  logic [31:0] snapshot_delayed;
  logic [1:0]  control_delayed;"""

delays = """
  // transport delays, so that no change is lost
  always @(counter_request) counter_request_delayed <= #(request_delay) counter_request;
  always @(counter_select) counter_select_delayed <= #(select_delay) counter_select;
  always @(counter_ack) counter_ack_delayed <= #(acknowledge_delay) counter_ack;
  always @(snapshot) snapshot_delayed <= #(snapshot_delay) snapshot;
  always @(control) control_delayed <= #(enable_delay) control;

endmodule"""

text, count = re.subn(r"^\);$", ");\n" + declarations, text, count=1, flags=re.M)
if count != 1:
    fail("no end of the port list")
text = text.replace("endmodule", delays.lstrip("\n"))
sys.stdout.write(text)
