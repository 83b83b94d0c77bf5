--- a/rtl/coefficient_loader.sv
+++ b/rtl/coefficient_loader.sv
@@ -41,7 +41,10 @@
   localparam logic [7:0]  ADDRESS_STATUS    = 8'h02;
   localparam logic [7:0]  ADDRESS_COEF_ADDR = 8'h03;
   localparam logic [7:0]  ADDRESS_COEF_DATA = 8'h04;
-  localparam logic [31:0] IDENTIFIER        = 32'h5444_5000 | 32'(MEMORY_DEPTH);
+  // Metal revision in ID [7:4]
+  localparam logic [3:0]  METAL_REVISION    = 4'd1;
+  localparam logic [31:0] IDENTIFIER        = 32'h5444_5000 | {24'd0, METAL_REVISION, 4'd0}
+                                            | 32'(MEMORY_DEPTH);
   localparam int          COEFFICIENTS      = (MEMORY_DEPTH == 3) ? 8 : 6;
   localparam logic [2:0]  LAST_INDEX        = 3'(COEFFICIENTS - 1);
   localparam logic [2:0]  READ_LATENCY      = 3'd4;
@@ -225,6 +228,9 @@
             if (coef_present) begin
               coef_write[coef_addr_partition] <= write_q;
               coef_read[coef_addr_partition]  <= ~write_q;
+            end else if (write_q) begin
+              // Absent index
+              error[coef_addr_chain] <= 1'b1;
             end
 
             // Advance COEF_ADDR
