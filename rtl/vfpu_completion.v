// Completion table, which is also the table of pending register writes. Every
// issued op takes the tail entry. The n-th write report of a slice belongs to
// the n-th register-writing op, so each report goes to the oldest writing
// entry that the slice has not reported yet. The head entry completes when all
// eight slices have reported it, or for a store when its data has been taken
// on the store port, and at most one op completes per cycle.
module vfpu_completion #(
    parameter ENTRIES = 14
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 rst_port_n,
    input  wire                 scan_en,
    input  wire                 issue,
    input  wire                 head_valid,
    input  wire [7:0]           head_tag,
    input  wire [5:0]           head_dst,
    input  wire                 head_store,
    input  wire [7:0]           rpt_valid,
    input  wire [39:0]          rpt_flags,
    input  wire                 store_taken,
    input  wire [4:0]           xmask,
    output reg                  table_full,
    output reg  [ENTRIES-1:0]   pending,
    output wire [ENTRIES*6-1:0] pending_dst,
    output reg                  cpl_valid,
    output reg  [7:0]           cpl_tag,
    output reg  [4:0]           cpl_flags,
    output reg                  cpl_trap
);

    localparam COUNT_W = $clog2(ENTRIES + 1);

    // Pointers, one-hot, and occupancy
    reg [ENTRIES-1:0] at_head;
    reg [ENTRIES-1:0] at_tail;
    reg [ENTRIES-1:0] from_head;
    reg [COUNT_W-1:0] count;
    reg [COUNT_W-1:0] stores_taken;
    reg [ENTRIES-1:0] valid;

    // Entry contents
    wire [ENTRIES*8-1:0] tags;
    wire [ENTRIES-1:0]   writes;
    reg  [ENTRIES*8-1:0] awaiting;
    reg  [ENTRIES*5-1:0] flags;

    // Head entry
    reg [7:0] head_awaiting;
    reg [4:0] head_flags;
    reg [7:0] head_entry_tag;
    reg       head_writes;
    reg       head_entry_valid;
    integer   n;

    always @(*) begin
        head_awaiting = 8'd0;
        head_flags = 5'd0;
        head_entry_tag = 8'd0;
        head_writes = 1'b0;
        head_entry_valid = 1'b0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            if (at_head[n]) begin
                head_awaiting = awaiting[n*8 +: 8];
                head_flags = flags[n*5 +: 5];
                head_entry_tag = tags[n*8 +: 8];
                head_writes = writes[n];
                head_entry_valid = valid[n];
            end
        end
    end

    // Head completion
    // A slice that still owes the head entry its report reports it now if it
    // reports at all.
    wire [7:0] head_reports = rpt_valid & head_awaiting;
    wire       reports_done = ~|(head_awaiting & ~rpt_valid);
    wire       store_done = (stores_taken != {COUNT_W{1'b0}}) | store_taken;
    wire       retire = head_entry_valid & (head_writes ? reports_done : store_done);
    wire       retire_store = retire & ~head_writes;

    reg [4:0] head_new_flags;
    integer k;

    always @(*) begin
        head_new_flags = 5'd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (head_reports[k])
                head_new_flags = head_new_flags | rpt_flags[k*5 +: 5];
        end
    end

    wire [4:0] final_flags = head_flags | head_new_flags;

    // Completion port
    always @(posedge clk) begin
        if (!rst_port_n)
            cpl_valid <= 1'b0;
        else
            cpl_valid <= retire;
    end

    always @(posedge clk) begin
        cpl_tag <= head_entry_tag;
        cpl_flags <= final_flags;
        cpl_trap <= |(final_flags & ~xmask);
    end

    // Pointers
    wire [COUNT_W-1:0] count_next = count + {{(COUNT_W-1){1'b0}}, issue} - {{(COUNT_W-1){1'b0}}, retire};

    always @(posedge clk) begin
        if (!rst_n) begin
            at_head <= {{(ENTRIES-1){1'b0}}, 1'b1};
            at_tail <= {{(ENTRIES-1){1'b0}}, 1'b1};
            from_head <= {ENTRIES{1'b1}};
            count <= {COUNT_W{1'b0}};
            table_full <= 1'b0;
            stores_taken <= {COUNT_W{1'b0}};
        end else begin
            if (retire) begin
                at_head <= {at_head[ENTRIES-2:0], at_head[ENTRIES-1]};
                from_head <= at_head[ENTRIES-1] ? {ENTRIES{1'b1}} : (from_head & ~at_head);
            end
            if (issue)
                at_tail <= {at_tail[ENTRIES-2:0], at_tail[ENTRIES-1]};
            count <= count_next;
            table_full <= (count_next == ENTRIES);
            stores_taken <= stores_taken + {{(COUNT_W-1){1'b0}}, store_taken} - {{(COUNT_W-1){1'b0}}, retire_store};
        end
    end

    // Report steering
    // Entries from the head onwards are searched first, then the wrapped part.
    wire [ENTRIES*8-1:0] credit;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            wire [ENTRIES-1:0] owed;

            genvar u;
            for (u = 0; u < ENTRIES; u = u + 1) begin : g_column
                assign owed[u] = awaiting[u*8 + s];
            end

            wire [ENTRIES-1:0] upper = owed & from_head;
            wire [ENTRIES-1:0] search = (upper != {ENTRIES{1'b0}}) ? upper : owed;
            wire [ENTRIES-1:0] oldest = search & ~(search - 1'b1);

            for (u = 0; u < ENTRIES; u = u + 1) begin : g_credit
                assign credit[u*8 + s] = rpt_valid[s] & oldest[u];
            end
        end
    endgenerate

    // Entries
    wire fields_open = head_valid & ~table_full;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire       allocate = issue & at_tail[e];
            wire       release_entry = retire & at_head[e];
            wire [7:0] entry_credit = credit[e*8 +: 8];

            // Static fields, written into the free tail entry ahead of the issue
            wire       fields_clk;
            reg  [7:0] tag;
            reg  [5:0] dst;
            reg        writes_register;

            vfpu_clock_gate u_gate (
                .clk         (clk),
                .enable      (fields_open & at_tail[e]),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            always @(posedge fields_clk) begin
                tag <= head_tag;
                dst <= head_dst;
                writes_register <= ~head_store;
            end

            assign tags[e*8 +: 8] = tag;
            assign writes[e] = writes_register;
            assign pending_dst[e*6 +: 6] = dst;

            // Reports and flags
            // An entry owes a report from every slice only if it writes a
            // register. The flags of a free entry are cleared, so the clear
            // needs no completion.
            reg [4:0] credit_flags;
            integer j;

            always @(*) begin
                credit_flags = 5'd0;
                for (j = 0; j < 8; j = j + 1) begin
                    if (entry_credit[j])
                        credit_flags = credit_flags | rpt_flags[j*5 +: 5];
                end
            end

            wire [7:0] awaiting_next = (awaiting[e*8 +: 8] & ~entry_credit) | {8{allocate & ~head_store}};

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid[e] <= 1'b0;
                    pending[e] <= 1'b0;
                    awaiting[e*8 +: 8] <= 8'd0;
                    flags[e*5 +: 5] <= 5'd0;
                end else begin
                    valid[e] <= allocate | (valid[e] & ~release_entry);
                    pending[e] <= |awaiting_next;
                    awaiting[e*8 +: 8] <= awaiting_next;
                    flags[e*5 +: 5] <= valid[e] ? (flags[e*5 +: 5] | credit_flags) : 5'd0;
                end
            end
        end
    endgenerate

endmodule
