// Store buffer of two entries, each of eight 64-bit parts, one per slice.
// Entry 0 is the output register on st_data and entry 1 waits behind it.
// Each slice fills its parts in order, and st_ready moves entry 1 up directly
// because a registered copy would offer the same data twice.
module vfpu_store_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_port_n,
    input  wire         scan_en,
    input  wire [7:0]   sto_valid,
    input  wire [511:0] sto_data,
    input  wire         reserve,
    output wire         reserved_all,
    output reg          st_valid,
    output wire [511:0] st_data,
    input  wire         st_ready,
    output wire         taken
);

    assign taken = st_valid & st_ready;

    // Entries reserved by issued stores
    reg [1:0] reserved;

    assign reserved_all = reserved[1];

    always @(posedge clk) begin
        if (!rst_n)
            reserved <= 2'd0;
        else
            reserved <= reserved + {1'b0, reserve} - {1'b0, taken};
    end

    // Parts
    reg  [7:0] present0;
    reg  [7:0] present1;
    wire [7:0] present0_next = taken ? (present1 | sto_valid) : (present0 | sto_valid);
    wire [7:0] present1_next = taken ? (present1 & sto_valid) : (present1 | (present0 & sto_valid));

    always @(posedge clk) begin
        if (!rst_n) begin
            present0 <= 8'd0;
            present1 <= 8'd0;
        end else begin
            present0 <= present0_next;
            present1 <= present1_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_port_n)
            st_valid <= 1'b0;
        else
            st_valid <= &present0_next;
    end

    // Data, one clock gate per part and entry
    // A part of entry 1 may be written while entry 0 moves up without it. It
    // is then not marked present and is written again later.
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_part
            wire       clk0;
            wire       clk1;
            reg [63:0] data0;
            reg [63:0] data1;

            vfpu_clock_gate u_gate0 (
                .clk         (clk),
                .enable      (taken | (sto_valid[s] & ~present0[s])),
                .test_enable (scan_en),
                .gated_clk   (clk0)
            );

            vfpu_clock_gate u_gate1 (
                .clk         (clk),
                .enable      (sto_valid[s] & present0[s]),
                .test_enable (scan_en),
                .gated_clk   (clk1)
            );

            always @(posedge clk0) begin
                data0 <= present1[s] ? data1 : sto_data[s*64 +: 64];
            end

            always @(posedge clk1) begin
                data1 <= sto_data[s*64 +: 64];
            end

            assign st_data[s*64 +: 64] = data0;
        end
    endgenerate

endmodule
