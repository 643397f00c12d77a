`include "vfpu_defs.vh"

// One lane and one assist side by side, both driven by the C++ harness
module lane_bench (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        hold,
    input  wire        e1_valid,
    input  wire [3:0]  e1_opcode,
    input  wire [2:0]  e1_rm,
    input  wire        e1_ftz,
    input  wire        e1_enable,
    input  wire [31:0] e1_a,
    input  wire [31:0] e1_b,
    input  wire [31:0] e1_c,
    output wire        e3_assist,
    output wire        w_assist,
    output wire [31:0] w_result,
    output wire [4:0]  w_flags,
    output wire [`VFPU_INTER_W-1:0] w_inter,
    input  wire        assist_start,
    input  wire [`VFPU_INTER_W-1:0] assist_inter,
    output wire        assist_busy,
    output wire        assist_done,
    output wire [31:0] assist_result,
    output wire [4:0]  assist_flags
);

    vfpu_fma_lane u_lane (
        .clk       (clk),
        .scan_en   (scan_en),
        .hold      (hold),
        .e1_valid  (e1_valid),
        .e1_opcode (e1_opcode),
        .e1_rm     (e1_rm),
        .e1_ftz    (e1_ftz),
        .e1_enable (e1_enable),
        .e1_a      (e1_a),
        .e1_b      (e1_b),
        .e1_c      (e1_c),
        .e3_assist (e3_assist),
        .w_assist  (w_assist),
        .w_result  (w_result),
        .w_flags   (w_flags),
        .w_inter   (w_inter)
    );

    vfpu_assist u_assist (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (assist_start),
        .inter   (assist_inter),
        .busy    (assist_busy),
        .done    (assist_done),
        .result  (assist_result),
        .flags   (assist_flags)
    );

endmodule
