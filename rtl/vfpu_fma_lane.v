`include "vfpu_defs.vh"

// One binary32 lane in four stages: E1 classifies the operands and Booth-encodes the
// multiplier, E2 reduces the partial products and the aligned addend to carry-save form,
// E3 adds them exactly in a 77-bit window and counts its leading and trailing zeros, and
// E4 normalizes, rounds and packs. An op with a subnormal operand or a result that may be
// tiny goes to the assist as the unnormalized sum of E3, so E4 never has to denormalize.
module vfpu_fma_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        hold,
    input  wire        e1_valid,
    input  wire [3:0]  e1_opcode,
    input  wire [2:0]  e1_rm,
    input  wire        e1_ftz,
    input  wire        e1_enable,
    input  wire [31:0] e1_a,
    input  wire [31:0] e1_b,
    input  wire [31:0] e1_c,
    output wire        e3_assist,
    output wire        w_assist,
    output wire [31:0] w_result,
    output wire [4:0]  w_flags,
    output wire [`VFPU_INTER_W-1:0] w_inter
);

    // result kinds carried down the pipeline
    localparam [2:0] KIND_ARITH = 3'd0;
    localparam [2:0] KIND_NAN = 3'd1;
    localparam [2:0] KIND_INF = 3'd2;
    localparam [2:0] KIND_ONES = 3'd3;
    localparam [2:0] KIND_ZERO = 3'd4;
    localparam [2:0] KIND_INT = 3'd5;

    localparam [2:0] RM_RNE = 3'd0;
    localparam [2:0] RM_RTZ = 3'd1;
    localparam [2:0] RM_RDN = 3'd2;
    localparam [2:0] RM_RUP = 3'd3;
    localparam [2:0] RM_RMM = 3'd4;

    // stage E1

    // opcode decode
    wire op_fused = e1_opcode <= 4'd3;
    wire op_add = (e1_opcode == 4'd4) | (e1_opcode == 4'd5);
    wire op_mul = e1_opcode == 4'd6;
    wire op_arith = op_fused | op_add | op_mul;
    wire op_equal = e1_opcode == 4'd7;
    wire op_less = e1_opcode == 4'd8;
    wire op_less_equal = e1_opcode == 4'd9;
    wire op_compare = op_equal | op_less | op_less_equal;
    wire op_to_int = e1_opcode == 4'd10;
    wire op_to_float = e1_opcode == 4'd11;
    wire op_reserved = e1_opcode >= 4'd14;
    wire active = e1_valid & e1_enable;
    wire negate_product = (e1_opcode == 4'd2) | (e1_opcode == 4'd3);
    wire negate_addend = (e1_opcode == 4'd1) | (e1_opcode == 4'd3) | (e1_opcode == 4'd5);
    wire [2:0] rounding = (e1_rm > RM_RMM) ? RM_RNE : e1_rm;

    // operand fields
    wire        a_sign;
    wire [7:0]  a_exponent;
    wire [23:0] a_significand;
    wire        a_zero;
    wire        a_subnormal;
    wire        a_inf;
    wire        a_nan;
    wire        a_signaling;
    vfpu_fma_unpack u_unpack_a (
        .value       (e1_a),
        .ftz         (e1_ftz),
        .sign        (a_sign),
        .exponent    (a_exponent),
        .significand (a_significand),
        .zero        (a_zero),
        .subnormal   (a_subnormal),
        .infinite    (a_inf),
        .nan         (a_nan),
        .signaling   (a_signaling)
    );

    wire        raw_b_sign;
    wire [7:0]  raw_b_exponent;
    wire [23:0] raw_b_significand;
    wire        raw_b_zero;
    wire        raw_b_subnormal;
    wire        raw_b_inf;
    wire        raw_b_nan;
    wire        raw_b_signaling;
    vfpu_fma_unpack u_unpack_b (
        .value       (e1_b),
        .ftz         (e1_ftz),
        .sign        (raw_b_sign),
        .exponent    (raw_b_exponent),
        .significand (raw_b_significand),
        .zero        (raw_b_zero),
        .subnormal   (raw_b_subnormal),
        .infinite    (raw_b_inf),
        .nan         (raw_b_nan),
        .signaling   (raw_b_signaling)
    );

    wire        raw_c_sign;
    wire [7:0]  raw_c_exponent;
    wire [23:0] raw_c_significand;
    wire        raw_c_zero;
    wire        raw_c_subnormal;
    wire        raw_c_inf;
    wire        raw_c_nan;
    wire        raw_c_signaling;
    vfpu_fma_unpack u_unpack_c (
        .value       (e1_c),
        .ftz         (e1_ftz),
        .sign        (raw_c_sign),
        .exponent    (raw_c_exponent),
        .significand (raw_c_significand),
        .zero        (raw_c_zero),
        .subnormal   (raw_c_subnormal),
        .infinite    (raw_c_inf),
        .nan         (raw_c_nan),
        .signaling   (raw_c_signaling)
    );

    // operand routing
    // An add is a * 1 + b, and a conversion to integer aligns a as the addend. The opcode
    // steers the unpacked fields rather than the operands, because it arrives well before
    // the read data and the unpacking can then overlap the decode.
    wire b_sign = !op_add & raw_b_sign;
    wire b_zero = !op_add & raw_b_zero;
    wire b_subnormal = !op_add & raw_b_subnormal;
    wire b_inf = !op_add & raw_b_inf;
    wire b_nan = !op_add & raw_b_nan;
    wire b_signaling = !op_add & raw_b_signaling;

    wire        c_sign = op_fused ? raw_c_sign : op_add ? raw_b_sign : (op_to_int & a_sign);
    wire [7:0]  c_exponent = op_fused ? raw_c_exponent : op_add ? raw_b_exponent : op_to_int ? a_exponent : 8'd1;
    wire [23:0] c_significand = op_fused ? raw_c_significand : op_add ? raw_b_significand : op_to_int ? a_significand : 24'd0;
    wire        c_zero = op_fused ? raw_c_zero : op_add ? raw_b_zero : (!op_to_int | a_zero);
    wire        c_subnormal = op_fused ? raw_c_subnormal : op_add ? raw_b_subnormal : (op_to_int & a_subnormal);
    wire        c_inf = op_fused ? raw_c_inf : op_add ? raw_b_inf : (op_to_int & a_inf);
    wire        c_nan = op_fused ? raw_c_nan : op_add ? raw_b_nan : (op_to_int & a_nan);
    wire        c_signaling = op_fused ? raw_c_signaling : op_add ? raw_b_signaling : (op_to_int & a_signaling);

    // compares
    wire [30:0] compare_a = a_zero ? 31'd0 : e1_a[30:0];
    wire [30:0] compare_b = raw_b_zero ? 31'd0 : e1_b[30:0];
    wire unordered = a_nan | raw_b_nan;
    wire both_zero = a_zero & raw_b_zero;
    wire magnitude_equal = compare_a == compare_b;
    wire magnitude_less = compare_a < compare_b;
    wire compare_eq = !unordered & magnitude_equal & ((a_sign == raw_b_sign) | both_zero);
    wire compare_lt = !unordered & !both_zero & ((a_sign & !raw_b_sign) | (!a_sign & !raw_b_sign & magnitude_less) | (a_sign & raw_b_sign & !magnitude_less & !magnitude_equal));
    wire compare_true = op_equal ? compare_eq : op_less ? compare_lt : (compare_lt | compare_eq);
    wire compare_invalid = op_equal ? (a_signaling | raw_b_signaling) : unordered;

    // special operands of the arithmetic ops
    wire sign_product_arith = a_sign ^ b_sign ^ negate_product;
    wire sign_addend = op_mul ? sign_product_arith : (c_sign ^ negate_addend);
    wire subtract_arith = sign_product_arith ^ sign_addend;
    wire product_zero = a_zero | b_zero;
    wire product_inf = a_inf | b_inf;
    wire invalid_multiply = (a_inf & b_zero) | (a_zero & b_inf);
    wire invalid_add = product_inf & !a_nan & !b_nan & c_inf & subtract_arith;
    wire arith_nan = a_nan | b_nan | c_nan | invalid_multiply | invalid_add;
    wire arith_invalid = a_signaling | b_signaling | c_signaling | invalid_multiply | invalid_add;
    wire arith_inf = !arith_nan & (product_inf | c_inf);
    wire inf_sign = product_inf ? sign_product_arith : sign_addend;

    // exponent differences
    // The addend's top bit goes to window bit 75 - shift. Each routing has its own
    // adders on the operand exponents, and the opcode selects among their results.
    wire [8:0] exponent_sum = {1'b0, a_exponent} + {1'b0, raw_b_exponent};
    wire signed [9:0] fused_shift = {1'b0, exponent_sum} - {2'b00, raw_c_exponent} - 10'sd100;
    wire signed [9:0] add_shift = {2'b00, a_exponent} - {2'b00, raw_b_exponent} + 10'sd27;
    wire signed [9:0] convert_shift = 10'sd158 - {2'b00, a_exponent};

    wire fused_saturated = !fused_shift[9] & (fused_shift[8:7] != 2'b00);
    wire add_saturated = !add_shift[9] & (add_shift[8:7] != 2'b00);
    wire shift_negative = op_add ? add_shift[9] : fused_shift[9];
    wire shift_saturated = op_add ? add_saturated : fused_saturated;
    wire [6:0] shift_field = op_add ? add_shift[6:0] : fused_shift[6:0];

    wire addend_dominant = product_zero | (!c_zero & shift_negative);
    wire [6:0] arith_shift = addend_dominant ? 7'd0 : (c_zero | shift_saturated) ? 7'd127 : shift_field;
    wire convert_large = convert_shift[9];
    wire [6:0] int_shift = convert_large ? 7'd0 : (convert_shift[8:7] != 2'b00) ? 7'd127 : convert_shift[6:0];
    wire [6:0] align_shift = op_to_int ? int_shift : arith_shift;
    wire [9:0] product_window = op_add ? ({2'b00, a_exponent} + 10'd27) : ({1'b0, exponent_sum} - 10'd100);

    // Tininess is judged from exponents alone, so that e3_assist comes straight from a
    // register. Only a subtraction with exponents within two can lose more than one bit.
    wire exponent_low = op_add ? (a_exponent == 8'd1) : (exponent_sum <= 9'd128);
    wire exponent_cancel = op_add ? (a_exponent <= 8'd47) : (exponent_sum <= 9'd174);
    wire addend_low = c_exponent == 8'd1;
    wire addend_far = op_add ? (add_shift <= 10'sd24) : (fused_shift <= 10'sd24);
    wire product_far = op_add ? (add_shift >= 10'sd29) : (fused_shift >= 10'sd29);
    wire near_cancel = subtract_arith & ((addend_far & addend_low) | (product_far & exponent_low) | (!addend_far & !product_far & exponent_cancel));
    wire tiny_possible = !product_zero & (c_zero ? exponent_low : near_cancel);
    wire operand_subnormal = product_zero ? c_subnormal : (a_subnormal | b_subnormal | c_subnormal);
    wire assist_e1 = active & op_arith & !e1_ftz & !arith_nan & !arith_inf & (operand_subnormal | tiny_possible);

    // signs and sticky of the datapath
    wire sign_product = (op_to_int | op_to_float) ? (e1_a[31] & !(op_to_int & c_nan)) : sign_product_arith;
    wire subtract = op_to_float ? e1_a[31] : (op_arith & subtract_arith);
    wire zero_sign = subtract ? (rounding == RM_RDN) : sign_product;
    wire sticky_product = op_arith & addend_dominant & !product_zero;
    wire convert_saturate = c_nan | c_inf | convert_large;

    // result kind
    reg [2:0] kind_e1;
    always @(*) begin
        if (!active | !(op_arith | op_compare | op_to_int | op_to_float | op_reserved))
            kind_e1 = KIND_ZERO;
        else if (op_reserved | (op_arith & arith_nan))
            kind_e1 = KIND_NAN;
        else if (op_arith & arith_inf)
            kind_e1 = KIND_INF;
        else if (op_compare)
            kind_e1 = compare_true ? KIND_ONES : KIND_ZERO;
        else if (op_to_int)
            kind_e1 = KIND_INT;
        else
            kind_e1 = KIND_ARITH;
    end
    wire invalid_e1 = active & (op_reserved | (op_arith & arith_invalid) | (op_compare & compare_invalid));
    wire datapath_e1 = (kind_e1 == KIND_ARITH) | (kind_e1 == KIND_INT);

    // Booth radix-4 digits of the multiplier
    wire [26:0] booth_bits = {2'b00, raw_b_significand, 1'b0};
    wire [12:0] booth_one_e1;
    wire [12:0] booth_two_e1;
    wire [12:0] booth_negative_e1;
    genvar digit;
    generate
        for (digit = 0; digit < 13; digit = digit + 1) begin : g_booth
            wire [2:0] triple = booth_bits[2*digit+2:2*digit];
            assign booth_one_e1[digit] = triple[1] ^ triple[0];
            assign booth_two_e1[digit] = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
            assign booth_negative_e1[digit] = triple[2] & !(triple[1] & triple[0]);
        end
    endgenerate

    // An addend-dominant op drops the product to its sticky bit, and an add replaces the
    // digits by those of one. Both are applied in E2, because the exponent difference is
    // among the last signals of E1 and the add decode would otherwise load every digit.
    wire booth_kill_e1 = addend_dominant | !op_arith | op_add;
    wire booth_unit_e1 = op_add & !addend_dominant;

    // trailing zeros of the addend, for its sticky bit, counted for each source before the routing
    wire [23:0] a_reversed;
    wire [23:0] b_reversed;
    wire [23:0] c_reversed;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : g_reverse
            assign a_reversed[bit_index] = a_significand[23-bit_index];
            assign b_reversed[bit_index] = raw_b_significand[23-bit_index];
            assign c_reversed[bit_index] = raw_c_significand[23-bit_index];
        end
    endgenerate

    wire [4:0] a_trailing;
    wire [4:0] b_trailing;
    wire [4:0] c_trailing;
    wire       a_nonzero;
    wire       b_nonzero;
    wire       c_nonzero;
    vfpu_fma_lzc #(.WIDTH(24), .COUNT_W(5)) u_trailing_a (.value(a_reversed), .count(a_trailing), .nonzero(a_nonzero));
    vfpu_fma_lzc #(.WIDTH(24), .COUNT_W(5)) u_trailing_b (.value(b_reversed), .count(b_trailing), .nonzero(b_nonzero));
    vfpu_fma_lzc #(.WIDTH(24), .COUNT_W(5)) u_trailing_c (.value(c_reversed), .count(c_trailing), .nonzero(c_nonzero));
    wire [4:0] addend_trailing_e1 = op_fused ? c_trailing : op_add ? b_trailing : a_trailing;
    wire       addend_nonzero_e1 = op_fused ? c_nonzero : op_add ? b_nonzero : (op_to_int & a_nonzero);

    // E1 -> E2 registers
    wire clk_e2_control;
    wire clk_e2_data;
    vfpu_clock_gate u_gate_e2_control (.clk(clk), .enable(!hold), .test_enable(scan_en), .gated_clk(clk_e2_control));
    vfpu_clock_gate u_gate_e2_data (.clk(clk), .enable(!hold & datapath_e1), .test_enable(scan_en), .gated_clk(clk_e2_data));

    reg [2:0]  e2_kind;
    reg        e2_invalid;
    reg        e2_inf_sign;
    reg        e2_assist;
    reg [2:0]  e2_rm;
    reg        e2_ftz;
    always @(posedge clk_e2_control) begin
        e2_kind <= kind_e1;
        e2_invalid <= invalid_e1;
        e2_inf_sign <= inf_sign;
        e2_assist <= assist_e1;
        e2_rm <= rounding;
        e2_ftz <= e1_ftz;
    end

    reg [12:0] e2_booth_one;
    reg [12:0] e2_booth_two;
    reg [12:0] e2_booth_negative;
    reg        e2_booth_kill;
    reg        e2_booth_unit;
    reg [23:0] e2_multiplicand;
    reg [23:0] e2_addend;
    reg [6:0]  e2_shift;
    reg [4:0]  e2_addend_trailing;
    reg        e2_addend_nonzero;
    reg        e2_subtract;
    reg        e2_sign_product;
    reg        e2_sign_addend;
    reg        e2_zero_sign;
    reg        e2_sticky_product;
    reg        e2_addend_dominant;
    reg [9:0]  e2_product_window;
    reg [7:0]  e2_addend_exponent;
    reg        e2_to_int;
    reg        e2_to_float;
    reg        e2_convert_saturate;
    reg [31:0] e2_integer;
    always @(posedge clk_e2_data) begin
        e2_booth_one <= booth_one_e1;
        e2_booth_two <= booth_two_e1;
        e2_booth_negative <= booth_negative_e1;
        e2_booth_kill <= booth_kill_e1;
        e2_booth_unit <= booth_unit_e1;
        e2_multiplicand <= a_significand;
        e2_addend <= c_significand;
        e2_shift <= align_shift;
        e2_addend_trailing <= addend_trailing_e1;
        e2_addend_nonzero <= addend_nonzero_e1;
        e2_subtract <= subtract;
        e2_sign_product <= sign_product;
        e2_sign_addend <= sign_addend;
        e2_zero_sign <= zero_sign;
        e2_sticky_product <= sticky_product;
        e2_addend_dominant <= addend_dominant;
        e2_product_window <= product_window;
        e2_addend_exponent <= c_exponent;
        e2_to_int <= op_to_int;
        e2_to_float <= op_to_float;
        e2_convert_saturate <= convert_saturate;
        e2_integer <= e1_a ^ {32{e1_a[31]}};
    end

    // stage E2

    // exponent of window bit 75
    wire [9:0] window_exponent = e2_to_float ? 10'd202 : e2_addend_dominant ? {2'b00, e2_addend_exponent} : e2_product_window;

    // addend alignment
    wire [75:0] aligned = {e2_addend, 52'd0} >> e2_shift;
    wire sticky_addend = e2_addend_nonzero & ({1'b0, e2_shift} > (8'd52 + {3'b000, e2_addend_trailing}));

    // integer bit 0 of a conversion sits at window bit 44
    wire [31:0] int_field = aligned[75:44];
    wire int_round = aligned[43];
    wire int_sticky = (aligned[42:0] != 43'd0) | sticky_addend;

    wire [76:0] addend_row = e2_to_float ? {45'd0, e2_integer} :
                             e2_to_int ? {45'd0, int_field ^ {32{e2_sign_product}}} :
                             e2_subtract ? ~{1'b0, aligned} : {1'b0, aligned};

    // one is 2^24 - 2 * 2^22 in digits 12 and 11
    wire [12:0] unit_one = {e2_booth_unit, 12'd0};
    wire [12:0] unit_two = {1'b0, e2_booth_unit, 11'd0};
    wire [12:0] booth_one = (e2_booth_one & {13{!e2_booth_kill}}) | unit_one;
    wire [12:0] booth_two = (e2_booth_two & {13{!e2_booth_kill}}) | unit_two;
    wire [12:0] booth_negative = (e2_booth_negative & {13{!e2_booth_kill}}) | unit_two;

    wire [76:0] tree_sum;
    wire [76:0] tree_carry;
    vfpu_fma_tree u_tree (
        .booth_one      (booth_one),
        .booth_two      (booth_two),
        .booth_negative (booth_negative),
        .multiplicand   (e2_multiplicand),
        .addend         (addend_row),
        .sum            (tree_sum),
        .carry          (tree_carry)
    );

    // E2 -> E3 registers
    wire datapath_e2 = (e2_kind == KIND_ARITH) | (e2_kind == KIND_INT);
    wire clk_e3_control;
    wire clk_e3_data;
    vfpu_clock_gate u_gate_e3_control (.clk(clk), .enable(!hold), .test_enable(scan_en), .gated_clk(clk_e3_control));
    vfpu_clock_gate u_gate_e3_data (.clk(clk), .enable(!hold & datapath_e2), .test_enable(scan_en), .gated_clk(clk_e3_data));

    reg [2:0]  e3_kind;
    reg        e3_invalid;
    reg        e3_inf_sign;
    reg        e3_assist_flag;
    reg [2:0]  e3_rm;
    reg        e3_ftz;
    always @(posedge clk_e3_control) begin
        e3_kind <= e2_kind;
        e3_invalid <= e2_invalid;
        e3_inf_sign <= e2_inf_sign;
        e3_assist_flag <= e2_assist;
        e3_rm <= e2_rm;
        e3_ftz <= e2_ftz;
    end

    reg [76:0] e3_sum;
    reg [76:0] e3_carry;
    reg        e3_subtract;
    reg        e3_sign_product;
    reg        e3_sign_addend;
    reg        e3_zero_sign;
    reg        e3_sticky_product;
    reg        e3_sticky_addend;
    reg [9:0]  e3_window_exponent;
    reg        e3_to_int;
    reg        e3_int_round;
    reg        e3_int_sticky;
    reg        e3_convert_saturate;
    always @(posedge clk_e3_data) begin
        e3_sum <= tree_sum;
        e3_carry <= tree_carry;
        e3_subtract <= e2_subtract;
        e3_sign_product <= e2_sign_product;
        e3_sign_addend <= e2_sign_addend;
        e3_zero_sign <= e2_zero_sign;
        e3_sticky_product <= e2_sticky_product;
        e3_sticky_addend <= sticky_addend;
        e3_window_exponent <= window_exponent;
        e3_to_int <= e2_to_int;
        e3_int_round <= int_round;
        e3_int_sticky <= int_sticky;
        e3_convert_saturate <= e2_convert_saturate;
    end

    assign e3_assist = e3_assist_flag;

    // stage E3

    wire [76:0] total;
    wire [76:0] total_plus_one;
    vfpu_fma_adder u_adder (
        .x            (e3_sum),
        .y            (e3_carry),
        .sum          (total),
        .sum_plus_one (total_plus_one)
    );

    // The sum is P - A - 1 on a subtraction. A negative sum gives |P - A| as its
    // complement, a positive one needs the +1, and the sticky side moves it by one.
    wire negative = e3_subtract & total[76];
    wire use_plus_one = e3_subtract & (total[76] ? e3_sticky_product : !e3_sticky_addend);
    wire [75:0] picked = use_plus_one ? total_plus_one[75:0] : total[75:0];
    wire [75:0] magnitude = negative ? ~picked : picked;
    wire result_sign = negative ? e3_sign_addend : e3_sign_product;

    wire [6:0] leading_zeros;
    wire       magnitude_nonzero;
    vfpu_fma_lzc #(.WIDTH(76), .COUNT_W(7)) u_leading (
        .value   (magnitude),
        .count   (leading_zeros),
        .nonzero (magnitude_nonzero)
    );

    // The trailing zeros give E4 its sticky bit without a wide OR behind the normalizing shift.
    wire [75:0] magnitude_reversed;
    genvar sum_index;
    generate
        for (sum_index = 0; sum_index < 76; sum_index = sum_index + 1) begin : g_sum_reverse
            assign magnitude_reversed[sum_index] = magnitude[75-sum_index];
        end
    endgenerate
    wire [6:0] trailing_zeros;
    vfpu_fma_lzc #(.WIDTH(76), .COUNT_W(7)) u_trailing_sum (
        .value   (magnitude_reversed),
        .count   (trailing_zeros),
        .nonzero ()
    );

    // conversion to integer, rounded and saturated
    wire int_sign = e3_sign_product;
    wire int_lsb = e3_sum[0] ^ e3_carry[0] ^ int_sign;
    wire int_inexact = e3_int_round | e3_int_sticky;
    reg  int_increment;
    always @(*) begin
        case (e3_rm)
            RM_RTZ: int_increment = 1'b0;
            RM_RDN: int_increment = int_sign & int_inexact;
            RM_RUP: int_increment = !int_sign & int_inexact;
            RM_RMM: int_increment = e3_int_round;
            default: int_increment = e3_int_round & (e3_int_sticky | int_lsb);
        endcase
    end
    wire [31:0] int_truncated = total[31:0] ^ {32{int_sign}};
    wire int_low_ones = &int_truncated[30:0];
    wire int_low_zero = int_truncated[30:0] == 31'd0;
    wire int_overflow_positive = int_truncated[31] | (int_low_ones & int_increment);
    wire int_overflow_negative = int_truncated[31] & (!int_low_zero | int_increment);
    wire int_overflow = e3_convert_saturate | (int_sign ? int_overflow_negative : int_overflow_positive);
    wire [31:0] int_rounded = (int_increment ^ int_sign) ? total_plus_one[31:0] : total[31:0];
    wire [31:0] int_result = !int_overflow ? int_rounded : int_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;

    // E3 -> E4 registers
    wire datapath_e3 = (e3_kind == KIND_ARITH) | (e3_kind == KIND_INT);
    wire clk_e4_control;
    wire clk_e4_data;
    vfpu_clock_gate u_gate_e4_control (.clk(clk), .enable(!hold), .test_enable(scan_en), .gated_clk(clk_e4_control));
    vfpu_clock_gate u_gate_e4_data (.clk(clk), .enable(!hold & datapath_e3), .test_enable(scan_en), .gated_clk(clk_e4_data));

    reg [2:0]  e4_kind;
    reg        e4_invalid;
    reg        e4_inf_sign;
    reg        e4_assist;
    reg [2:0]  e4_rm;
    reg        e4_ftz;
    always @(posedge clk_e4_control) begin
        e4_kind <= e3_kind;
        e4_inf_sign <= e3_inf_sign;
        e4_invalid <= e3_invalid | ((e3_kind == KIND_INT) & int_overflow);
        e4_assist <= e3_assist_flag;
        e4_rm <= e3_rm;
        e4_ftz <= e3_ftz;
    end

    reg [75:0] e4_magnitude;
    reg [6:0]  e4_leading_zeros;
    reg [6:0]  e4_trailing_zeros;
    reg        e4_nonzero;
    reg [9:0]  e4_window_exponent;
    reg        e4_sign;
    reg        e4_zero_sign;
    reg        e4_sticky;
    reg        e4_int_inexact;
    always @(posedge clk_e4_data) begin
        e4_magnitude <= e3_to_int ? {44'd0, int_result} : magnitude;
        e4_leading_zeros <= leading_zeros;
        e4_trailing_zeros <= trailing_zeros;
        e4_nonzero <= magnitude_nonzero;
        e4_window_exponent <= e3_window_exponent;
        e4_sign <= result_sign;
        e4_zero_sign <= e3_zero_sign;
        e4_sticky <= e3_sticky_product | e3_sticky_addend;
        e4_int_inexact <= int_inexact & !int_overflow;
    end

    // stage E4

    // normalize
    // Bits below the round bit are nonzero exactly when the lowest one lands at bit 50 or lower.
    wire [75:0] normalized = e4_magnitude << e4_leading_zeros;
    wire signed [9:0] exponent = e4_window_exponent - {3'b000, e4_leading_zeros};
    wire [23:0] significand = normalized[75:52];
    wire round_bit = normalized[51];
    wire [7:0] lowest_one = {1'b0, e4_leading_zeros} + {1'b0, e4_trailing_zeros};
    wire sticky_bit = (lowest_one <= 8'd50) | e4_sticky;
    wire inexact = round_bit | sticky_bit;

    // round
    reg increment;
    always @(*) begin
        case (e4_rm)
            RM_RTZ: increment = 1'b0;
            RM_RDN: increment = e4_sign & inexact;
            RM_RUP: increment = !e4_sign & inexact;
            RM_RMM: increment = round_bit;
            default: increment = round_bit & (sticky_bit | significand[0]);
        endcase
    end
    wire [24:0] significand_up = {1'b0, significand} + 25'd1;
    wire [24:0] rounded = increment ? significand_up : {1'b0, significand};
    wire carry_out = rounded[24];
    wire [7:0] exponent_field = carry_out ? (exponent[7:0] + 8'd1) : exponent[7:0];
    wire overflow = (exponent >= 10'sd255) | ((exponent == 10'sd254) & carry_out);
    wire tiny = exponent <= 10'sd0;
    wire overflow_to_inf = (e4_rm == RM_RNE) | (e4_rm == RM_RMM) | ((e4_rm == RM_RDN) & e4_sign) | ((e4_rm == RM_RUP) & !e4_sign);

    // pack
    reg [31:0] result_e4;
    reg [4:0]  flags_e4;
    always @(*) begin
        case (e4_kind)
            KIND_NAN: begin
                result_e4 = 32'h7FC0_0000;
                flags_e4 = {e4_invalid, 4'b0000};
            end
            KIND_INF: begin
                result_e4 = {e4_inf_sign, 8'hFF, 23'd0};
                flags_e4 = 5'b00000;
            end
            KIND_ONES: begin
                result_e4 = 32'hFFFF_FFFF;
                flags_e4 = {e4_invalid, 4'b0000};
            end
            KIND_INT: begin
                result_e4 = e4_magnitude[31:0];
                flags_e4 = {e4_invalid, 3'b000, e4_int_inexact};
            end
            KIND_ARITH: begin
                if (!e4_nonzero) begin
                    result_e4 = {e4_zero_sign, 31'd0};
                    flags_e4 = 5'b00000;
                end else if (e4_ftz & tiny) begin
                    result_e4 = {e4_sign, 31'd0};
                    flags_e4 = 5'b00011;
                end else if (overflow) begin
                    result_e4 = overflow_to_inf ? {e4_sign, 8'hFF, 23'd0} : {e4_sign, 8'hFE, 23'h7F_FFFF};
                    flags_e4 = 5'b00101;
                end else begin
                    result_e4 = {e4_sign, exponent_field, rounded[22:0]};
                    flags_e4 = {4'b0000, inexact};
                end
            end
            default: begin
                result_e4 = 32'd0;
                flags_e4 = {e4_invalid, 4'b0000};
            end
        endcase
    end

    // intermediate fields from the top (rm, sign, exponent of bit 75, sum, sticky)
    wire [`VFPU_INTER_W-1:0] inter_e4 = {e4_rm, e4_sign, e4_window_exponent, e4_magnitude, e4_sticky};

    // E4 -> W registers
    wire clk_w;
    wire clk_w_inter;
    vfpu_clock_gate u_gate_w (.clk(clk), .enable(!hold), .test_enable(scan_en), .gated_clk(clk_w));
    vfpu_clock_gate u_gate_w_inter (.clk(clk), .enable(!hold & e4_assist), .test_enable(scan_en), .gated_clk(clk_w_inter));

    reg        w_assist_q;
    reg [31:0] w_result_q;
    reg [4:0]  w_flags_q;
    always @(posedge clk_w) begin
        w_assist_q <= e4_assist;
        w_result_q <= result_e4;
        w_flags_q <= flags_e4;
    end

    reg [`VFPU_INTER_W-1:0] w_inter_q;
    always @(posedge clk_w_inter) begin
        w_inter_q <= inter_e4;
    end

    assign w_assist = w_assist_q;
    assign w_result = w_result_q;
    assign w_flags = w_flags_q;
    assign w_inter = w_inter_q;

endmodule
