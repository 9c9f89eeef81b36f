--- a/rtl/fde_pkg.sv
+++ b/rtl/fde_pkg.sv
@@ -48,7 +48,7 @@
   localparam logic signed [15:0] QAM_THRESHOLD = 16'sd10362;
 
   // REGISTER MAP
-  localparam logic [31:0] ID_VALUE = 32'h4644_4532;
+  localparam logic [31:0] ID_VALUE = 32'h4644_4533;
   localparam int STATUS_WORDS = 10;
 
 endpackage
--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -31,6 +31,7 @@
   logic                                 pclk_reset_n;
   logic [9:0]                           word;
   logic                                 mapped;
+  logic                                 writable;
   logic                                 respond;
   logic                                 complete;
   logic                                 clear_write;
@@ -49,6 +50,7 @@
   // DECODE
   assign word = apb_addr[11:2];
   assign mapped = (word < 10'(WORDS));
+  assign writable = (word == CONTROL_WORD);
 
   // The setup phase, or an access phase held by a reset, loads the response.
   assign respond = apb_sel && (!apb_enable || !ready_register);
@@ -77,7 +79,7 @@
     end else begin
       ready_register <= respond;
       apb_rdata <= (respond && !apb_write) ? read_word : 32'd0;
-      apb_slverr <= respond && !mapped;
+      apb_slverr <= respond && (!mapped || (apb_write && !writable));
     end
   end
 
