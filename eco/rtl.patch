--- a/rtl/let_status.sv
+++ b/rtl/let_status.sv
@@ -75,7 +75,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || clear) begin
       errors <= '0;
     end else begin
       errors <= errors | {credit_overflow, pass_end ? pass_errors : FLAG_BITS'(0)};
