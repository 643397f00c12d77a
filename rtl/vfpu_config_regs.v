// Configuration registers and counters in the clk_core domain. A ring access
// arrives as a request level from clk_ring with address and data held stable.
// The registers act once on each rising edge of the synchronized request and
// raise the acknowledge, which falls again after the request has fallen.
module vfpu_config_regs #(
    parameter [7:0] REVISION = 8'h10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        req,
    input  wire [7:0]  req_addr,
    input  wire [4:0]  req_wdata,
    input  wire        req_write,
    output reg         ack,
    output reg  [7:0]  rdata,
    input  wire        cpl_valid,
    input  wire [4:0]  cpl_flags,
    input  wire [7:0]  replay,
    input  wire        full_stall,
    output reg  [2:0]  ctrl_rm,
    output reg         ctrl_ftz,
    output reg  [4:0]  xmask
);

    // Request edge
    // The previous level resets high, so a request that is already up when
    // the reset ends is never taken: the ring has answered it with an error.
    wire req_sync;
    reg  req_seen;

    vfpu_sync2 u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    wire access = req_sync & ~req_seen;
    wire write = access & req_write;
    wire read = access & ~req_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            req_seen <= 1'b1;
            ack <= 1'b0;
        end else begin
            req_seen <= req_sync;
            ack <= access | (ack & req_sync);
        end
    end

    // Address decode
    wire at_ctrl = (req_addr == 8'h00);
    wire at_xmask = (req_addr == 8'h01);
    wire at_xflags = (req_addr == 8'h02);
    wire at_replay = (req_addr[7:4] == 4'h1);
    wire at_stall = (req_addr[7:1] == 7'h10);
    wire at_revision = (req_addr == 8'h03);

    // CTRL and XMASK
    wire ctrl_clk;
    wire xmask_clk;

    vfpu_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (~rst_n | (write & at_ctrl)),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (!rst_n) begin
            ctrl_rm <= 3'd0;
            ctrl_ftz <= 1'b0;
        end else begin
            ctrl_rm <= req_wdata[2:0];
            ctrl_ftz <= req_wdata[3];
        end
    end

    vfpu_clock_gate u_xmask_gate (
        .clk         (clk),
        .enable      (~rst_n | (write & at_xmask)),
        .test_enable (scan_en),
        .gated_clk   (xmask_clk)
    );

    always @(posedge xmask_clk) begin
        if (!rst_n)
            xmask <= 5'h1f;
        else
            xmask <= req_wdata[4:0];
    end

    // XFLAGS
    // A flag that a completion raises in the cycle of a clearing write stays set.
    reg  [4:0] xflags;
    wire [4:0] xflags_clear = (write & at_xflags) ? req_wdata[4:0] : 5'd0;
    wire [4:0] xflags_raise = cpl_valid ? cpl_flags : 5'd0;

    always @(posedge clk) begin
        if (!rst_n)
            xflags <= 5'd0;
        else
            xflags <= (xflags & ~xflags_clear) | xflags_raise;
    end

    // Replay counters
    reg [7:0] replay_seen;

    always @(posedge clk) begin
        replay_seen <= replay;
    end

    wire [63:0]  replay_count;
    wire [63:0]  replay_held;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_replay
            localparam [2:0] SLICE = k;

            wire selected = at_replay & (req_addr[3:1] == SLICE);

            vfpu_event_counter u_counter (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .event_seen (replay_seen[k]),
                .clear      (write & selected),
                .snapshot   (read & selected & ~req_addr[0]),
                .low        (replay_count[k*8 +: 8]),
                .held       (replay_held[k*8 +: 8])
            );
        end
    endgenerate

    // Full-stall counter
    wire [7:0]  stall_count;
    wire [7:0]  stall_held;

    vfpu_event_counter u_stall_counter (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .event_seen (full_stall),
        .clear      (write & at_stall),
        .snapshot   (read & at_stall & ~req_addr[0]),
        .low        (stall_count),
        .held       (stall_held)
    );

    // REVISION
    // Each bit comes from a tie pair of its own, so that a metal-only change can step the code.
    wire [7:0] revision;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_revision
            vfpu_revision_bit #(
                .VALUE (REVISION[b])
            ) u_bit (
                .value (revision[b])
            );
        end
    endgenerate

    // Read data
    // rdata holds from the acknowledge until the next access, so clk_ring can
    // sample it at any time while the acknowledge is seen high.
    reg [7:0] read_value;

    wire [7:0]  replay_selected = replay_count[req_addr[3:1]*8 +: 8];
    wire [7:0]  replay_held_selected = replay_held[req_addr[3:1]*8 +: 8];

    always @(*) begin
        if (at_ctrl)
            read_value = {4'd0, ctrl_ftz, ctrl_rm};
        else if (at_xmask)
            read_value = {3'd0, xmask};
        else if (at_xflags)
            read_value = {3'd0, xflags};
        else if (at_replay)
            read_value = req_addr[0] ? replay_held_selected : replay_selected;
        else if (at_stall)
            read_value = req_addr[0] ? stall_held : stall_count;
        else if (at_revision)
            read_value = revision;
        else
            read_value = 8'd0;
    end

    wire rdata_clk;

    vfpu_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata <= read_value;
    end

endmodule
