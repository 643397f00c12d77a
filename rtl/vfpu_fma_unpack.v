// Fields and class of one binary32 operand
module vfpu_fma_unpack (
    input  wire [31:0] value,
    input  wire        ftz,
    output wire        sign,
    output wire [7:0]  exponent,
    output wire [23:0] significand,
    output wire        zero,
    output wire        subnormal,
    output wire        infinite,
    output wire        nan,
    output wire        signaling
);

    wire exponent_low = value[30:23] == 8'h00;
    wire exponent_high = value[30:23] == 8'hFF;
    wire fraction_zero = value[22:0] == 23'd0;
    wire flushed = exponent_low & ftz;

    // zero and subnormal operands both take exponent 1
    assign sign = value[31];
    assign exponent = exponent_low ? 8'd1 : value[30:23];
    assign significand = {!exponent_low, value[22:0] & {23{!flushed}}};

    assign zero = exponent_low & (fraction_zero | ftz);
    assign subnormal = exponent_low & !fraction_zero & !ftz;
    assign infinite = exponent_high & fraction_zero;
    assign nan = exponent_high & !fraction_zero;
    assign signaling = nan & !value[22];

endmodule
