// Target on the register ring, clocked by clk_ring. Every byte runs through a
// fixed line of eight registers. When the last byte of a request for this unit
// is in the input register, the access is either started as a request to the
// core, through a four-phase handshake, or refused at once. The answer is
// written into the frame as it leaves, four cycles later for the status byte.
module vfpu_ring_target (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rst_port_n,
    input  wire       scan_en,
    input  wire       ring_in_valid,
    input  wire [7:0] ring_in_data,
    output reg        ring_out_valid,
    output reg  [7:0] ring_out_data,
    input  wire       core_rst_n,
    output reg        req,
    output reg  [7:0] req_addr,
    output reg  [7:0] req_wdata,
    output reg        req_write,
    input  wire       ack,
    input  wire [7:0] rdata
);

    // What the output stage does with a byte
    localparam [2:0] PASS = 3'd0;
    localparam [2:0] FORWARD = 3'd1;
    localparam [2:0] REFUSE = 3'd2;
    localparam [2:0] ANSWER = 3'd3;
    localparam [2:0] DATA = 3'd4;

    localparam STAGES = 6;

    // Crossings from the core
    wire ack_sync;
    wire core_rst_sync_n;

    vfpu_sync2 u_ack_sync (
        .clk (clk),
        .d   (ack),
        .q   (ack_sync)
    );

    vfpu_sync2 u_reset_sync (
        .clk (clk),
        .d   (core_rst_n),
        .q   (core_rst_sync_n)
    );

    // Port registers
    reg       in_valid;
    reg [7:0] in_data;

    always @(posedge clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    // Frame alignment
    // A frame can straddle the end of a ring reset. Its later bytes must not
    // pass as a frame of their own, so after a reset bytes are taken only from
    // the first one that follows an idle cycle.
    reg synced;

    always @(posedge clk) begin
        if (!rst_n)
            synced <= ~in_valid;
        else if (!in_valid)
            synced <= 1'b1;
    end

    wire in_byte = in_valid & synced;

    // Byte position within the frame
    reg [1:0] position;

    always @(posedge clk) begin
        if (!rst_n)
            position <= 2'd0;
        else if (in_byte & (position != 2'd2))
            position <= position + 2'd1;
        else
            position <= 2'd0;
    end

    // Delay line
    reg [STAGES-1:0] line_valid;
    reg [7:0]        line_data [0:STAGES-1];
    reg [2:0]        line_action [0:STAGES-1];

    // Decision on a complete frame
    // Byte 0 is in stage 1, byte 1 in stage 0 and byte 2 in the port register.
    wire       frame_end = in_byte & (position == 2'd2);
    wire [7:0] byte0 = line_data[1];
    wire [7:0] address = line_data[0];
    wire       request = ~byte0[7];
    wire       for_us = request & (byte0[5:0] == 6'd0);

    // REVISION (0x03) is read-only, so a write to it is answered with an error
    wire read_only = (address == 8'h03);
    wire address_known = (address <= 8'h02) | (read_only & ~byte0[6]) | (address[7:4] == 4'h1) | (address == 8'h20) | (address == 8'h21);
    wire idle = ~req & ~ack_sync;
    wire start = frame_end & for_us & address_known & idle & core_rst_sync_n;

    reg [2:0] marked_action;

    always @(*) begin
        if (!frame_end)
            marked_action = line_action[1];
        else if (!request)
            marked_action = PASS;
        else if (!for_us)
            marked_action = FORWARD;
        else if (start)
            marked_action = ANSWER;
        else
            marked_action = REFUSE;
    end

    wire [2:0] byte2_action = (frame_end & for_us) ? DATA : PASS;

    always @(posedge clk) begin
        if (!rst_n)
            line_valid <= {STAGES{1'b0}};
        else
            line_valid <= {line_valid[STAGES-2:0], in_byte};
    end

    integer i;

    always @(posedge clk) begin
        line_data[0] <= in_data;
        line_action[0] <= byte2_action;
        for (i = 1; i < STAGES; i = i + 1) begin
            line_data[i] <= line_data[i-1];
        end
        line_action[1] <= line_action[0];
        line_action[2] <= marked_action;
        for (i = 3; i < STAGES; i = i + 1) begin
            line_action[i] <= line_action[i-1];
        end
    end

    // Access to the core
    // The request stays up until the acknowledge is seen or the status byte
    // leaves. A core that is out of reset acknowledges within about three
    // clk_core cycles, far inside the four clk_ring cycles allowed here.
    wire [7:0] last_data = line_data[STAGES-1];
    wire [2:0] last_action = line_action[STAGES-1];
    wire       status_out = line_valid[STAGES-1] & (last_action == ANSWER);
    reg        acked;
    wire       access_ok = acked | (req & ack_sync);

    always @(posedge clk) begin
        if (!rst_n) begin
            req <= 1'b0;
            acked <= 1'b0;
        end else if (start) begin
            req <= 1'b1;
            acked <= 1'b0;
        end else begin
            if (req & ack_sync)
                acked <= 1'b1;
            if ((req & ack_sync) | status_out)
                req <= 1'b0;
        end
    end

    wire request_clk;

    vfpu_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        req_addr <= address;
        req_wdata <= in_data;
        req_write <= byte0[6];
    end

    // Response data, kept from the status byte to the data byte
    // The core holds rdata from its acknowledge until the next access.
    reg [7:0] response_data;

    wire response_clk;

    vfpu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (line_valid[STAGES-1] & ((last_action == ANSWER) | (last_action == REFUSE))),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if ((last_action == ANSWER) & access_ok)
            response_data <= req_write ? req_wdata : rdata;
        else
            response_data <= 8'd0;
    end

    // Output stage
    reg [7:0] out_next;

    always @(*) begin
        case (last_action)
            FORWARD: out_next = {last_data[7:6], last_data[5:0] - 6'd1};
            REFUSE:  out_next = {2'b11, last_data[5:0]};
            ANSWER:  out_next = {1'b1, ~access_ok, last_data[5:0]};
            DATA:    out_next = response_data;
            default: out_next = last_data;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_port_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= line_valid[STAGES-1];
    end

    always @(posedge clk) begin
        ring_out_data <= out_next;
    end

endmodule
