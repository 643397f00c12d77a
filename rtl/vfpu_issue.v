// Issue gate and issue register. The queue head issues unless a source it
// reads was written by one of the last five ops issued, a slice replays while
// one of its sources still has unreported writes, a slice is full, or it lacks
// its load data, a store-buffer entry or a completion-table entry. The issue
// register drives the slice pins, and only its valid bit depends on the gate.
module vfpu_issue #(
    parameter ENTRIES = 14
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 head_valid,
    input  wire                 waiting,
    input  wire [43:0]          waiting_op,
    input  wire [43:0]          in_op,
    input  wire [7:0]           replay,
    input  wire [7:0]           full,
    input  wire [ENTRIES-1:0]   pending,
    input  wire [ENTRIES*6-1:0] pending_dst,
    input  wire                 table_full,
    input  wire                 load_present,
    input  wire [511:0]         load_data,
    input  wire                 store_full,
    input  wire [2:0]           ctrl_rm,
    input  wire                 ctrl_ftz,
    output wire                 issue,
    output wire [5:0]           head_dst,
    output wire                 head_load,
    output wire                 head_store,
    output reg                  full_stall,
    output reg                  iss_valid,
    output reg  [3:0]           iss_opcode,
    output reg  [5:0]           iss_dst,
    output reg  [5:0]           iss_src_a,
    output reg  [5:0]           iss_src_b,
    output reg  [5:0]           iss_src_c,
    output reg  [15:0]          iss_mask,
    output reg  [2:0]           iss_rm,
    output reg                  iss_ftz,
    output wire [511:0]         iss_ld_data
);

    localparam HISTORY = 5;

    // Head fields
    wire [43:0] head_fields = waiting ? waiting_op : in_op;
    wire [3:0]  opcode = head_fields[43:40];
    wire [5:0]  dst = head_fields[39:34];
    wire [5:0]  src_a = head_fields[33:28];
    wire [5:0]  src_b = head_fields[27:22];
    wire [5:0]  src_c = head_fields[21:16];
    wire [15:0] mask = head_fields[15:0];

    assign head_dst = dst;

    // Loads and stores, decoded for each candidate
    wire waiting_load = (waiting_op[43:40] == 4'd12);
    wire waiting_store = (waiting_op[43:40] == 4'd13);
    wire in_load = (in_op[43:40] == 4'd12);
    wire in_store = (in_op[43:40] == 4'd13);

    assign head_load = waiting ? waiting_load : in_load;
    assign head_store = waiting ? waiting_store : in_store;

    // Destinations of the last five ops issued
    reg [HISTORY-1:0]   recent_valid;
    reg [HISTORY*6-1:0] recent_dst;

    always @(posedge clk) begin
        if (!rst_n)
            recent_valid <= {HISTORY{1'b0}};
        else
            recent_valid <= {recent_valid[HISTORY-2:0], issue & ~head_store};
    end

    always @(posedge clk) begin
        recent_dst <= {recent_dst[(HISTORY-1)*6-1:0], dst};
    end

    // Source match
    // Both candidates for the head are matched straight from their registers
    // and only the results are chosen, to keep the head choice and its fan-out
    // out of the match.
    wire waiting_recent;
    wire waiting_pending;
    wire in_recent;
    wire in_pending;

    vfpu_source_match #(
        .HISTORY (HISTORY),
        .ENTRIES (ENTRIES)
    ) u_waiting_match (
        .opcode       (waiting_op[43:40]),
        .src_a        (waiting_op[33:28]),
        .src_b        (waiting_op[27:22]),
        .src_c        (waiting_op[21:16]),
        .recent_valid (recent_valid),
        .recent_dst   (recent_dst),
        .pending      (pending),
        .pending_dst  (pending_dst),
        .recent_hit   (waiting_recent),
        .pending_hit  (waiting_pending)
    );

    vfpu_source_match #(
        .HISTORY (HISTORY),
        .ENTRIES (ENTRIES)
    ) u_in_match (
        .opcode       (in_op[43:40]),
        .src_a        (in_op[33:28]),
        .src_b        (in_op[27:22]),
        .src_c        (in_op[21:16]),
        .recent_valid (recent_valid),
        .recent_dst   (recent_dst),
        .pending      (pending),
        .pending_dst  (pending_dst),
        .recent_hit   (in_recent),
        .pending_hit  (in_pending)
    );

    wire recent_block = waiting ? waiting_recent : in_recent;
    wire pending_match = waiting ? waiting_pending : in_pending;

    // Load data, store-buffer entry and completion-table entry
    wire resource_block = (head_load & ~load_present) | (head_store & store_full) | table_full;

    // Gate
    // The slice flags arrive late from the partition pins, so they meet the
    // rest of the decision only in the last two gates before the issue
    // register.
    wire ready_early = head_valid & ~recent_block & ~resource_block;
    wire replay_any = |replay;
    wire full_any = |full;
    wire replay_block = replay_any & pending_match;

    assign issue = ready_early & ~replay_block & ~full_any;

    // Cycles lost to a full slice
    always @(posedge clk) begin
        if (!rst_n)
            full_stall <= 1'b0;
        else
            full_stall <= ready_early & ~replay_block & full_any;
    end

    // Issue register
    // The fields follow the head in every cycle and only iss_valid waits for
    // the gate, to keep the gate off the clock-gate enables.
    always @(posedge clk) begin
        if (!rst_n)
            iss_valid <= 1'b0;
        else
            iss_valid <= issue;
    end

    wire fields_clk;

    vfpu_clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (head_valid),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always @(posedge fields_clk) begin
        iss_opcode <= opcode;
        iss_dst <= dst;
        iss_src_a <= src_a;
        iss_src_b <= src_b;
        iss_src_c <= src_c;
        iss_mask <= mask;
        iss_rm <= ctrl_rm;
        iss_ftz <= ctrl_ftz;
    end

    // Load data, one bank per slice
    // A waiting load reloads the same buffer head, so the banks need no
    // issue decision either.
    wire load_take = head_valid & head_load & load_present;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_load
            wire       load_clk;
            reg [63:0] data;

            vfpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_take),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk) begin
                data <= load_data[s*64 +: 64];
            end

            assign iss_ld_data[s*64 +: 64] = data;
        end
    endgenerate

endmodule
