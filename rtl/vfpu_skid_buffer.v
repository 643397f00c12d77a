// Two-entry FIFO at the slice input for ops that arrive while S0 is held
module vfpu_skid_buffer #(
    parameter WIDTH = 98
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             nonempty,
    output wire [WIDTH-1:0] head_data
);

    reg [1:0]       count;
    reg             write_slot;
    reg             read_slot;
    reg [WIDTH-1:0] slot0;
    reg [WIDTH-1:0] slot1;

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
            write_slot <= write_slot ^ push;
            read_slot <= read_slot ^ pop;
        end
    end

    assign nonempty = count != 2'd0;

    // Entries
    wire slot0_clk;
    wire slot1_clk;

    vfpu_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (push & ~write_slot),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    vfpu_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (push & write_slot),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= push_data;
    end

    always @(posedge slot1_clk) begin
        slot1 <= push_data;
    end

    assign head_data = read_slot ? slot1 : slot0;

endmodule
