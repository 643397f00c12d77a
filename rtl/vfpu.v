// Top of the vector FPU: op queue, issue, completion, load and store buffers,
// register ring target, pass-through bus and the eight slice partitions.
module vfpu #(
    // Revision code: 0 base or 1 final, base-layer release, metal step
    parameter [0:0] REVISION_FINAL = 1'b0,
    parameter [2:0] REVISION_RELEASE = 3'd1,
    parameter [3:0] REVISION_STEP = 4'd0
) (
    input  wire         clk_core,
    input  wire         clk_ring,
    input  wire         rst_core_n,
    input  wire         rst_ring_n,
    input  wire         op_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]  op_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         op_ready,
    output wire         cpl_valid,
    output wire [7:0]   cpl_tag,
    output wire [4:0]   cpl_flags,
    output wire         cpl_trap,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         ld_valid,
    input  wire [511:0] ld_data,
    output wire         ld_ready,
    output wire         st_valid,
    output wire [511:0] st_data,
    input  wire         st_ready,
    input  wire [575:0] pt_in,
    output wire [575:0] pt_out,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [16:0]  scan_out
);

    // Ordering-queue depth of the slice, which sizes the completion table
    localparam OQ_DEPTH = 12;
    localparam ENTRIES = OQ_DEPTH + 6;

    // Scan chains are stitched by the flow
    assign scan_out = 17'd0;

    // Resets
    wire core_rst_n;
    wire core_port_rst_n;
    wire ring_rst_n;
    wire ring_port_rst_n;

    vfpu_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_n      (core_rst_n),
        .rst_port_n (core_port_rst_n)
    );

    vfpu_reset_sync u_ring_reset (
        .clk        (clk_ring),
        .rst_in_n   (rst_ring_n),
        .test_mode  (test_mode),
        .rst_n      (ring_rst_n),
        .rst_port_n (ring_port_rst_n)
    );

    // Pass-through bus
    wire [575:0] pt_middle;

    vfpu_passthrough_stage u_pt_west (
        .clk (clk_core),
        .d   (pt_in),
        .q   (pt_middle)
    );

    vfpu_passthrough_stage u_pt_east (
        .clk (clk_core),
        .d   (pt_middle),
        .q   (pt_out)
    );

    // Slice outputs
    wire [7:0]   replay;
    wire [7:0]   full;
    wire [7:0]   rpt_valid;
    wire [39:0]  rpt_flags;
    wire [7:0]   sto_valid;
    wire [511:0] sto_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  slice_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // Op queue
    wire        issue;
    wire        head_valid;
    wire [7:0]  head_tag;
    wire [5:0]  head_dst;
    wire        waiting;
    wire [43:0] waiting_op;
    wire [43:0] in_op;

    vfpu_op_queue u_op_queue (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .rst_port_n  (core_port_rst_n),
        .scan_en     (scan_en),
        .op_valid    (op_valid),
        .op_fields   (op_data[95:44]),
        .op_ready    (op_ready),
        .issue       (issue),
        .head_valid  (head_valid),
        .head_tag    (head_tag),
        .waiting     (waiting),
        .waiting_op  (waiting_op),
        .in_op       (in_op)
    );

    // Completion table
    wire               table_full;
    wire [ENTRIES-1:0] pending;
    wire [ENTRIES*6-1:0] pending_dst;
    wire               head_load;
    wire               head_store;
    wire               store_taken;
    wire [4:0]         xmask;

    vfpu_completion #(
        .ENTRIES (ENTRIES)
    ) u_completion (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .rst_port_n  (core_port_rst_n),
        .scan_en     (scan_en),
        .issue       (issue),
        .head_valid  (head_valid),
        .head_tag    (head_tag),
        .head_dst    (head_dst),
        .head_store  (head_store),
        .rpt_valid   (rpt_valid),
        .rpt_flags   (rpt_flags),
        .store_taken (store_taken),
        .xmask       (xmask),
        .table_full  (table_full),
        .pending     (pending),
        .pending_dst (pending_dst),
        .cpl_valid   (cpl_valid),
        .cpl_tag     (cpl_tag),
        .cpl_flags   (cpl_flags),
        .cpl_trap    (cpl_trap)
    );

    // Load buffer
    wire         load_present;
    wire [511:0] load_data;

    vfpu_load_buffer u_load_buffer (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .rst_port_n (core_port_rst_n),
        .scan_en    (scan_en),
        .ld_valid   (ld_valid),
        .ld_data    (ld_data),
        .ld_ready   (ld_ready),
        .pop        (issue & head_load),
        .present    (load_present),
        .head_data  (load_data)
    );

    // Store buffer
    wire store_full;

    vfpu_store_buffer u_store_buffer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .rst_port_n   (core_port_rst_n),
        .scan_en      (scan_en),
        .sto_valid    (sto_valid),
        .sto_data     (sto_data),
        .reserve      (issue & head_store),
        .reserved_all (store_full),
        .st_valid     (st_valid),
        .st_data      (st_data),
        .st_ready     (st_ready),
        .taken        (store_taken)
    );

    // Issue
    wire         full_stall;
    wire [2:0]   ctrl_rm;
    wire         ctrl_ftz;
    wire         iss_valid;
    wire [3:0]   iss_opcode;
    wire [5:0]   iss_dst;
    wire [5:0]   iss_src_a;
    wire [5:0]   iss_src_b;
    wire [5:0]   iss_src_c;
    wire [15:0]  iss_mask;
    wire [2:0]   iss_rm;
    wire         iss_ftz;
    wire [511:0] iss_ld_data;

    vfpu_issue #(
        .ENTRIES (ENTRIES)
    ) u_issue (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .head_valid   (head_valid),
        .waiting      (waiting),
        .waiting_op   (waiting_op),
        .in_op        (in_op),
        .replay       (replay),
        .full         (full),
        .pending      (pending),
        .pending_dst  (pending_dst),
        .table_full   (table_full),
        .load_present (load_present),
        .load_data    (load_data),
        .store_full   (store_full),
        .ctrl_rm      (ctrl_rm),
        .ctrl_ftz     (ctrl_ftz),
        .issue        (issue),
        .head_dst     (head_dst),
        .head_load    (head_load),
        .head_store   (head_store),
        .full_stall   (full_stall),
        .iss_valid    (iss_valid),
        .iss_opcode   (iss_opcode),
        .iss_dst      (iss_dst),
        .iss_src_a    (iss_src_a),
        .iss_src_b    (iss_src_b),
        .iss_src_c    (iss_src_c),
        .iss_mask     (iss_mask),
        .iss_rm       (iss_rm),
        .iss_ftz      (iss_ftz),
        .iss_ld_data  (iss_ld_data)
    );

    // Register ring
    wire       ring_req;
    wire [7:0] ring_req_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] ring_req_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       ring_req_write;
    wire       core_ack;
    wire [7:0] core_rdata;

    vfpu_ring_target u_ring_target (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .rst_port_n     (ring_port_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_rst_n     (core_rst_n),
        .req            (ring_req),
        .req_addr       (ring_req_addr),
        .req_wdata      (ring_req_wdata),
        .req_write      (ring_req_write),
        .ack            (core_ack),
        .rdata          (core_rdata)
    );

    vfpu_config_regs #(
        .REVISION ({REVISION_FINAL, REVISION_RELEASE, REVISION_STEP})
    ) u_config_regs (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (ring_req),
        .req_addr   (ring_req_addr),
        .req_wdata  (ring_req_wdata[4:0]),
        .req_write  (ring_req_write),
        .ack        (core_ack),
        .rdata      (core_rdata),
        .cpl_valid  (cpl_valid),
        .cpl_flags  (cpl_flags),
        .replay     (replay),
        .full_stall (full_stall),
        .ctrl_rm    (ctrl_rm),
        .ctrl_ftz   (ctrl_ftz),
        .xmask      (xmask)
    );

    // Slices
    vfpu_slice u_slice0 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[7:0]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[1:0]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[63:0]), .replay(replay[0]), .full(full[0]), .rpt_valid(rpt_valid[0]), .rpt_flags(rpt_flags[4:0]), .sto_valid(sto_valid[0]), .sto_data(sto_data[63:0]));
    vfpu_slice u_slice1 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[15:8]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[3:2]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[127:64]), .replay(replay[1]), .full(full[1]), .rpt_valid(rpt_valid[1]), .rpt_flags(rpt_flags[9:5]), .sto_valid(sto_valid[1]), .sto_data(sto_data[127:64]));
    vfpu_slice u_slice2 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[23:16]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[5:4]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[191:128]), .replay(replay[2]), .full(full[2]), .rpt_valid(rpt_valid[2]), .rpt_flags(rpt_flags[14:10]), .sto_valid(sto_valid[2]), .sto_data(sto_data[191:128]));
    vfpu_slice u_slice3 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[31:24]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[7:6]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[255:192]), .replay(replay[3]), .full(full[3]), .rpt_valid(rpt_valid[3]), .rpt_flags(rpt_flags[19:15]), .sto_valid(sto_valid[3]), .sto_data(sto_data[255:192]));
    vfpu_slice u_slice4 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[39:32]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[9:8]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[319:256]), .replay(replay[4]), .full(full[4]), .rpt_valid(rpt_valid[4]), .rpt_flags(rpt_flags[24:20]), .sto_valid(sto_valid[4]), .sto_data(sto_data[319:256]));
    vfpu_slice u_slice5 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[47:40]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[11:10]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[383:320]), .replay(replay[5]), .full(full[5]), .rpt_valid(rpt_valid[5]), .rpt_flags(rpt_flags[29:25]), .sto_valid(sto_valid[5]), .sto_data(sto_data[383:320]));
    vfpu_slice u_slice6 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[55:48]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[13:12]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[447:384]), .replay(replay[6]), .full(full[6]), .rpt_valid(rpt_valid[6]), .rpt_flags(rpt_flags[34:30]), .sto_valid(sto_valid[6]), .sto_data(sto_data[447:384]));
    vfpu_slice u_slice7 (.clk_core(clk_core), .rst_n(core_rst_n), .scan_en(scan_en), .scan_in(8'd0), .scan_out(slice_scan_out[63:56]), .iss_valid(iss_valid), .iss_opcode(iss_opcode), .iss_dst(iss_dst), .iss_src_a(iss_src_a), .iss_src_b(iss_src_b), .iss_src_c(iss_src_c), .iss_mask(iss_mask[15:14]), .iss_rm(iss_rm), .iss_ftz(iss_ftz), .iss_ld_data(iss_ld_data[511:448]), .replay(replay[7]), .full(full[7]), .rpt_valid(rpt_valid[7]), .rpt_flags(rpt_flags[39:35]), .sto_valid(sto_valid[7]), .sto_data(sto_data[511:448]));

endmodule
