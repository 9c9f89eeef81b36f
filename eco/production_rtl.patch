--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -393,7 +393,7 @@
   logic [30:0] error_energy [4];
 
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || clear_counters) begin
       for (int k = 0; k < 4; k++) begin
         error_energy[k] <= '0;
       end
--- a/rtl/fde_pkg.sv
+++ b/rtl/fde_pkg.sv
@@ -48,7 +48,7 @@
   localparam logic signed [15:0] QAM_THRESHOLD = 16'sd10362;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4644_4531;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4532;
   localparam int STATUS_WORDS = 10;
 
 endpackage
