diff -ruN a/rtl/vfpu.v b/rtl/vfpu.v
--- a/rtl/vfpu.v
+++ b/rtl/vfpu.v
@@ -2,7 +2,7 @@
 // register ring target, pass-through bus and the eight slice partitions.
 module vfpu #(
     // Revision code: 0 base or 1 final, base-layer release, metal step
-    parameter [0:0] REVISION_FINAL = 1'b0,
+    parameter [0:0] REVISION_FINAL = 1'b1,
     parameter [2:0] REVISION_RELEASE = 3'd1,
     parameter [3:0] REVISION_STEP = 4'd0
 ) (
diff -ruN a/rtl/vfpu_assist.v b/rtl/vfpu_assist.v
--- a/rtl/vfpu_assist.v
+++ b/rtl/vfpu_assist.v
@@ -3,7 +3,9 @@
 // Finishes a lane result that the lane does not round itself, usually a subnormal one.
 // The intermediate is the lane's unnormalized sum with an unbounded exponent, and we take
 // it through one short step per cycle: count its leading zeros, normalize it, shift it
-// right into the subnormal range with a sticky bit, then round and pack it.
+// right into the subnormal range with a sticky bit, then round and pack it. An estimate
+// brings its operand instead: once normalized it indexes our own seed tables, and the seed
+// goes through the same shift and pack, which also give FRECPE's overflow by rounding mode.
 module vfpu_assist (
     input  wire        clk,
     input  wire        rst_n,
@@ -28,6 +30,8 @@
     localparam [2:0] RM_RUP = 3'd3;
     localparam [2:0] RM_RMM = 3'd4;
 
+    `include "vfpu_estimate_tables.vh"
+
     // sequence
     reg [2:0] state;
     wire accept = start & (state == STATE_IDLE);
@@ -49,12 +53,16 @@
     wire clk_capture;
     vfpu_clock_gate u_gate_capture (.clk(clk), .enable(accept), .test_enable(scan_en), .gated_clk(clk_capture));
 
+    reg        captured_estimate;
+    reg        captured_root;
     reg [2:0]  captured_rm;
     reg        captured_sign;
     reg [9:0]  captured_exponent;
     reg [75:0] captured_magnitude;
     reg        captured_sticky;
     always @(posedge clk_capture) begin
+        captured_estimate <= inter[92];
+        captured_root <= inter[91];
         captured_rm <= inter[90:88];
         captured_sign <= inter[87];
         captured_exponent <= inter[86:77];
@@ -105,6 +113,17 @@
     wire        normalized_sign = count_nonzero ? captured_sign : (captured_rm == RM_RDN);
     wire [7:0]  lowest_one = {1'b0, count_zeros} + {1'b0, count_trailing};
 
+    // estimate from the normalized operand
+    // Its exponent may now be zero or below. An operand has nothing below bit 52, so the round
+    // and sticky bits stay clear and the seed goes through the shift and pack unrounded.
+    wire [6:0] reciprocal_index = normalized[74:68];
+    wire [6:0] root_index = {normalized_exponent[0], normalized[74:69]};
+    wire [6:0] seed = captured_root ? reciprocal_root_seed(root_index) : reciprocal_seed(reciprocal_index);
+    wire [9:0] reciprocal_exponent = 10'd253 - normalized_exponent;
+    wire [9:0] root_exponent_twice = 10'd380 - normalized_exponent;
+    wire [9:0] root_exponent = {root_exponent_twice[9], root_exponent_twice[9:1]};
+    wire [9:0] estimate_exponent = captured_root ? root_exponent : reciprocal_exponent;
+
     wire clk_normalize;
     vfpu_clock_gate u_gate_normalize (.clk(clk), .enable(state == STATE_NORMALIZE), .test_enable(scan_en), .gated_clk(clk_normalize));
 
@@ -115,8 +134,8 @@
     reg        full_sticky;
     always @(posedge clk_normalize) begin
         full_sign <= normalized_sign;
-        full_exponent <= normalized_exponent;
-        full_significand <= normalized[75:52];
+        full_exponent <= captured_estimate ? estimate_exponent : normalized_exponent;
+        full_significand <= captured_estimate ? {1'b1, seed, 16'd0} : normalized[75:52];
         full_round <= normalized[51];
         full_sticky <= captured_sticky | (lowest_one <= 8'd50);
     end
@@ -187,9 +206,13 @@
     wire overflow_to_inf = !((captured_rm == RM_RTZ) | ((captured_rm == RM_RDN) & !full_sign) | ((captured_rm == RM_RUP) & full_sign));
 
     // pack
-    wire [31:0] result_round = !overflow ? {full_sign, packed_exponent, rounded[22:0]} :
-                               overflow_to_inf ? {full_sign, 8'hFF, 23'd0} : {full_sign, 8'hFE, 23'h7F_FFFF};
-    wire [4:0] flags_round = {2'b00, overflow, shift_tiny & shift_inexact, shift_inexact | overflow};
+    // A negative subnormal operand of FRSQRTE comes here only because it is subnormal, and
+    // gives the default NaN with NV.
+    wire root_invalid = captured_estimate & captured_root & captured_sign;
+    wire [31:0] result_number = !overflow ? {full_sign, packed_exponent, rounded[22:0]} :
+                                overflow_to_inf ? {full_sign, 8'hFF, 23'd0} : {full_sign, 8'hFE, 23'h7F_FFFF};
+    wire [31:0] result_round = root_invalid ? 32'h7FC0_0000 : result_number;
+    wire [4:0] flags_round = root_invalid ? 5'b10000 : {2'b00, overflow, shift_tiny & shift_inexact, shift_inexact | overflow};
 
     wire clk_result;
     vfpu_clock_gate u_gate_result (.clk(clk), .enable(state == STATE_ROUND), .test_enable(scan_en), .gated_clk(clk_result));
diff -ruN a/rtl/vfpu_defs.vh b/rtl/vfpu_defs.vh
--- a/rtl/vfpu_defs.vh
+++ b/rtl/vfpu_defs.vh
@@ -1,4 +1,5 @@
 // Width of a lane's wide intermediate, as held in the ordering queue. From the top:
-// rounding mode [90:88], sign [87], exponent of sum bit 75 [86:77] (two's complement,
-// unbounded), unnormalized sum [76:1], sticky [0].
-`define VFPU_INTER_W 91
+// estimate [92], square root [91], rounding mode [90:88], sign [87], exponent of sum
+// bit 75 [86:77] (two's complement, unbounded), unnormalized sum [76:1], sticky [0].
+// An estimate carries its operand in the same form, as a sum with nothing below bit 52.
+`define VFPU_INTER_W 93
diff -ruN a/rtl/vfpu_estimate_tables.vh b/rtl/vfpu_estimate_tables.vh
--- a/rtl/vfpu_estimate_tables.vh
+++ b/rtl/vfpu_estimate_tables.vh
@@ -0,0 +1,275 @@
+// Generated by eco/estimate_tables.py; do not edit. Seed tables of FRECPE and FRSQRTE, included inside a module.
+
+// reciprocal seed, indexed by fraction bits [22:16]
+function [6:0] reciprocal_seed;
+    input [6:0] index;
+    begin
+        case (index)
+            7'd0: reciprocal_seed = 7'd127;
+            7'd1: reciprocal_seed = 7'd125;
+            7'd2: reciprocal_seed = 7'd123;
+            7'd3: reciprocal_seed = 7'd121;
+            7'd4: reciprocal_seed = 7'd119;
+            7'd5: reciprocal_seed = 7'd117;
+            7'd6: reciprocal_seed = 7'd116;
+            7'd7: reciprocal_seed = 7'd114;
+            7'd8: reciprocal_seed = 7'd112;
+            7'd9: reciprocal_seed = 7'd110;
+            7'd10: reciprocal_seed = 7'd109;
+            7'd11: reciprocal_seed = 7'd107;
+            7'd12: reciprocal_seed = 7'd105;
+            7'd13: reciprocal_seed = 7'd104;
+            7'd14: reciprocal_seed = 7'd102;
+            7'd15: reciprocal_seed = 7'd100;
+            7'd16: reciprocal_seed = 7'd99;
+            7'd17: reciprocal_seed = 7'd97;
+            7'd18: reciprocal_seed = 7'd96;
+            7'd19: reciprocal_seed = 7'd94;
+            7'd20: reciprocal_seed = 7'd93;
+            7'd21: reciprocal_seed = 7'd91;
+            7'd22: reciprocal_seed = 7'd90;
+            7'd23: reciprocal_seed = 7'd88;
+            7'd24: reciprocal_seed = 7'd87;
+            7'd25: reciprocal_seed = 7'd85;
+            7'd26: reciprocal_seed = 7'd84;
+            7'd27: reciprocal_seed = 7'd83;
+            7'd28: reciprocal_seed = 7'd81;
+            7'd29: reciprocal_seed = 7'd80;
+            7'd30: reciprocal_seed = 7'd79;
+            7'd31: reciprocal_seed = 7'd77;
+            7'd32: reciprocal_seed = 7'd76;
+            7'd33: reciprocal_seed = 7'd75;
+            7'd34: reciprocal_seed = 7'd74;
+            7'd35: reciprocal_seed = 7'd72;
+            7'd36: reciprocal_seed = 7'd71;
+            7'd37: reciprocal_seed = 7'd70;
+            7'd38: reciprocal_seed = 7'd69;
+            7'd39: reciprocal_seed = 7'd68;
+            7'd40: reciprocal_seed = 7'd66;
+            7'd41: reciprocal_seed = 7'd65;
+            7'd42: reciprocal_seed = 7'd64;
+            7'd43: reciprocal_seed = 7'd63;
+            7'd44: reciprocal_seed = 7'd62;
+            7'd45: reciprocal_seed = 7'd61;
+            7'd46: reciprocal_seed = 7'd60;
+            7'd47: reciprocal_seed = 7'd59;
+            7'd48: reciprocal_seed = 7'd58;
+            7'd49: reciprocal_seed = 7'd57;
+            7'd50: reciprocal_seed = 7'd56;
+            7'd51: reciprocal_seed = 7'd55;
+            7'd52: reciprocal_seed = 7'd54;
+            7'd53: reciprocal_seed = 7'd53;
+            7'd54: reciprocal_seed = 7'd52;
+            7'd55: reciprocal_seed = 7'd51;
+            7'd56: reciprocal_seed = 7'd50;
+            7'd57: reciprocal_seed = 7'd49;
+            7'd58: reciprocal_seed = 7'd48;
+            7'd59: reciprocal_seed = 7'd47;
+            7'd60: reciprocal_seed = 7'd46;
+            7'd61: reciprocal_seed = 7'd45;
+            7'd62: reciprocal_seed = 7'd44;
+            7'd63: reciprocal_seed = 7'd43;
+            7'd64: reciprocal_seed = 7'd42;
+            7'd65: reciprocal_seed = 7'd41;
+            7'd66: reciprocal_seed = 7'd40;
+            7'd67: reciprocal_seed = 7'd40;
+            7'd68: reciprocal_seed = 7'd39;
+            7'd69: reciprocal_seed = 7'd38;
+            7'd70: reciprocal_seed = 7'd37;
+            7'd71: reciprocal_seed = 7'd36;
+            7'd72: reciprocal_seed = 7'd35;
+            7'd73: reciprocal_seed = 7'd35;
+            7'd74: reciprocal_seed = 7'd34;
+            7'd75: reciprocal_seed = 7'd33;
+            7'd76: reciprocal_seed = 7'd32;
+            7'd77: reciprocal_seed = 7'd31;
+            7'd78: reciprocal_seed = 7'd31;
+            7'd79: reciprocal_seed = 7'd30;
+            7'd80: reciprocal_seed = 7'd29;
+            7'd81: reciprocal_seed = 7'd28;
+            7'd82: reciprocal_seed = 7'd28;
+            7'd83: reciprocal_seed = 7'd27;
+            7'd84: reciprocal_seed = 7'd26;
+            7'd85: reciprocal_seed = 7'd25;
+            7'd86: reciprocal_seed = 7'd25;
+            7'd87: reciprocal_seed = 7'd24;
+            7'd88: reciprocal_seed = 7'd23;
+            7'd89: reciprocal_seed = 7'd23;
+            7'd90: reciprocal_seed = 7'd22;
+            7'd91: reciprocal_seed = 7'd21;
+            7'd92: reciprocal_seed = 7'd21;
+            7'd93: reciprocal_seed = 7'd20;
+            7'd94: reciprocal_seed = 7'd19;
+            7'd95: reciprocal_seed = 7'd19;
+            7'd96: reciprocal_seed = 7'd18;
+            7'd97: reciprocal_seed = 7'd17;
+            7'd98: reciprocal_seed = 7'd17;
+            7'd99: reciprocal_seed = 7'd16;
+            7'd100: reciprocal_seed = 7'd15;
+            7'd101: reciprocal_seed = 7'd15;
+            7'd102: reciprocal_seed = 7'd14;
+            7'd103: reciprocal_seed = 7'd14;
+            7'd104: reciprocal_seed = 7'd13;
+            7'd105: reciprocal_seed = 7'd12;
+            7'd106: reciprocal_seed = 7'd12;
+            7'd107: reciprocal_seed = 7'd11;
+            7'd108: reciprocal_seed = 7'd11;
+            7'd109: reciprocal_seed = 7'd10;
+            7'd110: reciprocal_seed = 7'd9;
+            7'd111: reciprocal_seed = 7'd9;
+            7'd112: reciprocal_seed = 7'd8;
+            7'd113: reciprocal_seed = 7'd8;
+            7'd114: reciprocal_seed = 7'd7;
+            7'd115: reciprocal_seed = 7'd7;
+            7'd116: reciprocal_seed = 7'd6;
+            7'd117: reciprocal_seed = 7'd5;
+            7'd118: reciprocal_seed = 7'd5;
+            7'd119: reciprocal_seed = 7'd4;
+            7'd120: reciprocal_seed = 7'd4;
+            7'd121: reciprocal_seed = 7'd3;
+            7'd122: reciprocal_seed = 7'd3;
+            7'd123: reciprocal_seed = 7'd2;
+            7'd124: reciprocal_seed = 7'd2;
+            7'd125: reciprocal_seed = 7'd1;
+            7'd126: reciprocal_seed = 7'd1;
+            7'd127: reciprocal_seed = 7'd0;
+        endcase
+    end
+endfunction
+
+// reciprocal square-root seed, indexed by {exponent bit 0, fraction bits [22:17]}
+function [6:0] reciprocal_root_seed;
+    input [6:0] index;
+    begin
+        case (index)
+            7'd0: reciprocal_root_seed = 7'd52;
+            7'd1: reciprocal_root_seed = 7'd51;
+            7'd2: reciprocal_root_seed = 7'd50;
+            7'd3: reciprocal_root_seed = 7'd48;
+            7'd4: reciprocal_root_seed = 7'd47;
+            7'd5: reciprocal_root_seed = 7'd46;
+            7'd6: reciprocal_root_seed = 7'd44;
+            7'd7: reciprocal_root_seed = 7'd43;
+            7'd8: reciprocal_root_seed = 7'd42;
+            7'd9: reciprocal_root_seed = 7'd41;
+            7'd10: reciprocal_root_seed = 7'd40;
+            7'd11: reciprocal_root_seed = 7'd39;
+            7'd12: reciprocal_root_seed = 7'd38;
+            7'd13: reciprocal_root_seed = 7'd36;
+            7'd14: reciprocal_root_seed = 7'd35;
+            7'd15: reciprocal_root_seed = 7'd34;
+            7'd16: reciprocal_root_seed = 7'd33;
+            7'd17: reciprocal_root_seed = 7'd32;
+            7'd18: reciprocal_root_seed = 7'd31;
+            7'd19: reciprocal_root_seed = 7'd30;
+            7'd20: reciprocal_root_seed = 7'd30;
+            7'd21: reciprocal_root_seed = 7'd29;
+            7'd22: reciprocal_root_seed = 7'd28;
+            7'd23: reciprocal_root_seed = 7'd27;
+            7'd24: reciprocal_root_seed = 7'd26;
+            7'd25: reciprocal_root_seed = 7'd25;
+            7'd26: reciprocal_root_seed = 7'd24;
+            7'd27: reciprocal_root_seed = 7'd23;
+            7'd28: reciprocal_root_seed = 7'd23;
+            7'd29: reciprocal_root_seed = 7'd22;
+            7'd30: reciprocal_root_seed = 7'd21;
+            7'd31: reciprocal_root_seed = 7'd20;
+            7'd32: reciprocal_root_seed = 7'd19;
+            7'd33: reciprocal_root_seed = 7'd19;
+            7'd34: reciprocal_root_seed = 7'd18;
+            7'd35: reciprocal_root_seed = 7'd17;
+            7'd36: reciprocal_root_seed = 7'd16;
+            7'd37: reciprocal_root_seed = 7'd16;
+            7'd38: reciprocal_root_seed = 7'd15;
+            7'd39: reciprocal_root_seed = 7'd14;
+            7'd40: reciprocal_root_seed = 7'd14;
+            7'd41: reciprocal_root_seed = 7'd13;
+            7'd42: reciprocal_root_seed = 7'd12;
+            7'd43: reciprocal_root_seed = 7'd12;
+            7'd44: reciprocal_root_seed = 7'd11;
+            7'd45: reciprocal_root_seed = 7'd10;
+            7'd46: reciprocal_root_seed = 7'd10;
+            7'd47: reciprocal_root_seed = 7'd9;
+            7'd48: reciprocal_root_seed = 7'd9;
+            7'd49: reciprocal_root_seed = 7'd8;
+            7'd50: reciprocal_root_seed = 7'd7;
+            7'd51: reciprocal_root_seed = 7'd7;
+            7'd52: reciprocal_root_seed = 7'd6;
+            7'd53: reciprocal_root_seed = 7'd6;
+            7'd54: reciprocal_root_seed = 7'd5;
+            7'd55: reciprocal_root_seed = 7'd4;
+            7'd56: reciprocal_root_seed = 7'd4;
+            7'd57: reciprocal_root_seed = 7'd3;
+            7'd58: reciprocal_root_seed = 7'd3;
+            7'd59: reciprocal_root_seed = 7'd2;
+            7'd60: reciprocal_root_seed = 7'd2;
+            7'd61: reciprocal_root_seed = 7'd1;
+            7'd62: reciprocal_root_seed = 7'd1;
+            7'd63: reciprocal_root_seed = 7'd0;
+            7'd64: reciprocal_root_seed = 7'd127;
+            7'd65: reciprocal_root_seed = 7'd125;
+            7'd66: reciprocal_root_seed = 7'd123;
+            7'd67: reciprocal_root_seed = 7'd121;
+            7'd68: reciprocal_root_seed = 7'd119;
+            7'd69: reciprocal_root_seed = 7'd118;
+            7'd70: reciprocal_root_seed = 7'd116;
+            7'd71: reciprocal_root_seed = 7'd114;
+            7'd72: reciprocal_root_seed = 7'd113;
+            7'd73: reciprocal_root_seed = 7'd111;
+            7'd74: reciprocal_root_seed = 7'd109;
+            7'd75: reciprocal_root_seed = 7'd108;
+            7'd76: reciprocal_root_seed = 7'd106;
+            7'd77: reciprocal_root_seed = 7'd105;
+            7'd78: reciprocal_root_seed = 7'd103;
+            7'd79: reciprocal_root_seed = 7'd102;
+            7'd80: reciprocal_root_seed = 7'd100;
+            7'd81: reciprocal_root_seed = 7'd99;
+            7'd82: reciprocal_root_seed = 7'd97;
+            7'd83: reciprocal_root_seed = 7'd96;
+            7'd84: reciprocal_root_seed = 7'd95;
+            7'd85: reciprocal_root_seed = 7'd93;
+            7'd86: reciprocal_root_seed = 7'd92;
+            7'd87: reciprocal_root_seed = 7'd91;
+            7'd88: reciprocal_root_seed = 7'd90;
+            7'd89: reciprocal_root_seed = 7'd88;
+            7'd90: reciprocal_root_seed = 7'd87;
+            7'd91: reciprocal_root_seed = 7'd86;
+            7'd92: reciprocal_root_seed = 7'd85;
+            7'd93: reciprocal_root_seed = 7'd84;
+            7'd94: reciprocal_root_seed = 7'd83;
+            7'd95: reciprocal_root_seed = 7'd82;
+            7'd96: reciprocal_root_seed = 7'd80;
+            7'd97: reciprocal_root_seed = 7'd79;
+            7'd98: reciprocal_root_seed = 7'd78;
+            7'd99: reciprocal_root_seed = 7'd77;
+            7'd100: reciprocal_root_seed = 7'd76;
+            7'd101: reciprocal_root_seed = 7'd75;
+            7'd102: reciprocal_root_seed = 7'd74;
+            7'd103: reciprocal_root_seed = 7'd73;
+            7'd104: reciprocal_root_seed = 7'd72;
+            7'd105: reciprocal_root_seed = 7'd71;
+            7'd106: reciprocal_root_seed = 7'd70;
+            7'd107: reciprocal_root_seed = 7'd70;
+            7'd108: reciprocal_root_seed = 7'd69;
+            7'd109: reciprocal_root_seed = 7'd68;
+            7'd110: reciprocal_root_seed = 7'd67;
+            7'd111: reciprocal_root_seed = 7'd66;
+            7'd112: reciprocal_root_seed = 7'd65;
+            7'd113: reciprocal_root_seed = 7'd64;
+            7'd114: reciprocal_root_seed = 7'd63;
+            7'd115: reciprocal_root_seed = 7'd63;
+            7'd116: reciprocal_root_seed = 7'd62;
+            7'd117: reciprocal_root_seed = 7'd61;
+            7'd118: reciprocal_root_seed = 7'd60;
+            7'd119: reciprocal_root_seed = 7'd59;
+            7'd120: reciprocal_root_seed = 7'd59;
+            7'd121: reciprocal_root_seed = 7'd58;
+            7'd122: reciprocal_root_seed = 7'd57;
+            7'd123: reciprocal_root_seed = 7'd56;
+            7'd124: reciprocal_root_seed = 7'd56;
+            7'd125: reciprocal_root_seed = 7'd55;
+            7'd126: reciprocal_root_seed = 7'd54;
+            7'd127: reciprocal_root_seed = 7'd53;
+        endcase
+    end
+endfunction
diff -ruN a/rtl/vfpu_fma_lane.v b/rtl/vfpu_fma_lane.v
--- a/rtl/vfpu_fma_lane.v
+++ b/rtl/vfpu_fma_lane.v
@@ -5,6 +5,8 @@
 // E3 adds them exactly in a 77-bit window and counts its leading and trailing zeros, and
 // E4 normalizes, rounds and packs. An op with a subnormal operand or a result that may be
 // tiny goes to the assist as the unnormalized sum of E3, so E4 never has to denormalize.
+// FRECPE and FRSQRTE send their operand down as the addend of an empty product, and E4
+// looks the estimate up in its seed tables.
 module vfpu_fma_lane (
     input  wire        clk,
     input  wire        scan_en,
@@ -31,6 +33,7 @@
     localparam [2:0] KIND_ONES = 3'd3;
     localparam [2:0] KIND_ZERO = 3'd4;
     localparam [2:0] KIND_INT = 3'd5;
+    localparam [2:0] KIND_ESTIMATE = 3'd6;
 
     localparam [2:0] RM_RNE = 3'd0;
     localparam [2:0] RM_RTZ = 3'd1;
@@ -38,6 +41,8 @@
     localparam [2:0] RM_RUP = 3'd3;
     localparam [2:0] RM_RMM = 3'd4;
 
+    `include "vfpu_estimate_tables.vh"
+
     // stage E1
 
     // opcode decode
@@ -51,7 +56,9 @@
     wire op_compare = op_equal | op_less | op_less_equal;
     wire op_to_int = e1_opcode == 4'd10;
     wire op_to_float = e1_opcode == 4'd11;
-    wire op_reserved = e1_opcode >= 4'd14;
+    wire op_reciprocal = e1_opcode == 4'd14;
+    wire op_root = e1_opcode == 4'd15;
+    wire op_estimate = op_reciprocal | op_root;
     wire active = e1_valid & e1_enable;
     wire negate_product = (e1_opcode == 4'd2) | (e1_opcode == 4'd3);
     wire negate_addend = (e1_opcode == 4'd1) | (e1_opcode == 4'd3) | (e1_opcode == 4'd5);
@@ -122,9 +129,10 @@
     );
 
     // operand routing
-    // An add is a * 1 + b, and a conversion to integer aligns a as the addend. The opcode
-    // steers the unpacked fields rather than the operands, because it arrives well before
-    // the read data and the unpacking can then overlap the decode.
+    // An add is a * 1 + b, and a conversion to integer aligns a as the addend, as does an
+    // estimate. The opcode steers the unpacked fields rather than the operands, because it
+    // arrives well before the read data and the unpacking can then overlap the decode.
+    wire addend_from_a = op_to_int | op_estimate;
     wire b_sign = !op_add & raw_b_sign;
     wire b_zero = !op_add & raw_b_zero;
     wire b_subnormal = !op_add & raw_b_subnormal;
@@ -132,14 +140,14 @@
     wire b_nan = !op_add & raw_b_nan;
     wire b_signaling = !op_add & raw_b_signaling;
 
-    wire        c_sign = op_fused ? raw_c_sign : op_add ? raw_b_sign : (op_to_int & a_sign);
-    wire [7:0]  c_exponent = op_fused ? raw_c_exponent : op_add ? raw_b_exponent : op_to_int ? a_exponent : 8'd1;
-    wire [23:0] c_significand = op_fused ? raw_c_significand : op_add ? raw_b_significand : op_to_int ? a_significand : 24'd0;
-    wire        c_zero = op_fused ? raw_c_zero : op_add ? raw_b_zero : (!op_to_int | a_zero);
-    wire        c_subnormal = op_fused ? raw_c_subnormal : op_add ? raw_b_subnormal : (op_to_int & a_subnormal);
-    wire        c_inf = op_fused ? raw_c_inf : op_add ? raw_b_inf : (op_to_int & a_inf);
-    wire        c_nan = op_fused ? raw_c_nan : op_add ? raw_b_nan : (op_to_int & a_nan);
-    wire        c_signaling = op_fused ? raw_c_signaling : op_add ? raw_b_signaling : (op_to_int & a_signaling);
+    wire        c_sign = op_fused ? raw_c_sign : op_add ? raw_b_sign : (addend_from_a & a_sign);
+    wire [7:0]  c_exponent = op_fused ? raw_c_exponent : op_add ? raw_b_exponent : addend_from_a ? a_exponent : 8'd1;
+    wire [23:0] c_significand = op_fused ? raw_c_significand : op_add ? raw_b_significand : addend_from_a ? a_significand : 24'd0;
+    wire        c_zero = op_fused ? raw_c_zero : op_add ? raw_b_zero : (!addend_from_a | a_zero);
+    wire        c_subnormal = op_fused ? raw_c_subnormal : op_add ? raw_b_subnormal : (addend_from_a & a_subnormal);
+    wire        c_inf = op_fused ? raw_c_inf : op_add ? raw_b_inf : (addend_from_a & a_inf);
+    wire        c_nan = op_fused ? raw_c_nan : op_add ? raw_b_nan : (addend_from_a & a_nan);
+    wire        c_signaling = op_fused ? raw_c_signaling : op_add ? raw_b_signaling : (addend_from_a & a_signaling);
 
     // compares
     wire [30:0] compare_a = a_zero ? 31'd0 : e1_a[30:0];
@@ -180,7 +188,7 @@
     wire shift_saturated = op_add ? add_saturated : fused_saturated;
     wire [6:0] shift_field = op_add ? add_shift[6:0] : fused_shift[6:0];
 
-    wire addend_dominant = product_zero | (!c_zero & shift_negative);
+    wire addend_dominant = op_estimate | product_zero | (!c_zero & shift_negative);
     wire [6:0] arith_shift = addend_dominant ? 7'd0 : (c_zero | shift_saturated) ? 7'd127 : shift_field;
     wire convert_large = convert_shift[9];
     wire [6:0] int_shift = convert_large ? 7'd0 : (convert_shift[8:7] != 2'b00) ? 7'd127 : convert_shift[6:0];
@@ -197,10 +205,22 @@
     wire near_cancel = subtract_arith & ((addend_far & addend_low) | (product_far & exponent_low) | (!addend_far & !product_far & exponent_cancel));
     wire tiny_possible = !product_zero & (c_zero ? exponent_low : near_cancel);
     wire operand_subnormal = product_zero ? c_subnormal : (a_subnormal | b_subnormal | c_subnormal);
-    wire assist_e1 = active & op_arith & !e1_ftz & !arith_nan & !arith_inf & (operand_subnormal | tiny_possible);
+    wire assist_arith = active & op_arith & !e1_ftz & !arith_nan & !arith_inf & (operand_subnormal | tiny_possible);
+
+    // estimates
+    // A negative FRSQRTE operand gives the default NaN, as a NaN operand does. Without
+    // flush-to-zero, a subnormal operand of either sign and an FRECPE operand whose reciprocal
+    // is subnormal (biased exponent 253 or 254) go to the assist. A negative subnormal then
+    // gets its NaN there, and travels down here as an estimate so that its operand reaches W.
+    wire estimate_negative = op_root & a_sign & !a_zero & !a_nan;
+    wire estimate_nan = a_nan | (estimate_negative & !a_subnormal);
+    wire estimate_invalid = a_signaling | estimate_negative;
+    wire reciprocal_subnormal = op_reciprocal & (a_exponent >= 8'd253) & (a_exponent != 8'd255);
+    wire assist_estimate = active & op_estimate & !e1_ftz & (a_subnormal | reciprocal_subnormal);
+    wire assist_e1 = assist_arith | assist_estimate;
 
     // signs and sticky of the datapath
-    wire sign_product = (op_to_int | op_to_float) ? (e1_a[31] & !(op_to_int & c_nan)) : sign_product_arith;
+    wire sign_product = (op_to_int | op_to_float | op_estimate) ? (e1_a[31] & !(op_to_int & c_nan)) : sign_product_arith;
     wire subtract = op_to_float ? e1_a[31] : (op_arith & subtract_arith);
     wire zero_sign = subtract ? (rounding == RM_RDN) : sign_product;
     wire sticky_product = op_arith & addend_dominant & !product_zero;
@@ -209,10 +229,12 @@
     // result kind
     reg [2:0] kind_e1;
     always @(*) begin
-        if (!active | !(op_arith | op_compare | op_to_int | op_to_float | op_reserved))
+        if (!active | !(op_arith | op_compare | op_to_int | op_to_float | op_estimate))
             kind_e1 = KIND_ZERO;
-        else if (op_reserved | (op_arith & arith_nan))
+        else if ((op_arith & arith_nan) | (op_estimate & estimate_nan))
             kind_e1 = KIND_NAN;
+        else if (op_estimate)
+            kind_e1 = KIND_ESTIMATE;
         else if (op_arith & arith_inf)
             kind_e1 = KIND_INF;
         else if (op_compare)
@@ -222,8 +244,8 @@
         else
             kind_e1 = KIND_ARITH;
     end
-    wire invalid_e1 = active & (op_reserved | (op_arith & arith_invalid) | (op_compare & compare_invalid));
-    wire datapath_e1 = (kind_e1 == KIND_ARITH) | (kind_e1 == KIND_INT);
+    wire invalid_e1 = active & ((op_estimate & estimate_invalid) | (op_arith & arith_invalid) | (op_compare & compare_invalid));
+    wire datapath_e1 = (kind_e1 == KIND_ARITH) | (kind_e1 == KIND_INT) | (kind_e1 == KIND_ESTIMATE);
 
     // Booth radix-4 digits of the multiplier
     wire [26:0] booth_bits = {2'b00, raw_b_significand, 1'b0};
@@ -283,6 +305,7 @@
     reg        e2_assist;
     reg [2:0]  e2_rm;
     reg        e2_ftz;
+    reg        e2_root;
     always @(posedge clk_e2_control) begin
         e2_kind <= kind_e1;
         e2_invalid <= invalid_e1;
@@ -290,6 +313,7 @@
         e2_assist <= assist_e1;
         e2_rm <= rounding;
         e2_ftz <= e1_ftz;
+        e2_root <= op_root;
     end
 
     reg [12:0] e2_booth_one;
@@ -377,7 +401,7 @@
     );
 
     // E2 -> E3 registers
