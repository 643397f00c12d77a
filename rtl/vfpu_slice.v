`include "vfpu_defs.vh"

// The slice holds lanes 2k and 2k+1 of every register in three copies of the
// register file, one for each read operand, with two FMA lanes, the assist and
// the ordering queue. An op reads in S0, computes in E1 to E4, and writes or
// enters the queue in W. When the queue could overflow, S0 to E4 stop together
// and the full flag stops issue, and ops already broadcast wait in the skid
// buffer.
module vfpu_slice #(
    parameter OQ_DEPTH = 12
) (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out,
    input  wire        iss_valid,
    input  wire [3:0]  iss_opcode,
    input  wire [5:0]  iss_dst,
    input  wire [5:0]  iss_src_a,
    input  wire [5:0]  iss_src_b,
    input  wire [5:0]  iss_src_c,
    input  wire [1:0]  iss_mask,
    input  wire [2:0]  iss_rm,
    input  wire        iss_ftz,
    input  wire [63:0] iss_ld_data,
    output reg         replay,
    output reg         full,
    output reg         rpt_valid,
    output reg  [4:0]  rpt_flags,
    output reg         sto_valid,
    output reg  [63:0] sto_data
);

    localparam OP_LOAD = 4'd12;
    localparam OP_STORE = 4'd13;
    localparam OP_W = 34;
    localparam WORD_W = OP_W + 64;

    assign scan_out = 8'd0;

    // Reset
    reg reset_n;

    always @(posedge clk_core) begin
        reset_n <= rst_n;
    end

    wire reset = ~reset_n;

    reg hold;

    // Input and skid buffer
    wire [WORD_W-1:0] iss_word = {iss_opcode, iss_dst, iss_src_a, iss_src_b, iss_src_c, iss_mask, iss_rm, iss_ftz, iss_ld_data};
    wire              skid_nonempty;
    wire [WORD_W-1:0] skid_word;

    vfpu_skid_buffer #(
        .WIDTH (WORD_W)
    ) u_skid (
        .clk       (clk_core),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .push      (iss_valid & (hold | skid_nonempty)),
        .push_data (iss_word),
        .pop       (~hold & skid_nonempty),
        .nonempty  (skid_nonempty),
        .head_data (skid_word)
    );

    wire              in_valid = iss_valid | skid_nonempty;
    wire [WORD_W-1:0] in_word = skid_nonempty ? skid_word : iss_word;
    wire              in_load = in_word[WORD_W-1 -: 4] == OP_LOAD;

    // S0
    reg        s0_valid;
    reg [3:0]  s0_opcode;
    reg [5:0]  s0_dst;
    reg [5:0]  s0_src_a;
    reg [5:0]  s0_src_b;
    reg [5:0]  s0_src_c;
    reg [1:0]  s0_mask;
    reg [2:0]  s0_rm;
    reg        s0_ftz;
    reg [63:0] s0_ld_data;
    wire       s0_clk;
    wire       s0_ld_clk;

    // The macros read on s0_clk, so a held E1 keeps its read data.
    vfpu_clock_gate u_s0_gate (
        .clk         (clk_core),
        .enable      (reset | (~hold & (s0_valid | in_valid))),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    vfpu_clock_gate u_s0_ld_gate (
        .clk         (clk_core),
        .enable      (~hold & in_valid & in_load),
        .test_enable (scan_en),
        .gated_clk   (s0_ld_clk)
    );

    always @(posedge s0_clk) begin
        s0_valid <= ~reset & in_valid;
        {s0_opcode, s0_dst, s0_src_a, s0_src_b, s0_src_c, s0_mask, s0_rm, s0_ftz} <= in_word[WORD_W-1:64];
    end

    always @(posedge s0_ld_clk) begin
        s0_ld_data <= in_word[63:0];
    end

    wire s0_load = s0_opcode == OP_LOAD;
    wire s0_store = s0_opcode == OP_STORE;
    wire s0_reads_a = s0_valid & ~s0_load & ~s0_store;
    wire s0_reads_b = s0_valid & (s0_opcode <= 4'd9);
    wire s0_reads_c = s0_valid & ((s0_opcode <= 4'd3) | s0_store);

    // Register file
    wire        wr_en;
    wire [5:0]  wr_addr;
    wire [1:0]  wr_enable;
    wire [63:0] wr_data;
    wire [4:0]  wr_flags;
    wire [63:0] wr_mask = {{32{wr_enable[1]}}, {32{wr_enable[0]}}};
    wire [63:0] read_a;
    wire [63:0] read_b;
    wire [63:0] read_c;

    vfpu_regfile u_regfile_a (
        .write_clk    (clk_core),
        .write_enable (wr_en),
        .write_addr   (wr_addr),
        .write_data   (wr_data),
        .write_mask   (wr_mask),
        .read_clk     (s0_clk),
        .read_enable  (s0_reads_a),
        .read_addr    (s0_src_a),
        .read_data    (read_a)
    );

    vfpu_regfile u_regfile_b (
        .write_clk    (clk_core),
        .write_enable (wr_en),
        .write_addr   (wr_addr),
        .write_data   (wr_data),
        .write_mask   (wr_mask),
        .read_clk     (s0_clk),
        .read_enable  (s0_reads_b),
        .read_addr    (s0_src_b),
        .read_data    (read_b)
    );

    vfpu_regfile u_regfile_c (
        .write_clk    (clk_core),
        .write_enable (wr_en),
        .write_addr   (wr_addr),
        .write_data   (wr_data),
        .write_mask   (wr_mask),
        .read_clk     (s0_clk),
        .read_enable  (s0_reads_c),
        .read_addr    (s0_src_c),
        .read_data    (read_c)
    );

    // E1
    reg        e1_valid;
    reg [3:0]  e1_opcode;
    reg [5:0]  e1_dst;
    reg [1:0]  e1_mask;
    reg [2:0]  e1_rm;
    reg        e1_ftz;
    reg [63:0] e1_ld_data;
    wire       e1_clk;
    wire       e1_ld_clk;

    vfpu_clock_gate u_e1_gate (
        .clk         (clk_core),
        .enable      (reset | (~hold & (s0_valid | e1_valid))),
        .test_enable (scan_en),
        .gated_clk   (e1_clk)
    );

    vfpu_clock_gate u_e1_ld_gate (
        .clk         (clk_core),
        .enable      (~hold & s0_valid & s0_load),
        .test_enable (scan_en),
        .gated_clk   (e1_ld_clk)
    );

    always @(posedge e1_clk) begin
        e1_valid <= ~reset & s0_valid;
        e1_opcode <= s0_opcode;
        e1_dst <= s0_dst;
        e1_mask <= s0_mask;
        e1_rm <= s0_rm;
        e1_ftz <= s0_ftz;
    end

    always @(posedge e1_ld_clk) begin
        e1_ld_data <= s0_ld_data;
    end

    wire e1_load = e1_opcode == OP_LOAD;
    wire e1_store = e1_opcode == OP_STORE;

    // Store output, sent on the edge that E1 leaves
    wire sto_load = e1_valid & e1_store & ~hold;
    wire sto_clk;

    vfpu_clock_gate u_sto_gate (
        .clk         (clk_core),
        .enable      (sto_load),
        .test_enable (scan_en),
        .gated_clk   (sto_clk)
    );

    always @(posedge sto_clk) begin
        sto_data <= read_c;
    end

    always @(posedge clk_core) begin
        if (reset)
            sto_valid <= 1'b0;
        else
            sto_valid <= sto_load;
    end

    // E2 to E4 carry only ops that write a register
    reg        e2_valid;
    reg        e2_load;
    reg [5:0]  e2_dst;
    reg [1:0]  e2_mask;
    reg [63:0] e2_ld_data;
    wire       e2_clk;
    wire       e2_ld_clk;

    vfpu_clock_gate u_e2_gate (
        .clk         (clk_core),
        .enable      (reset | (~hold & (e1_valid | e2_valid))),
        .test_enable (scan_en),
        .gated_clk   (e2_clk)
    );

    vfpu_clock_gate u_e2_ld_gate (
        .clk         (clk_core),
        .enable      (~hold & e1_valid & e1_load),
        .test_enable (scan_en),
        .gated_clk   (e2_ld_clk)
    );

    always @(posedge e2_clk) begin
        e2_valid <= ~reset & e1_valid & ~e1_store;
        e2_load <= e1_load;
        e2_dst <= e1_dst;
        e2_mask <= e1_mask;
    end

    always @(posedge e2_ld_clk) begin
        e2_ld_data <= e1_ld_data;
    end

    reg        e3_valid;
    reg        e3_load;
    reg [5:0]  e3_dst;
    reg [1:0]  e3_mask;
    reg [63:0] e3_ld_data;
    wire       e3_clk;
    wire       e3_ld_clk;

    vfpu_clock_gate u_e3_gate (
        .clk         (clk_core),
        .enable      (reset | (~hold & (e2_valid | e3_valid))),
        .test_enable (scan_en),
        .gated_clk   (e3_clk)
    );

    vfpu_clock_gate u_e3_ld_gate (
        .clk         (clk_core),
        .enable      (~hold & e2_valid & e2_load),
        .test_enable (scan_en),
        .gated_clk   (e3_ld_clk)
    );

    always @(posedge e3_clk) begin
        e3_valid <= ~reset & e2_valid;
        e3_load <= e2_load;
        e3_dst <= e2_dst;
        e3_mask <= e2_mask;
    end

    always @(posedge e3_ld_clk) begin
        e3_ld_data <= e2_ld_data;
    end

    wire [1:0] lane_e3_assist;
    wire [1:0] e3_assist = lane_e3_assist & {2{e3_valid}};

    reg        e4_valid;
    reg        e4_load;
    reg [5:0]  e4_dst;
    reg [1:0]  e4_mask;
    reg [1:0]  e4_assist;
    reg [63:0] e4_ld_data;
    wire       e4_clk;
    wire       e4_ld_clk;

    vfpu_clock_gate u_e4_gate (
        .clk         (clk_core),
        .enable      (reset | (~hold & (e3_valid | e4_valid))),
        .test_enable (scan_en),
        .gated_clk   (e4_clk)
    );

    vfpu_clock_gate u_e4_ld_gate (
        .clk         (clk_core),
        .enable      (~hold & e3_valid & e3_load),
        .test_enable (scan_en),
        .gated_clk   (e4_ld_clk)
    );

    always @(posedge e4_clk) begin
        e4_valid <= ~reset & e3_valid;
        e4_load <= e3_load;
        e4_dst <= e3_dst;
        e4_mask <= e3_mask;
        e4_assist <= e3_assist;
    end

    always @(posedge e4_ld_clk) begin
        e4_ld_data <= e3_ld_data;
    end

    // W is never held, so a held E4 leaves a bubble here
    reg        w_valid;
    reg        w_load;
    reg [5:0]  w_dst;
    reg [1:0]  w_mask;
    reg [63:0] w_ld_data;
    wire       w_clk;
    wire       w_ld_clk;

    always @(posedge clk_core) begin
        if (reset)
            w_valid <= 1'b0;
        else
            w_valid <= e4_valid & ~hold;
    end

    vfpu_clock_gate u_w_gate (
        .clk         (clk_core),
        .enable      (e4_valid & ~hold),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    vfpu_clock_gate u_w_ld_gate (
        .clk         (clk_core),
        .enable      (e4_valid & e4_load & ~hold),
        .test_enable (scan_en),
        .gated_clk   (w_ld_clk)
    );

    always @(posedge w_clk) begin
        w_load <= e4_load;
        w_dst <= e4_dst;
        w_mask <= e4_mask;
    end

    always @(posedge w_ld_clk) begin
        w_ld_data <= e4_ld_data;
    end

    // Lanes
    wire [1:0]                 lane_w_assist;
    wire [31:0]                lane0_result;
    wire [31:0]                lane1_result;
    wire [4:0]                 lane0_flags;
    wire [4:0]                 lane1_flags;
    wire [`VFPU_INTER_W-1:0]   lane0_inter;
    wire [`VFPU_INTER_W-1:0]   lane1_inter;

    vfpu_fma_lane u_lane0 (
        .clk       (clk_core),
        .scan_en   (scan_en),
        .hold      (hold),
        .e1_valid  (e1_valid),
        .e1_opcode (e1_opcode),
        .e1_rm     (e1_rm),
        .e1_ftz    (e1_ftz),
        .e1_enable (e1_mask[0]),
        .e1_a      (read_a[31:0]),
        .e1_b      (read_b[31:0]),
        .e1_c      (read_c[31:0]),
        .e3_assist (lane_e3_assist[0]),
        .w_assist  (lane_w_assist[0]),
        .w_result  (lane0_result),
        .w_flags   (lane0_flags),
        .w_inter   (lane0_inter)
    );

    vfpu_fma_lane u_lane1 (
        .clk       (clk_core),
        .scan_en   (scan_en),
        .hold      (hold),
        .e1_valid  (e1_valid),
        .e1_opcode (e1_opcode),
        .e1_rm     (e1_rm),
        .e1_ftz    (e1_ftz),
        .e1_enable (e1_mask[1]),
        .e1_a      (read_a[63:32]),
        .e1_b      (read_b[63:32]),
        .e1_c      (read_c[63:32]),
        .e3_assist (lane_e3_assist[1]),
        .w_assist  (lane_w_assist[1]),
        .w_result  (lane1_result),
        .w_flags   (lane1_flags),
        .w_inter   (lane1_inter)
    );

    // The lanes' W registers hold their last op through a bubble at W.
    wire [1:0]  w_assist = lane_w_assist & {2{w_valid}};
    wire [63:0] w_data = w_load ? w_ld_data : {lane1_result, lane0_result};

    // Ordering queue and assist
    wire                     queue_empty;
    wire                     assist_start;
    wire [`VFPU_INTER_W-1:0] assist_inter;
    wire                     assist_busy;
    wire                     assist_done;
    wire [31:0]              assist_result;
    wire [4:0]               assist_flags;

    vfpu_ordering_queue #(
        .DEPTH (OQ_DEPTH)
    ) u_queue (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .w_valid       (w_valid),
        .w_dst         (w_dst),
        .w_enable      (w_mask),
        .w_assist      (w_assist),
        .w_data        (w_data),
        .w_flags0      (lane0_flags),
        .w_flags1      (lane1_flags),
        .w_inter0      (lane0_inter),
        .w_inter1      (lane1_inter),
        .wr_en         (wr_en),
        .wr_addr       (wr_addr),
        .wr_enable     (wr_enable),
        .wr_data       (wr_data),
        .wr_flags      (wr_flags),
        .empty         (queue_empty),
        .assist_start  (assist_start),
        .assist_inter  (assist_inter),
        .assist_busy   (assist_busy),
        .assist_done   (assist_done),
        .assist_result (assist_result),
        .assist_flags  (assist_flags)
    );

    vfpu_assist u_assist (
        .clk     (clk_core),
        .rst_n   (reset_n),
        .scan_en (scan_en),
        .start   (assist_start),
        .inter   (assist_inter),
        .busy    (assist_busy),
        .done    (assist_done),
        .result  (assist_result),
        .flags   (assist_flags)
    );

    // Write report
    always @(posedge clk_core) begin
        if (reset)
            rpt_valid <= 1'b0;
        else
            rpt_valid <= wr_en;
        rpt_flags <= wr_flags;
    end

    // Occupancy: queue entries plus ops in W and E4. It never exceeds
    // OQ_DEPTH + 1, because the stages stop as soon as it exceeds OQ_DEPTH.
    reg [3:0] occupancy;
    wire      enter_e4 = ~hold & e3_valid;

    always @(posedge clk_core) begin
        if (reset)
            occupancy <= 4'd0;
        else
            occupancy <= occupancy + {3'd0, enter_e4} - {3'd0, wr_en};
    end

    // Full and hold look at the occupancy after this edge. The compares use
    // the registered count alone, so only the up and down terms arrive late.
    // Hold is a copy of full that keeps the stage gates off the pin's driver.
    localparam [3:0] LIMIT = OQ_DEPTH[3:0];

    wire over_if_up = occupancy >= LIMIT;
    wire over_if_same = occupancy >= LIMIT + 4'd1;
    wire over_if_down = occupancy >= LIMIT + 4'd2;
    wire full_next = (enter_e4 & ~wr_en) ? over_if_up : (~enter_e4 & wr_en) ? over_if_down : over_if_same;

    always @(posedge clk_core) begin
        if (reset) begin
            full <= 1'b0;
            hold <= 1'b0;
        end else begin
            full <= full_next;
            hold <= full_next;
        end
    end

    // Replay flag. It stays up for six cycles after the last hold cycle,
    // the time an op held in the second skid entry needs to write.
    reg [2:0] hold_age;

    always @(posedge clk_core) begin
        if (reset)
            hold_age <= 3'd0;
        else if (hold)
            hold_age <= 3'd5;
        else if (hold_age != 3'd0)
            hold_age <= hold_age - 3'd1;
    end

    wire replay_next = (|e3_assist) | (|e4_assist) | (|w_assist) | assist_busy | ~queue_empty | skid_nonempty | hold | (hold_age != 3'd0);

    always @(posedge clk_core) begin
        if (reset)
            replay <= 1'b0;
        else
            replay <= replay_next;
    end

endmodule
