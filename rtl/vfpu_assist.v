`include "vfpu_defs.vh"

// Finishes a lane result that the lane does not round itself, usually a subnormal one.
// The intermediate is the lane's unnormalized sum with an unbounded exponent, and we take
// it through one short step per cycle: count its leading zeros, normalize it, shift it
// right into the subnormal range with a sticky bit, then round and pack it.
module vfpu_assist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [`VFPU_INTER_W-1:0] inter,
    output wire        busy,
    output wire        done,
    output wire [31:0] result,
    output wire [4:0]  flags
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_COUNT = 3'd1;
    localparam [2:0] STATE_NORMALIZE = 3'd2;
    localparam [2:0] STATE_DENORMALIZE = 3'd3;
    localparam [2:0] STATE_ROUND = 3'd4;
    localparam [2:0] STATE_DONE = 3'd5;

    localparam [2:0] RM_RTZ = 3'd1;
    localparam [2:0] RM_RDN = 3'd2;
    localparam [2:0] RM_RUP = 3'd3;
    localparam [2:0] RM_RMM = 3'd4;

    // sequence
    reg [2:0] state;
    wire accept = start & (state == STATE_IDLE);
    always @(posedge clk) begin
        if (!rst_n)
            state <= STATE_IDLE;
        else if (accept)
            state <= STATE_COUNT;
        else if (state == STATE_DONE)
            state <= STATE_IDLE;
        else if (state != STATE_IDLE)
            state <= state + 3'd1;
    end

    assign busy = state != STATE_IDLE;
    assign done = state == STATE_DONE;

    // capture
    wire clk_capture;
    vfpu_clock_gate u_gate_capture (.clk(clk), .enable(accept), .test_enable(scan_en), .gated_clk(clk_capture));

    reg [2:0]  captured_rm;
    reg        captured_sign;
    reg [9:0]  captured_exponent;
    reg [75:0] captured_magnitude;
    reg        captured_sticky;
    always @(posedge clk_capture) begin
        captured_rm <= inter[90:88];
        captured_sign <= inter[87];
        captured_exponent <= inter[86:77];
        captured_magnitude <= inter[76:1];
        captured_sticky <= inter[0];
    end

    // leading and trailing zero counts
    wire [6:0] leading_zeros;
    wire       magnitude_nonzero;
    vfpu_fma_lzc #(.WIDTH(76), .COUNT_W(7)) u_leading (
        .value   (captured_magnitude),
        .count   (leading_zeros),
        .nonzero (magnitude_nonzero)
    );

    wire [75:0] magnitude_reversed;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 76; bit_index = bit_index + 1) begin : g_reverse
            assign magnitude_reversed[bit_index] = captured_magnitude[75-bit_index];
        end
    endgenerate
    wire [6:0] trailing_zeros;
    vfpu_fma_lzc #(.WIDTH(76), .COUNT_W(7)) u_trailing (
        .value   (magnitude_reversed),
        .count   (trailing_zeros),
        .nonzero ()
    );

    wire clk_count;
    vfpu_clock_gate u_gate_count (.clk(clk), .enable(state == STATE_COUNT), .test_enable(scan_en), .gated_clk(clk_count));

    reg [6:0] count_zeros;
    reg [6:0] count_trailing;
    reg       count_nonzero;
    always @(posedge clk_count) begin
        count_zeros <= leading_zeros;
        count_trailing <= trailing_zeros;
        count_nonzero <= magnitude_nonzero;
    end

    // normalize
    // Only a cancelling subtraction reaches us with a zero sum, so its sign is taken from
    // the rounding mode alone, as for an exact zero difference.
    wire [75:0] normalized = captured_magnitude << count_zeros;
    wire [9:0]  normalized_exponent = captured_exponent - {3'b000, count_zeros};
    wire        normalized_sign = count_nonzero ? captured_sign : (captured_rm == RM_RDN);
    wire [7:0]  lowest_one = {1'b0, count_zeros} + {1'b0, count_trailing};

    wire clk_normalize;
    vfpu_clock_gate u_gate_normalize (.clk(clk), .enable(state == STATE_NORMALIZE), .test_enable(scan_en), .gated_clk(clk_normalize));

    reg        full_sign;
    reg [9:0]  full_exponent;
    reg [23:0] full_significand;
    reg        full_round;
    reg        full_sticky;
    always @(posedge clk_normalize) begin
        full_sign <= normalized_sign;
        full_exponent <= normalized_exponent;
        full_significand <= normalized[75:52];
        full_round <= normalized[51];
        full_sticky <= captured_sticky | (lowest_one <= 8'd50);
    end

    // denormalize: shift right by 1 - exponent, at most 31 places
    wire signed [9:0] exponent = full_exponent;
    wire subnormal_range = exponent <= 10'sd0;
    wire [9:0] distance = 10'd1 - full_exponent;
    wire [4:0] shift = !subnormal_range ? 5'd0 : (distance > 10'd31) ? 5'd31 : distance[4:0];
    wire [55:0] shifted = {full_significand, full_round, 31'd0} >> shift;
    wire shifted_sticky = full_sticky | (shifted[30:0] != 31'd0);
    wire [9:0] exponent_floor = subnormal_range ? 10'd1 : full_exponent;

    // tininess after rounding: only a result just below 2^-126 can round up out of it
    wire full_inexact = full_round | full_sticky;
    reg  full_increment;
    always @(*) begin
        case (captured_rm)
            RM_RTZ: full_increment = 1'b0;
            RM_RDN: full_increment = full_sign & full_inexact;
            RM_RUP: full_increment = !full_sign & full_inexact;
            RM_RMM: full_increment = full_round;
            default: full_increment = full_round & (full_sticky | full_significand[0]);
        endcase
    end
    wire tiny = (exponent < 10'sd0) | ((exponent == 10'sd0) & !(&full_significand & full_increment));

    wire clk_shift;
    vfpu_clock_gate u_gate_shift (.clk(clk), .enable(state == STATE_DENORMALIZE), .test_enable(scan_en), .gated_clk(clk_shift));

    // rounding decision
    wire shifted_round = shifted[31];
    wire shifted_inexact = shifted_round | shifted_sticky;
    reg  increment;
    always @(*) begin
        case (captured_rm)
            RM_RTZ: increment = 1'b0;
            RM_RDN: increment = full_sign & shifted_inexact;
            RM_RUP: increment = !full_sign & shifted_inexact;
            RM_RMM: increment = shifted_round;
            default: increment = shifted_round & (shifted_sticky | shifted[32]);
        endcase
    end

    reg [7:0]  shift_exponent;
    reg        shift_exponent_high;
    reg        shift_exponent_edge;
    reg [23:0] shift_significand;
    reg        shift_increment;
    reg        shift_inexact;
    reg        shift_tiny;
    always @(posedge clk_shift) begin
        shift_exponent <= exponent_floor[7:0];
        shift_exponent_high <= exponent >= 10'sd255;
        shift_exponent_edge <= exponent == 10'sd254;
        shift_significand <= shifted[55:32];
        shift_increment <= increment;
        shift_inexact <= shifted_inexact;
        shift_tiny <= tiny;
    end

    // round
    // A carry out of the significand adds one to the exponent, and a significand that stays
    // below 2^23 is subnormal, with an exponent field of zero.
    wire [24:0] rounded = {1'b0, shift_significand} + {24'd0, shift_increment};
    wire [7:0] packed_exponent = rounded[24] ? (shift_exponent + 8'd1) : rounded[23] ? shift_exponent : 8'd0;
    wire overflow = (rounded[24] & (shift_exponent_high | shift_exponent_edge)) | (rounded[23] & shift_exponent_high);
    wire overflow_to_inf = !((captured_rm == RM_RTZ) | ((captured_rm == RM_RDN) & !full_sign) | ((captured_rm == RM_RUP) & full_sign));

    // pack
    wire [31:0] result_round = !overflow ? {full_sign, packed_exponent, rounded[22:0]} :
                               overflow_to_inf ? {full_sign, 8'hFF, 23'd0} : {full_sign, 8'hFE, 23'h7F_FFFF};
    wire [4:0] flags_round = {2'b00, overflow, shift_tiny & shift_inexact, shift_inexact | overflow};

    wire clk_result;
    vfpu_clock_gate u_gate_result (.clk(clk), .enable(state == STATE_ROUND), .test_enable(scan_en), .gated_clk(clk_result));

    reg [31:0] result_q;
    reg [4:0]  flags_q;
    always @(posedge clk_result) begin
        result_q <= result_round;
        flags_q <= flags_round;
    end

    assign result = result_q;
    assign flags = flags_q;

endmodule
