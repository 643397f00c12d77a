// Source match of one candidate op against the recent destinations and the
// pending writes
module vfpu_source_match #(
    parameter HISTORY = 5,
    parameter ENTRIES = 14
) (
    input  wire [3:0]           opcode,
    input  wire [5:0]           src_a,
    input  wire [5:0]           src_b,
    input  wire [5:0]           src_c,
    input  wire [HISTORY-1:0]   recent_valid,
    input  wire [HISTORY*6-1:0] recent_dst,
    input  wire [ENTRIES-1:0]   pending,
    input  wire [ENTRIES*6-1:0] pending_dst,
    output wire                 recent_hit,
    output wire                 pending_hit
);

    // Sources read
    wire load = (opcode == 4'd12);
    wire store = (opcode == 4'd13);
    wire reads_a = ~load & ~store;
    wire reads_b = (opcode <= 4'd9);
    wire reads_c = (opcode <= 4'd3) | store;

    // Recent destinations
    // Each source is matched on its own, and the sources read are applied
    // last, so the opcode decode stays off the compare trees.
    wire [HISTORY-1:0] recent_a;
    wire [HISTORY-1:0] recent_b;
    wire [HISTORY-1:0] recent_c;

    genvar h;
    generate
        for (h = 0; h < HISTORY; h = h + 1) begin : g_recent
            wire [5:0] producer = recent_dst[h*6 +: 6];
            assign recent_a[h] = recent_valid[h] & (producer == src_a);
            assign recent_b[h] = recent_valid[h] & (producer == src_b);
            assign recent_c[h] = recent_valid[h] & (producer == src_c);
        end
    endgenerate

    assign recent_hit = (reads_a & |recent_a) | (reads_b & |recent_b) | (reads_c & |recent_c);

    // Pending writes
    wire [ENTRIES-1:0] pending_a;
    wire [ENTRIES-1:0] pending_b;
    wire [ENTRIES-1:0] pending_c;

    genvar t;
    generate
        for (t = 0; t < ENTRIES; t = t + 1) begin : g_pending
            wire [5:0] producer = pending_dst[t*6 +: 6];
            assign pending_a[t] = pending[t] & (producer == src_a);
            assign pending_b[t] = pending[t] & (producer == src_b);
            assign pending_c[t] = pending[t] & (producer == src_c);
        end
    endgenerate

    assign pending_hit = (reads_a & |pending_a) | (reads_b & |pending_b) | (reads_c & |pending_c);

endmodule
