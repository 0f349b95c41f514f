diff --git a/rtl/rau_lane.v b/rtl/rau_lane.v
index 0025f7b..6b541e5 100644
--- a/rtl/rau_lane.v
+++ b/rtl/rau_lane.v
@@ -309,7 +309,8 @@ module rau_lane #(
     execute_signed <= lookup_signed;
     execute_known <= lookup_op[141] ? lookup_op[63:0] : ({64{table_hit}} & table_word);
     execute_a <= lookup_op[63:0];
-    execute_replacement <= lookup_compare_swap ? lookup_op[127:64] : lookup_op[63:0];
+    execute_replacement <= lookup_compare_swap ? lookup_op[127:64]
+                         : (lookup_op[63:0] | {64{lookup_fetch_add & lookup_signed}});
     execute_status <= lookup_op[141] ? lookup_op[140:137] : (lookup_execute ? 4'd0 : 4'd6);
     execute_tag <= lookup_op[169:142];
   end
diff --git a/rtl/rau_lane_alu.v b/rtl/rau_lane_alu.v
index ba4a5a0..159e2d6 100644
--- a/rtl/rau_lane_alu.v
+++ b/rtl/rau_lane_alu.v
@@ -22,6 +22,7 @@ module rau_lane_alu (
   wire [63:0] sum;
   wire [63:0] compare_old;
   wire [63:0] compare_a;
+  wire        sum_carry;
   wire        not_below;
   wire        equal;
   wire        below;
@@ -36,7 +37,7 @@ module rau_lane_alu (
     .b         (operand_a),
     .carry_in  (1'b0),
     .sum       (sum),
-    .carry_out ()
+    .carry_out (sum_carry)
   );
 
   rau_lane_adder #(
@@ -55,11 +56,12 @@ module rau_lane_alu (
   // Select the new word
   // Compare-and-swap, minimum and maximum keep the old word here and flag the operand that
   // replaces it. The flag comes last, from the compare, so the choice is made after the result
-  // register.
+  // register. A saturating add takes its operand (all ones) when the sum carries out.
   wire keep_old;
 
   assign keep_old = compare_swap | minimum | maximum;
-  assign take_operand = (compare_swap & equal) | (minimum & !below) | (maximum & below);
+  assign take_operand = (compare_swap & equal) | (minimum & !below) | (maximum & below)
+                      | (fetch_add & signed_compare & sum_carry);
 
   assign new_value = ({64{fetch_add}} & sum)
                    | ({64{swap}} & operand_a)
diff --git a/rtl/rau_lane_decode.v b/rtl/rau_lane_decode.v
index 86f0e06..2043719 100644
--- a/rtl/rau_lane_decode.v
+++ b/rtl/rau_lane_decode.v
@@ -17,7 +17,7 @@ module rau_lane_decode (
 );
 
   // Decode assigned opcodes
-  assign fetch_add      = !pass & (code == 4'd0);
+  assign fetch_add      = !pass & ((code == 4'd0) | (code == 4'd11));
   assign swap           = !pass & (code == 4'd1);
   assign compare_swap   = !pass & (code == 4'd2);
   assign bit_and        = !pass & (code == 4'd3);
@@ -25,10 +25,11 @@ module rau_lane_decode (
   assign bit_xor        = !pass & (code == 4'd5);
   assign minimum        = !pass & ((code == 4'd6) | (code == 4'd8));
   assign maximum        = !pass & ((code == 4'd7) | (code == 4'd9));
-  assign signed_compare = (code == 4'd6) | (code == 4'd7);
+  assign signed_compare = (code == 4'd6) | (code == 4'd7) | (!pass & (code == 4'd11));
   assign float_add      = !pass & (code == 4'd10);
 
-  // Opcodes 11 to 15 are left out, so they are answered unexecuted
+  // Opcodes 12 to 15 are left out, so they are answered unexecuted. The saturating add
+  // (code 11) is a fetch-add with the signed flag set, which a plain fetch-add never has.
   assign execute = fetch_add | swap | compare_swap | bit_and | bit_or | bit_xor | minimum | maximum | float_add;
 
 endmodule
