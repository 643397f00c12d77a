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

    // Each level has its own vectors. Node n of a level covers nodes 2n (upper)
    // and 2n+1 (lower) of the level below, and node 0 is the most significant.
    genvar level;
    genvar node;
    generate
        for (level = 1; level <= COUNT_W; level = level + 1) begin : g_level
            localparam NODES = LEAVES >> level;
            wire [NODES-1:0] found;
            wire [NODES*COUNT_W-1:0] zeros;

            for (node = 0; node < NODES; node = node + 1) begin : g_node
                wire upper;
                wire lower;
                wire [COUNT_W-1:0] upper_zeros;
                wire [COUNT_W-1:0] lower_zeros;

                if (level == 1) begin : g_leaves
                    assign upper = padded[LEAVES-1-2*node];
                    assign lower = padded[LEAVES-2-2*node];
                    assign upper_zeros = {COUNT_W{1'b0}};
                    assign lower_zeros = {COUNT_W{1'b0}};
                end else begin : g_inner
                    assign upper = g_level[level-1].found[2*node];
                    assign lower = g_level[level-1].found[2*node+1];
                    assign upper_zeros = g_level[level-1].zeros[2*node*COUNT_W +: COUNT_W];
                    assign lower_zeros = g_level[level-1].zeros[(2*node+1)*COUNT_W +: COUNT_W];
                end

                assign found[node] = upper | lower;
                assign zeros[node*COUNT_W +: COUNT_W] = upper ? upper_zeros : (lower_zeros | ({{(COUNT_W-1){1'b0}}, 1'b1} << (level - 1)));
            end
        end
    endgenerate

    assign count = g_level[COUNT_W].zeros[COUNT_W-1:0];
    assign nonzero = g_level[COUNT_W].found[0];

endmodule
