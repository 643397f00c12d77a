// Saturating 16-bit event counter with a holding register for its high byte
module vfpu_event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        event_seen,
    input  wire        clear,
    input  wire        snapshot,
    output wire [7:0]  low,
    output reg  [7:0]  held
);

    reg [15:0] value;

    assign low = value[7:0];

    wire count_clk;
    wire held_clk;

    vfpu_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (~rst_n | clear | (event_seen & ~&value)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n | clear)
            value <= 16'd0;
        else
            value <= value + 16'd1;
    end

    vfpu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (~rst_n | clear | snapshot),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        if (!rst_n | clear)
            held <= 8'd0;
        else
            held <= value[15:8];
    end

endmodule
