// Compound Sklansky adder: x + y and x + y + 1, modulo 2^WIDTH
module vfpu_fma_adder #(
    parameter WIDTH = 77,
    parameter LEVELS = 7
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] sum_plus_one
);

    wire [WIDTH-1:0] half_sum = x ^ y;
    wire [WIDTH-1:0] generate_prefix [0:LEVELS];
    wire [WIDTH-1:0] propagate_prefix [0:LEVELS];

    assign generate_prefix[0] = x & y;
    assign propagate_prefix[0] = half_sum;

    // after level k, bit i holds the group signals of bits i down to the start of its 2^k block
    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                if ((bit_index >> level) % 2 == 1) begin : g_merge
                    localparam SOURCE = ((bit_index >> level) << level) - 1;
                    assign generate_prefix[level+1][bit_index] = generate_prefix[level][bit_index] | (propagate_prefix[level][bit_index] & generate_prefix[level][SOURCE]);
                    assign propagate_prefix[level+1][bit_index] = propagate_prefix[level][bit_index] & propagate_prefix[level][SOURCE];
                end else begin : g_pass
                    assign generate_prefix[level+1][bit_index] = generate_prefix[level][bit_index];
                    assign propagate_prefix[level+1][bit_index] = propagate_prefix[level][bit_index];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry_zero = {generate_prefix[LEVELS][WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] carry_one = {generate_prefix[LEVELS][WIDTH-2:0] | propagate_prefix[LEVELS][WIDTH-2:0], 1'b1};

    assign sum = half_sum ^ carry_zero;
    assign sum_plus_one = half_sum ^ carry_one;

endmodule
