// Leading-zero count by a tree of valid/count pairs
module vfpu_fma_lzc #(
    parameter WIDTH = 76,
    parameter COUNT_W = 7
) (
    input  wire [WIDTH-1:0]   value,
    output wire [COUNT_W-1:0] count,
    output wire               nonzero
);

    localparam LEAVES = 1 << COUNT_W;

    wire [LEAVES-1:0] padded = {value, {(LEAVES - WIDTH){1'b0}}};
    wire [LEAVES-1:0] found [0:COUNT_W];
    wire [COUNT_W-1:0] zeros [0:COUNT_W][0:LEAVES-1];

    genvar level;
    genvar node;
    generate
        for (node = 0; node < LEAVES; node = node + 1) begin : g_leaf
            assign found[0][node] = padded[LEAVES-1-node];
            assign zeros[0][node] = {COUNT_W{1'b0}};
        end

        // node n of a level covers nodes 2n (upper) and 2n+1 (lower) of the level below
        for (level = 1; level <= COUNT_W; level = level + 1) begin : g_level
            for (node = 0; node < (LEAVES >> level); node = node + 1) begin : g_node
                wire upper = found[level-1][2*node];
                wire lower = found[level-1][2*node+1];
                wire [COUNT_W-1:0] upper_zeros = zeros[level-1][2*node];
                wire [COUNT_W-1:0] lower_zeros = zeros[level-1][2*node+1];
                assign found[level][node] = upper | lower;
                assign zeros[level][node] = upper ? upper_zeros : (lower_zeros | ({{(COUNT_W-1){1'b0}}, 1'b1} << (level - 1)));
            end
            for (node = (LEAVES >> level); node < LEAVES; node = node + 1) begin : g_unused
                assign found[level][node] = 1'b0;
                assign zeros[level][node] = {COUNT_W{1'b0}};
            end
        end
    endgenerate

    assign count = zeros[COUNT_W][0];
    assign nonzero = found[COUNT_W][0];

endmodule
