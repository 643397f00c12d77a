// Load buffer of two 512-bit entries. The entries are themselves the port
// registers: while ld_ready is high the next free entry takes ld_data, and the
// captured ld_valid decides one cycle later whether that entry now holds a
// transfer. A transfer captured in the last cycle already counts as present, so
// a waiting LOAD can issue in the cycle after its data arrived.
module vfpu_load_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_port_n,
    input  wire         scan_en,
    input  wire         ld_valid,
    input  wire [511:0] ld_data,
    output reg          ld_ready,
    input  wire         pop,
    output wire         present,
    output wire [511:0] head_data
);

    // Port registers
    reg in_valid;
    reg in_ready;

    always @(posedge clk) begin
        in_valid <= ld_valid;
        in_ready <= ld_ready;
    end

    wire arrived = in_valid & in_ready;

    // Entry state
    // An arrived transfer sits in the entry at write_ptr.
    reg [1:0] full;
    reg       write_ptr;
    reg       read_ptr;

    wire       target = arrived ? ~write_ptr : write_ptr;
    wire [1:0] filled = full | ({1'b0, arrived} << write_ptr);
    wire [1:0] emptied = {1'b0, pop} << read_ptr;
    wire [1:0] full_next = filled & ~emptied;

    assign present = |filled;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
        end else begin
            full <= full_next;
            write_ptr <= write_ptr ^ arrived;
            read_ptr <= read_ptr ^ pop;
        end
    end

    // Ready for the next cycle
    // A transfer may be taken in this cycle, so one entry must stay free
    // beyond it.
    always @(posedge clk) begin
        if (!rst_port_n)
            ld_ready <= 1'b0;
        else
            ld_ready <= (full_next == 2'b00) | (~&full_next & ~ld_ready);
    end

    // Entries, one clock gate per slice column
    wire [511:0] entry0;
    wire [511:0] entry1;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_part
            wire       clk0;
            wire       clk1;
            reg [63:0] data0;
            reg [63:0] data1;

            vfpu_clock_gate u_gate0 (
                .clk         (clk),
                .enable      (ld_ready & ~target),
                .test_enable (scan_en),
                .gated_clk   (clk0)
            );

            vfpu_clock_gate u_gate1 (
                .clk         (clk),
                .enable      (ld_ready & target),
                .test_enable (scan_en),
                .gated_clk   (clk1)
            );

            always @(posedge clk0) begin
                data0 <= ld_data[s*64 +: 64];
            end

            always @(posedge clk1) begin
                data1 <= ld_data[s*64 +: 64];
            end

            assign entry0[s*64 +: 64] = data0;
            assign entry1[s*64 +: 64] = data1;
        end
    endgenerate

    assign head_data = read_ptr ? entry1 : entry0;

endmodule
