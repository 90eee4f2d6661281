diff --git a/rtl/part/lane_mac.sv b/rtl/part/lane_mac.sv
index b452f0d..bee5eb5 100644
--- a/rtl/part/lane_mac.sv
+++ b/rtl/part/lane_mac.sv
@@ -211,14 +211,11 @@ module lane_mac
   logic               wb1_write_rf_q;
   logic [3:0]         wb1_dest_q;
   logic               wb1_clk;
-  // Rounding inputs for writeback stage 2, read by nothing yet.
-  /* verilator lint_off UNUSEDSIGNAL */
   logic               wb1_guard_real_q;
   logic               wb1_guard_imag_q;
   logic               wb1_sticky_real_q;
   logic               wb1_sticky_imag_q;
   logic               wb1_rnd_even_q;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   clock_gate u_wb1_gate (
     .clk     (clk),
@@ -245,6 +242,10 @@ module lane_mac
   end
 
   // WRITEBACK STAGE 2
+  // Round half to even adds one to the kept value when the dropped part is
+  // above one half, or exactly one half with an odd kept value. Rounding comes
+  // before saturation, so 32,767 rounded up saturates. Below the range the
+  // kept bits can also read 0x7fff, and the result must stay -32,768.
   function automatic logic [15:0] saturate(input logic [15:0] value, input logic over, input logic under);
     if (over)
       return 16'h7fff;
@@ -254,6 +255,20 @@ module lane_mac
       return value;
   endfunction
 
+  logic               round_up_real;
+  logic               round_up_imag;
+  logic [15:0]        rounded_real;
+  logic [15:0]        rounded_imag;
+  logic               carry_over_real;    // 32,767 rounded up
+  logic               carry_over_imag;
+
+  assign round_up_real = wb1_rnd_even_q && wb1_guard_real_q && (wb1_sticky_real_q || wb1_real_q[0]);
+  assign round_up_imag = wb1_rnd_even_q && wb1_guard_imag_q && (wb1_sticky_imag_q || wb1_imag_q[0]);
+  assign rounded_real = wb1_real_q + 16'(round_up_real);
+  assign rounded_imag = wb1_imag_q + 16'(round_up_imag);
+  assign carry_over_real = round_up_real && (wb1_real_q == 16'h7fff) && !wb1_under_real_q;
+  assign carry_over_imag = round_up_imag && (wb1_imag_q == 16'h7fff) && !wb1_under_imag_q;
+
   logic               wb2_valid_q;
   logic [31:0]        wb2_data_q;
   logic               wb2_last_q;
@@ -269,8 +284,8 @@ module lane_mac
   );
 
   always_ff @(posedge wb2_clk) begin
-    wb2_data_q <= {saturate(wb1_imag_q, wb1_over_imag_q, wb1_under_imag_q),
-                   saturate(wb1_real_q, wb1_over_real_q, wb1_under_real_q)};
+    wb2_data_q <= {saturate(rounded_imag, wb1_over_imag_q || carry_over_imag, wb1_under_imag_q),
+                   saturate(rounded_real, wb1_over_real_q || carry_over_real, wb1_under_real_q)};
     wb2_last_q <= wb1_last_q;
     wb2_write_rf_q <= wb1_write_rf_q;
     wb2_dest_q <= wb1_dest_q;
