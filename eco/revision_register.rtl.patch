--- a/rtl/eu_csr.sv
+++ b/rtl/eu_csr.sv
@@ -23,6 +23,10 @@
   localparam logic [7:0] ADDRESS_ISSUED = 8'h01;
   localparam logic [7:0] ADDRESS_SKIPPED = 8'h02;
   localparam logic [7:0] ADDRESS_STALLED = 8'h03;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h04;
+
+  // major and minor revision, set in metal
+  localparam logic [31:0] REVISION = 32'h0000_0102;
 
   // cfg side: control register and transfer state
 
@@ -46,6 +50,9 @@
     if (csr_addr == ADDRESS_CTRL) begin
       read_data = {30'h0, control};
     end
+    if (csr_addr == ADDRESS_REVISION) begin
+      read_data = REVISION;
+    end
   end
 
   always_ff @(posedge cfg_clk) begin
