--- a/model/albite_eu.py
+++ b/model/albite_eu.py
@@ -26,6 +26,11 @@
 PACK_ENABLE = 0x2
 CTRL_RESET = SKIP_ENABLE | PACK_ENABLE
 
+# release read from REVISION
+MAJOR_REVISION = 1
+MINOR_REVISION = 2
+REVISION_VALUE = MAJOR_REVISION << 8 | MINOR_REVISION
+
 
 class Instruction:
     def __init__(self, opcode, wave, dst, src0, src1, src2, mask, tag=0, reserved=0):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,8 +7,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import fp16
-from albite_eu import (BANKS, CTRL_RESET, FMA, IADD, MAX, MIN, QUADS, REGISTERS, WAVES, Counters, Instruction,
-                       RegisterFile, conflict_free, live_quads, row_of_lanes)
+from albite_eu import (BANKS, CTRL_RESET, FMA, IADD, MAX, MIN, QUADS, REGISTERS, REVISION_VALUE, WAVES, Counters,
+                       Instruction, RegisterFile, conflict_free, live_quads, row_of_lanes)
 
 END = 0x00
 ISSUE = 0x01
@@ -56,6 +56,7 @@
 BEATS_ISSUED = 0x01
 BEATS_SKIPPED = 0x02
 BEATS_STALLED = 0x03
+REVISION = 0x04
 
 MAXIMUM_RECORDS = 16384
 MAXIMUM_INSTRUCTIONS = 8192
@@ -167,6 +168,9 @@
         elif address == BEATS_STALLED:
             flags &= ~EXACT
             expected = {8: 0, 4: 0}
+        elif address == REVISION:
+            expected = {8: REVISION_VALUE, 4: REVISION_VALUE}
+            flags |= EXACT
         else:
             flags |= EXACT
         if address in (BEATS_ISSUED, BEATS_SKIPPED) and not self.counters_exact:
@@ -820,6 +824,7 @@
     generator = stream.random
     waves = list(range(WAVES))
     registers = list(range(16))
+    stream.csr_read(REVISION)
     stream.fill_missing(waves, registers)
     stream.barrier()
     stream.probes(2)
@@ -830,12 +835,15 @@
     for index, (assert_phase, release_phase) in enumerate(phases):
         stream.config(issue_gap=10, fill_gap=20, readout_gap=20, ready_low=30, ready_mode=READY_RANDOM)
         random_traffic(stream, 60, waves, registers)
+        stream.csr_read(REVISION)
         if index == 1:
             # a counter read that is held across the core reset
             stream.csr_read(BEATS_ISSUED, IN_CORE_RESET)
+            stream.csr_read(REVISION)
         if index == 2:
             stream.csr_write(CTRL, 0x2, DURING_CORE_RESET)
             stream.csr_read(CTRL, DURING_CORE_RESET)
+            stream.csr_read(REVISION, DURING_CORE_RESET)
             stream.csr_read(BEATS_SKIPPED, IN_CORE_RESET)
         # the register-port accesses above need the core held in reset for a while
         hold = 150 if index == 2 else generator.randrange(20, 40) if index == 1 else generator.randrange(6, 40)
@@ -861,6 +869,7 @@
             w, r, q = generator.choice(undefined)
             stream.fill(w, r, q, row_of_lanes([random_half(generator) for lane in range(4)]))
         stream.csr_read(CTRL)
+        stream.csr_read(REVISION)
 
         # rows without a write in flight keep their contents, and the rest are filled again
         stream.barrier()
@@ -872,12 +881,24 @@
         stream.counter_check()
 
     stream.test_mode_reset(hold=6)
+    stream.csr_read(REVISION)
     stream.config(issue_gap=10, fill_gap=20, readout_gap=20)
     random_traffic(stream, 60, waves, registers)
     stream.config()
     stream.counter_check()
     stream.read_all_defined(waves, registers)
     stream.barrier()
