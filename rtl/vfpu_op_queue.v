// Decoded-op queue. The port register takes op_valid and the op's fields in
// every cycle. An op accepted there is already the queue head in the next
// cycle when the queue is empty, so it can issue one cycle after its
// acceptance. Otherwise the oldest waiting op is held in a head register and
// the others in a small ring behind it, so the head never passes a read mux.
module vfpu_op_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_port_n,
    input  wire        scan_en,
    input  wire        op_valid,
    input  wire [51:0] op_fields,
    output reg         op_ready,
    input  wire        issue,
    output wire        head_valid,
    output wire [7:0]  head_tag,
    output reg         waiting,
    output wire [43:0] waiting_op,
    output wire [43:0] in_op
);

    // The queue holds DEPTH ops: one in the head register, the rest in the
    // ring, whose size must be a power of two.
    localparam DEPTH = 5;
    localparam RING = DEPTH - 1;
    localparam PTR_W = 2;
    localparam COUNT_W = 3;
    localparam WIDTH = 52;

    // Port registers
    reg             in_valid;
    reg             in_ready;
    reg [WIDTH-1:0] in_fields;

    always @(posedge clk) begin
        in_valid <= op_valid;
        in_ready <= op_ready;
        in_fields <= op_fields;
    end

    wire in_accepted = in_valid & in_ready;

    // Head
    reg [WIDTH-1:0] waiting_fields;

    assign waiting_op = waiting_fields[43:0];
    assign in_op = in_fields[43:0];
    assign head_valid = waiting | in_accepted;
    assign head_tag = waiting ? waiting_fields[51:44] : in_fields[51:44];

    // Occupancy
    reg [COUNT_W-1:0] count;
    reg [PTR_W-1:0]   read_ptr;
    reg [PTR_W-1:0]   write_ptr;

    wire ring_empty = (count < 3'd2);
    wire ring_pop = waiting & issue & ~ring_empty;
    wire ring_push = in_accepted & waiting & ~(issue & ring_empty);

    wire [COUNT_W-1:0] count_next = count + {{(COUNT_W-1){1'b0}}, in_accepted} - {{(COUNT_W-1){1'b0}}, issue};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= {COUNT_W{1'b0}};
            waiting <= 1'b0;
            read_ptr <= {PTR_W{1'b0}};
            write_ptr <= {PTR_W{1'b0}};
        end else begin
            count <= count_next;
            waiting <= (count_next != {COUNT_W{1'b0}});
            read_ptr <= read_ptr + {{(PTR_W-1){1'b0}}, ring_pop};
            write_ptr <= write_ptr + {{(PTR_W-1){1'b0}}, ring_push};
        end
    end

    // Ready for the next cycle
    // op_ready cannot see op_valid of this cycle, so an op taken now is counted
    // as if it will have to wait.
    wire [COUNT_W:0] committed = {1'b0, count_next} + {{COUNT_W{1'b0}}, op_ready};

    always @(posedge clk) begin
        if (!rst_port_n)
            op_ready <= 1'b0;
        else
            op_ready <= (committed < DEPTH);
    end

    // Ring
    // The entry at write_ptr takes every accepted op, and write_ptr moves on
    // only if the op really waits behind the head.
    wire [RING*WIDTH-1:0] ring;

    genvar e;
    generate
        for (e = 0; e < RING; e = e + 1) begin : g_entry
            localparam [PTR_W-1:0] INDEX = e;

            wire            entry_clk;
            reg [WIDTH-1:0] fields;

            vfpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_accepted & (write_ptr == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= in_fields;
            end

            assign ring[e*WIDTH +: WIDTH] = fields;
        end
    endgenerate

    // Head register
    wire head_clk;

    vfpu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (~waiting | issue),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (waiting & ~ring_empty)
            waiting_fields <= ring[read_ptr*WIDTH +: WIDTH];
        else
            waiting_fields <= in_fields;
    end

endmodule