-    wire datapath_e2 = (e2_kind == KIND_ARITH) | (e2_kind == KIND_INT);
+    wire datapath_e2 = (e2_kind == KIND_ARITH) | (e2_kind == KIND_INT) | (e2_kind == KIND_ESTIMATE);
     wire clk_e3_control;
     wire clk_e3_data;
     vfpu_clock_gate u_gate_e3_control (.clk(clk), .enable(!hold), .test_enable(scan_en), .gated_clk(clk_e3_control));
@@ -389,6 +413,7 @@
     reg        e3_assist_flag;
     reg [2:0]  e3_rm;
     reg        e3_ftz;
+    reg        e3_root;
     always @(posedge clk_e3_control) begin
         e3_kind <= e2_kind;
         e3_invalid <= e2_invalid;
@@ -396,6 +421,7 @@
         e3_assist_flag <= e2_assist;
         e3_rm <= e2_rm;
         e3_ftz <= e2_ftz;
+        e3_root <= e2_root;
     end
 
     reg [76:0] e3_sum;
@@ -495,7 +521,7 @@
     wire [31:0] int_result = !int_overflow ? int_rounded : int_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
 
     // E3 -> E4 registers
-    wire datapath_e3 = (e3_kind == KIND_ARITH) | (e3_kind == KIND_INT);
+    wire datapath_e3 = (e3_kind == KIND_ARITH) | (e3_kind == KIND_INT) | (e3_kind == KIND_ESTIMATE);
     wire clk_e4_control;
     wire clk_e4_data;
     vfpu_clock_gate u_gate_e4_control (.clk(clk), .enable(!hold), .test_enable(scan_en), .gated_clk(clk_e4_control));
