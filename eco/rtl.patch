--- rtl/msc_regs.sv
+++ rtl/msc_regs.sv
@@ -28,10 +28,11 @@
   input  logic [9:0]                   chunks_used
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D53_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4D53_4302;
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h04;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
+  localparam logic [7:0] ADDR_CHUNKS_PEAK = 8'h0C;
   localparam logic [7:0] ADDR_LOOKUP_HITS = 8'h10;
   localparam logic [7:0] ADDR_LOOKUP_MISSES = 8'h14;
   localparam logic [7:0] ADDR_UPDATES_APPLIED = 8'h18;
@@ -233,6 +234,21 @@
     assign counter_q[c] = count_q;
   end
 
+  // HIGH-WATER MARK
+  // The mark loads at every edge, with no enable, so that it needs no clock gate of its own.
+  logic [9:0] chunks_peak_q;
+  logic [9:0] chunks_peak_next;
+
+  assign chunks_peak_next = chunks_used > chunks_peak_q ? chunks_used : chunks_peak_q;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n || clear_q) begin
+      chunks_peak_q <= '0;
+    end else begin
+      chunks_peak_q <= chunks_peak_next;
+    end
+  end
+
   // READ MUX
   logic [31:0] read_value;
   logic        read_clk;
@@ -242,6 +258,7 @@
       ADDR_ID: read_value = BLOCK_ID;
       ADDR_CONTROL: read_value = {31'd0, enable_q};
       ADDR_STATUS: read_value = {6'd0, chunks_used, 15'd0, busy_q};
+      ADDR_CHUNKS_PEAK: read_value = {22'd0, chunks_peak_q};
       ADDR_LOOKUP_HITS: read_value = counter_q[0];
       ADDR_LOOKUP_MISSES: read_value = counter_q[1];
       ADDR_UPDATES_APPLIED: read_value = counter_q[2];
