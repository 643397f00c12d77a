`include "vfpu_defs.vh"

// Ordering queue of the slice. While it is empty and no lane at W needs the
// assist, the op at W writes the register file directly. Otherwise it enters
// the tail, and a lane that needs the assist enters as pending with its wide
// intermediate. The head writes once neither of its lanes is pending, so every
// register is written in program order. We start the assist on the oldest
// pending lane, and its result replaces that lane's intermediate.
module vfpu_ordering_queue #(
    parameter DEPTH = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     w_valid,
    input  wire [5:0]               w_dst,
    input  wire [1:0]               w_enable,
    input  wire [1:0]               w_assist,
    input  wire [63:0]              w_data,
    input  wire [4:0]               w_flags0,
    input  wire [4:0]               w_flags1,
    input  wire [`VFPU_INTER_W-1:0] w_inter0,
    input  wire [`VFPU_INTER_W-1:0] w_inter1,

    output wire                     wr_en,
    output wire [5:0]               wr_addr,
    output wire [1:0]               wr_enable,
    output wire [63:0]              wr_data,
    output wire [4:0]               wr_flags,
    output wire                     empty,

    output wire                     assist_start,
    output reg  [`VFPU_INTER_W-1:0] assist_inter,
    input  wire                     assist_busy,
    input  wire                     assist_done,
    input  wire [31:0]              assist_result,
    input  wire [4:0]               assist_flags
);

    // A lane slot holds {flags, result} in its low part, or the intermediate
    // across both parts while pending. Slot 2i+l is lane l of entry i.
    localparam SLOTS = 2 * DEPTH;
    localparam LOW_W = 37;
    localparam HIGH_W = `VFPU_INTER_W - LOW_W;

    reg [DEPTH-1:0] valid;
    reg [SLOTS-1:0] pending;
    reg [DEPTH-1:0] head;
    reg [DEPTH-1:0] tail;
    reg             serving;
    reg [SLOTS-1:0] serve_slot;

    wire [DEPTH*6-1:0]      entry_dst;
    wire [DEPTH*2-1:0]      entry_enable;
    wire [SLOTS*LOW_W-1:0]  slot_low;
    wire [SLOTS*HIGH_W-1:0] slot_high;

    // Direct write or entry at the tail
    assign empty = ~|valid;

    wire direct = w_valid & empty & ~|w_assist;
    wire enter = w_valid & ~direct;
    wire [DEPTH-1:0] enter_entry = tail & {DEPTH{enter}};

    // Write from the head
    wire [DEPTH-1:0] ready;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_ready
            assign ready[i] = valid[i] & ~pending[2*i] & ~pending[2*i+1];
        end
    endgenerate

    wire [DEPTH-1:0] retire_entry = head & ready;
    wire retire = |retire_entry;

    reg [5:0]  head_dst;
    reg [1:0]  head_enable;
    reg [63:0] head_data;
    reg [4:0]  head_flags;
    integer e;

    always @(*) begin
        head_dst = 6'd0;
        head_enable = 2'd0;
        head_data = 64'd0;
        head_flags = 5'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            head_dst = head_dst | ({6{head[e]}} & entry_dst[6*e +: 6]);
            head_enable = head_enable | ({2{head[e]}} & entry_enable[2*e +: 2]);
            head_data[31:0] = head_data[31:0] | ({32{head[e]}} & slot_low[LOW_W*(2*e) +: 32]);
            head_data[63:32] = head_data[63:32] | ({32{head[e]}} & slot_low[LOW_W*(2*e+1) +: 32]);
            head_flags = head_flags | ({5{head[e]}} & slot_low[LOW_W*(2*e) + 32 +: 5]);
            head_flags = head_flags | ({5{head[e]}} & slot_low[LOW_W*(2*e+1) + 32 +: 5]);
        end
    end

    // The queue is either empty, and only a direct write can happen, or
    // not, and only the head can write.
    assign wr_en = direct | retire;
    assign wr_addr = empty ? w_dst : head_dst;
    assign wr_enable = empty ? w_enable : head_enable;
    assign wr_data = empty ? w_data : head_data;
    assign wr_flags = empty ? (w_flags0 | w_flags1) : head_flags;

    // Oldest pending lane
    reg [DEPTH-1:0] from_head;
    reg [SLOTS-1:0] after_head;
    integer f;

    always @(*) begin
        from_head[0] = head[0];
        for (f = 1; f < DEPTH; f = f + 1)
            from_head[f] = from_head[f-1] | head[f];
        for (f = 0; f < SLOTS; f = f + 1)
            after_head[f] = from_head[f/2];
    end

    wire [SLOTS-1:0] pending_late = pending & after_head;
    wire [SLOTS-1:0] first_late = pending_late & (~pending_late + 1'b1);
    wire [SLOTS-1:0] first_any = pending & (~pending + 1'b1);
    wire [SLOTS-1:0] start_slot = |pending_late ? first_late : first_any;

    assign assist_start = |pending & ~serving & ~assist_busy;

    integer s;

    always @(*) begin
        assist_inter = {`VFPU_INTER_W{1'b0}};
        for (s = 0; s < SLOTS; s = s + 1)
            assist_inter = assist_inter | ({`VFPU_INTER_W{start_slot[s]}} & {slot_high[HIGH_W*s +: HIGH_W], slot_low[LOW_W*s +: LOW_W]});
    end

    wire [SLOTS-1:0] done_slot = serve_slot & {SLOTS{assist_done}};

    // Control state
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            pending <= {SLOTS{1'b0}};
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(DEPTH-1){1'b0}}, 1'b1};
            serving <= 1'b0;
        end else begin
            valid <= enter_entry | (valid & ~retire_entry);
            for (k = 0; k < SLOTS; k = k + 1) begin
                if (enter_entry[k/2])
                    pending[k] <= w_assist[k%2];
                else if (done_slot[k])
                    pending[k] <= 1'b0;
            end
            if (retire)
                head <= {head[DEPTH-2:0], head[DEPTH-1]};
            if (enter)
                tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
            if (assist_start)
                serving <= 1'b1;
            else if (assist_done)
                serving <= 1'b0;
        end
    end

    // Slot being served, read only while serving
    wire serve_clk;

    vfpu_clock_gate u_serve_gate (
        .clk         (clk),
        .enable      (assist_start),
        .test_enable (scan_en),
        .gated_clk   (serve_clk)
    );

    always @(posedge serve_clk) begin
        serve_slot <= start_slot;
    end

    // Entries
    wire [LOW_W-1:0] w_low0 = w_assist[0] ? w_inter0[LOW_W-1:0] : {w_flags0, w_data[31:0]};
    wire [LOW_W-1:0] w_low1 = w_assist[1] ? w_inter1[LOW_W-1:0] : {w_flags1, w_data[63:32]};

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg [5:0]        dst;
            reg [1:0]        enable;
            reg [LOW_W-1:0]  low0;
            reg [LOW_W-1:0]  low1;
            reg [HIGH_W-1:0] high0;
            reg [HIGH_W-1:0] high1;
            wire             entry_clk;
            wire             low0_clk;
            wire             low1_clk;
            wire             high0_clk;
            wire             high1_clk;

            vfpu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (enter_entry[i]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            vfpu_clock_gate u_low0_gate (
                .clk         (clk),
                .enable      (enter_entry[i] | done_slot[2*i]),
                .test_enable (scan_en),
                .gated_clk   (low0_clk)
            );

            vfpu_clock_gate u_low1_gate (
                .clk         (clk),
                .enable      (enter_entry[i] | done_slot[2*i+1]),
                .test_enable (scan_en),
                .gated_clk   (low1_clk)
            );

            vfpu_clock_gate u_high0_gate (
                .clk         (clk),
                .enable      (enter_entry[i] & w_assist[0]),
                .test_enable (scan_en),
                .gated_clk   (high0_clk)
            );

            vfpu_clock_gate u_high1_gate (
                .clk         (clk),
                .enable      (enter_entry[i] & w_assist[1]),
                .test_enable (scan_en),
                .gated_clk   (high1_clk)
            );

            always @(posedge entry_clk) begin
                dst <= w_dst;
                enable <= w_enable;
            end

            // The assist's result lands only in a valid entry, and ops enter
            // only into free ones, so the two never meet.
            always @(posedge low0_clk) begin
                low0 <= done_slot[2*i] ? {assist_flags, assist_result} : w_low0;
            end

            always @(posedge low1_clk) begin
                low1 <= done_slot[2*i+1] ? {assist_flags, assist_result} : w_low1;
            end

            always @(posedge high0_clk) begin
                high0 <= w_inter0[`VFPU_INTER_W-1:LOW_W];
            end

            always @(posedge high1_clk) begin
                high1 <= w_inter1[`VFPU_INTER_W-1:LOW_W];
            end

            assign entry_dst[6*i +: 6] = dst;
            assign entry_enable[2*i +: 2] = enable;
            assign slot_low[LOW_W*(2*i) +: LOW_W] = low0;
            assign slot_low[LOW_W*(2*i+1) +: LOW_W] = low1;
            assign slot_high[HIGH_W*(2*i) +: HIGH_W] = high0;
            assign slot_high[HIGH_W*(2*i+1) +: HIGH_W] = high1;
        end
    endgenerate

endmodule
