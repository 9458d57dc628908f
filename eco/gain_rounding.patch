--- a/rtl/alc_adapt.sv
+++ b/rtl/alc_adapt.sv
@@ -61,7 +61,7 @@
   localparam logic [3:0] OP_VQ_SECOND = 4'd8;
   localparam logic [3:0] OP_ERROR_Q = 4'd9;
 
-  localparam logic [5:0] DIV_STEPS = 6'd17;
+  localparam logic [5:0] DIV_STEPS = 6'd18;
   localparam logic [5:0] MUL_STEPS = 6'd16;
 
   logic        gclk;
@@ -283,6 +283,10 @@
   logic [24:0]        difference_low;
   logic [23:0]        difference_high;
   logic               fits;
+  logic               round_half;
+  logic [15:0]        quot_flipped;
+  logic [15:0]        quot_incremented;
+  logic [15:0]        quot_signed;
   logic [15:0]        quotient;
   logic signed [15:0] shifted_i_q;
   logic signed [15:0] shifted_q_q;
@@ -1029,9 +1033,10 @@
 
   // Restoring divider, one quotient bit every two cycles
   // The dividend is |x| 2^14, and only 16 quotient bits and a sticky overflow are kept,
-  // which is all that sat_16 needs. Starting from |x| >> 3 as remainder, the first of 17
-  // steps finds whether the quotient reaches 2^16, and if not the remaining steps give it
-  // exactly. Each step subtracts bits 23:0 in its first cycle and the rest in its second.
+  // which is all that sat_16 needs. Starting from |x| >> 3 as remainder, the first of 18
+  // steps finds whether the quotient reaches 2^16, and if not the next 16 give it exactly
+  // and the last one its half bit. Each step subtracts bits 23:0 in its first cycle and
+  // the rest in its second.
   // Dividend and divisor are registered at load, and |x| is formed over the next two
   // cycles, so neither the operand select nor the negation is in front of an adder.
   assign div_source = op_from_acc ? v_sat : 48'(op_q == OP_GAIN_Q ? s_fy_q_q : s_fy_i_q);
@@ -1081,19 +1086,20 @@
   end
 
   // sat_16 of the signed quotient
+  // The half bit rounds g to nearest, ties away from zero, while e keeps the quotient
+  // rounded toward zero. The overflow flag holds quotient bits 16 and 15 here. Sign and
+  // rounding share one increment, -(q + h) = ~q + !h, which starts from registers alone:
+  // the operation's decode only picks the sum or its input at the end of the chain.
+  assign round_half = quot_q[0] && !op_from_acc;
+  assign quot_flipped = {1'b0, quot_q[15:1]} ^ {16{quot_negative_q}};
+  assign quot_incremented = quot_flipped + 16'd1;
+  assign quot_signed = (quot_negative_q ^ round_half) ? quot_incremented : quot_flipped;
+
   always_comb begin
     if (quot_negative_q) begin
-      if (overflow_q || (quot_q[15] && (quot_q[14:0] != 15'd0))) begin
-        quotient = 16'h8000;
-      end else begin
-        quotient = -quot_q;
-      end
+      quotient = overflow_q ? 16'h8000 : quot_signed;
     end else begin
-      if (overflow_q || quot_q[15]) begin
-        quotient = 16'h7FFF;
-      end else begin
-        quotient = quot_q;
-      end
+      quotient = (overflow_q || quot_signed[15]) ? 16'h7FFF : quot_signed;
     end
   end
 
--- a/tb/alc_bench_pkg.sv
+++ b/tb/alc_bench_pkg.sv
@@ -196,8 +196,8 @@
       s6 += ((power * half) >>> 15) * half;
     end
     if (syy == 0 || s6 == 0) return 1'b0;
-    g_re = wide_saturate((sfy_re * 16384) / syy, 16);
-    g_im = wide_saturate((sfy_im * 16384) / syy, 16);
+    g_re = wide_saturate(divide_nearest(sfy_re * 16384, syy), 16);
+    g_im = wide_saturate(divide_nearest(sfy_im * 16384, syy), 16);
     r_re = sfc_re - ((g_re * s4) >>> 14);
     r_im = sfc_im - ((g_im * s4) >>> 14);
     v_re = wide_saturate((g_re * r_re + g_im * r_im) >>> 14, 48);
@@ -209,6 +209,19 @@
     return 1'b1;
   endfunction
 
+  // Rounds to nearest, ties away from zero, as the engine does for g
+  function automatic logic signed [127:0] divide_nearest(input logic signed [127:0] numerator,
+                                                         input logic signed [127:0] denominator);
+    logic signed [127:0] magnitude;
+    logic signed [127:0] divisor;
+    logic signed [127:0] quotient;
+    magnitude = (numerator < 0) ? -numerator : numerator;
+    divisor = (denominator < 0) ? -denominator : denominator;
+    quotient = magnitude / divisor;
+    if (2 * (magnitude - quotient * divisor) >= divisor) quotient++;
+    return ((numerator < 0) != (denominator < 0)) ? -quotient : quotient;
+  endfunction
+
   function automatic longint wide_saturate(input logic signed [127:0] value, input int bits);
     logic signed [127:0] top;
     top = (128'sd1 <<< (bits - 1)) - 1;