+
+    # a reset in a steady stream of one-beat instructions, when the write-back stages and every
+    # collector entry hold a last beat, none of which may complete after the reset
+    for index in range(48):
+        stream.issue(Instruction(FMA, index % WAVES, [6, 7, 14, 15][index // WAVES % 4], 0, 2, 4, 0x0000000F))
+    stream.core_reset(delay=4, assert_phase=64, hold=10, release_phase=192)
+    stream.csr_read(REVISION)
+    stream.barrier()
+    stream.fill_missing(waves, registers)
+    stream.barrier()
+    stream.counter_check()
     return stream
 
 
@@ -886,6 +907,7 @@
     generator = stream.random
     waves = list(range(WAVES))
     registers = list(range(16))
+    stream.csr_read(REVISION)
     stream.fill_missing(waves, registers)
     stream.barrier()
     stream.probes(2)
@@ -908,6 +930,7 @@
         random_traffic(stream, 90, waves, registers)
         # an access in the first cycle after the reset
         stream.csr_read(CTRL, need_issued=0)
+        stream.csr_read(REVISION, need_issued=0)
         stream.csr_read(0x40, need_issued=0)
         stream.barrier()
         stream.csr_read(CTRL)
@@ -920,6 +943,7 @@
     stream.csr_read(CTRL)
     stream.test_mode_reset(hold=12, core=False, register_port=True)
     stream.csr_read(CTRL, need_issued=0)
+    stream.csr_read(REVISION, need_issued=0)
     stream.config(issue_gap=5, fill_gap=20, readout_gap=20)
     random_traffic(stream, 60, waves, registers)
     stream.config()
@@ -963,6 +987,10 @@
     stream.csr_read(BEATS_SKIPPED)
     stream.csr_read(BEATS_STALLED)
     stream.csr_read(CTRL)
+    for address in (BEATS_ISSUED, BEATS_SKIPPED, BEATS_STALLED, CTRL):
+        stream.csr_read(REVISION)
+        stream.csr_read(address)
+    stream.csr_read(REVISION)
 
     # unmapped addresses and read-only registers ignore writes
     stream.csr_write(0x07, 0xFFFFFFFF)
@@ -973,6 +1001,15 @@
     stream.csr_read(0xFF)
     stream.csr_write(CTRL, 0xFFFFFFFF)
     stream.csr_read(CTRL)
+
+    # the whole address is decoded, so every address one bit away from REVISION reads as before
+    stream.csr_write(REVISION, 0xFFFFFFFC)
+    stream.csr_read(REVISION)
+    stream.csr_read(CTRL)
+    stream.csr_write(REVISION, 0x00000000)
+    stream.csr_read(REVISION)
+    for bit in range(8):
+        stream.csr_read(REVISION ^ 1 << bit)
     stream.barrier()
     stream.read_all_defined(waves, registers)
     stream.barrier()
@@ -997,9 +1034,13 @@
                       readout_gap=generator.choice([0, 20, 60]), ready_low=generator.choice([0, 30, 70]),
                       ready_mode=generator.choice([READY_RANDOM, READY_RANDOM, READY_HIGH, READY_STRETCHES]),
                       csr_gap=generator.choice([0, 50]))
-        random_traffic(stream, 250, waves, registers)
+        for part in range(25):
+            random_traffic(stream, 10, waves, registers)
+            stream.csr_read(REVISION)
         stream.csr_read(BEATS_ISSUED)
+        stream.csr_read(REVISION)
         stream.csr_read(generator.choice([CTRL, BEATS_SKIPPED, BEATS_STALLED, 0x10]))
+        stream.csr_read(REVISION)
     stream.config()
     stream.counter_check()
     stream.read_all_defined(waves, registers)
--- a/tb/albite_eu_tb.sv
+++ b/tb/albite_eu_tb.sv
@@ -53,6 +53,7 @@
   localparam logic [7:0] ADDRESS_ISSUED = 8'h01;
   localparam logic [7:0] ADDRESS_SKIPPED = 8'h02;
   localparam logic [7:0] ADDRESS_STALLED = 8'h03;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h04;
 
   localparam int RECORDS = 16384;
   localparam int INSTRUCTIONS = 8192;
@@ -436,6 +437,10 @@
   int outstanding_at_start = 0;
   int identity_checks = 0;
   int drops_at_start = 0;
+  int fills_at_start = 0;
+  int revision_reads = 0;
+  int revision_reads_in_traffic = 0;
+  int revision_reads_in_core_reset = 0;
 
   int fill_rate_start_edge = 0;
   int fill_rate_start_count = 0;
@@ -1339,6 +1344,9 @@
       progress_edge = core_edge;
       if (kind_of(index) == KIND_CSR_READ) begin
         csr_check_read(index);
+        if (address == ADDRESS_REVISION) begin
+          count_revision_read();
+        end
       end else if (address == ADDRESS_CTRL) begin
         ctrl_value = word_a_of(index)[1:0];
       end
@@ -1364,6 +1372,7 @@
       seek_csr();
       if (cursor_csr < csr_limit && csr_ready_now(cursor_csr) && !roll(csr_gap) && (csr_req !== 1'b1 || roll(50))) begin
         instruction_count_at_start = issued_count;
+        fills_at_start = fills_accepted;
         outstanding_at_start = issued_count - retired_count;
         csr_start(cursor_csr);
       end else begin
@@ -1380,6 +1389,17 @@
     end
   endtask
 
+  // reads of REVISION in mid-traffic or during a core reset
+  task automatic count_revision_read();
+    revision_reads++;
+    if (issued_count != retired_count && pending_readout.size() != 0 && (fill_busy || fills_accepted != fills_at_start)) begin
+      revision_reads_in_traffic++;
+    end
+    if (core_in_reset || core_rst_n === 1'b0) begin
+      revision_reads_in_core_reset++;
+    end
+  endtask
+
   task automatic seek_csr();
     while (cursor_csr < csr_limit && kind_of(cursor_csr) != KIND_CSR_WRITE && kind_of(cursor_csr) != KIND_CSR_READ) begin
       cursor_csr++;
@@ -1397,6 +1417,8 @@
              completed_count, retired_count - completed_count, fills_accepted, readouts_returned, csr_transfers);
     $display("%0d core resets, %0d register-port resets, %0d counter identity checks, %0d isolated instructions timed",
              core_resets, cfg_resets, identity_checks, isolated_measured);
+    $display("%0d reads of REVISION, %0d with instructions, read-outs and a fill in flight, %0d during a core reset",
+             revision_reads, revision_reads_in_traffic, revision_reads_in_core_reset);
     $display("longest read-out wait with rdo_ready high %0d cycles, longest fill_ready low %0d cycles",
              readout_wait_max, fill_ready_low_max);
     if (error_count == 0 && control_cursor < record_count && kind_of(control_cursor) != KIND_END) begin