@@ -507,6 +533,7 @@
     reg        e4_assist;
     reg [2:0]  e4_rm;
     reg        e4_ftz;
+    reg        e4_root;
     always @(posedge clk_e4_control) begin
         e4_kind <= e3_kind;
         e4_inf_sign <= e3_inf_sign;
@@ -514,6 +541,7 @@
         e4_assist <= e3_assist_flag;
         e4_rm <= e3_rm;
         e4_ftz <= e3_ftz;
+        e4_root <= e3_root;
     end
 
     reg [75:0] e4_magnitude;
@@ -568,6 +596,21 @@
     wire tiny = exponent <= 10'sd0;
     wire overflow_to_inf = (e4_rm == RM_RNE) | (e4_rm == RM_RMM) | ((e4_rm == RM_RDN) & e4_sign) | ((e4_rm == RM_RUP) & !e4_sign);
 
+    // estimate
+    // The operand arrives as it was unpacked, its hidden bit at 75 and its biased exponent as the
+    // window's. Only a zero gets here with the hidden bit clear, because the assist finishes a
+    // subnormal operand and overwrites this lane's result.
+    wire [7:0] operand_exponent = e4_window_exponent[7:0];
+    wire [6:0] reciprocal_index = e4_magnitude[74:68];
+    wire [6:0] root_index = {operand_exponent[0], e4_magnitude[74:69]};
+    wire [6:0] seed = e4_root ? reciprocal_root_seed(root_index) : reciprocal_seed(reciprocal_index);
+    wire [7:0] reciprocal_exponent = 8'd253 - operand_exponent;
+    wire [8:0] root_exponent_twice = 9'd380 - {1'b0, operand_exponent};
+    wire [7:0] estimate_exponent = e4_root ? root_exponent_twice[8:1] : reciprocal_exponent;
+    wire estimate_of_zero = !e4_magnitude[75];
+    wire estimate_of_inf = operand_exponent == 8'd255;
+    wire estimate_flush = e4_ftz & !e4_root & (operand_exponent >= 8'd253);
+
     // pack
     reg [31:0] result_e4;
     reg [4:0]  flags_e4;
@@ -589,6 +632,21 @@
                 result_e4 = e4_magnitude[31:0];
                 flags_e4 = {e4_invalid, 3'b000, e4_int_inexact};
             end
+            KIND_ESTIMATE: begin
+                if (estimate_of_zero) begin
+                    result_e4 = {e4_sign, 8'hFF, 23'd0};
+                    flags_e4 = 5'b01000;
+                end else if (estimate_of_inf) begin
+                    result_e4 = {e4_sign, 31'd0};
+                    flags_e4 = 5'b00000;
+                end else if (estimate_flush) begin
+                    result_e4 = {e4_sign, 31'd0};
+                    flags_e4 = 5'b00011;
+                end else begin
+                    result_e4 = {e4_sign, estimate_exponent, seed, 16'd0};
+                    flags_e4 = 5'b00000;
+                end
+            end
             KIND_ARITH: begin
                 if (!e4_nonzero) begin
                     result_e4 = {e4_zero_sign, 31'd0};
@@ -611,8 +669,8 @@
         endcase
     end
 
-    // intermediate fields from the top (rm, sign, exponent of bit 75, sum, sticky)
-    wire [`VFPU_INTER_W-1:0] inter_e4 = {e4_rm, e4_sign, e4_window_exponent, e4_magnitude, e4_sticky};
+    // intermediate fields from the top (estimate, square root, rm, sign, exponent of bit 75, sum, sticky)
+    wire [`VFPU_INTER_W-1:0] inter_e4 = {e4_kind == KIND_ESTIMATE, e4_root, e4_rm, e4_sign, e4_window_exponent, e4_magnitude, e4_sticky};
 
     // E4 -> W registers
     wire clk_w;
