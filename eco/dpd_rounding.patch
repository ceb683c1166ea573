--- a/rtl/dpd_lane.v
+++ b/rtl/dpd_lane.v
@@ -1,8 +1,8 @@
 // Predistortion of one lane. The sample's power selects one of 64 complex
 // gains in the lane's table, and the sample is multiplied by that gain over
-// two stages before bits 20:13 of the product go to the port register. The
-// table also serves register accesses, in cycles where no valid sample
-// presents its address.
+// two stages. The product is rounded to the nearest multiple of 2^13 (ties
+// up) and saturated to 8 bits in the port register. The table also serves
+// register accesses, in cycles where no valid sample presents its address.
 module dpd_lane (
     input  wire        clk,
     input  wire        rst,
@@ -261,9 +261,7 @@
     // Stage 6: complex sum
     // The qq product is subtracted as its two vectors inverted plus two
     // ones, which take the free low bits of the compressor carries. The sums
-    // keep their full width, although the truncation uses only bits 20:13
-    // and synthesis removes the rest, so that rounding and saturation can
-    // later be added on the same registers.
+    // keep their full width, and stage 7 uses bits 24:12.
     wire [49:0] real_level_1 = compress(ii_carry_5, ~qq_carry_5, ii_sum_5, 1'b1);
     wire [49:0] real_level_2 = compress(real_level_1[24:0], real_level_1[49:25], ~qq_sum_5, 1'b1);
     wire [49:0] imaginary_level_1 = compress(iq_carry_5, qi_carry_5, iq_sum_5, 1'b0);
@@ -277,12 +275,22 @@
         sum_q_6 <= imaginary_level_2[24:0] + imaginary_level_2[49:25];
     end
 
-    // Stage 7: port register, zero whenever port_valid is low
+    // Stage 7: rounding, saturation, port register zero whenever port_valid
+    // is low
+    // Bits 24:13 plus bit 12 are floor((u + 2^12) / 2^13) in 12 bits: the sum
+    // stays within 2^23, so the add cannot overflow. The result fits in 8 bits
+    // exactly when its bits 11:7 agree.
+    wire [11:0] rounded_i = sum_i_6[24:13] + {11'd0, sum_i_6[12]};
+    wire [11:0] rounded_q = sum_q_6[24:13] + {11'd0, sum_q_6[12]};
+    wire overflow_i = (|rounded_i[11:7]) & ~(&rounded_i[11:7]);
+    wire overflow_q = (|rounded_q[11:7]) & ~(&rounded_q[11:7]);
+    wire [7:0] saturated_i = overflow_i ? {rounded_i[11], {7{~rounded_i[11]}}} : rounded_i[7:0];
+    wire [7:0] saturated_q = overflow_q ? {rounded_q[11], {7{~rounded_q[11]}}} : rounded_q[7:0];
     wire port_load = valid_6 & ~rst;
 
     always @(posedge clk) begin
-        port_i <= port_load ? sum_i_6[20:13] : 8'd0;
-        port_q <= port_load ? sum_q_6[20:13] : 8'd0;
+        port_i <= port_load ? saturated_i : 8'd0;
+        port_q <= port_load ? saturated_q : 8'd0;
     end
 
 endmodule
