`timescale 1ns/1ps

// FRECPE and FRSQRTE on one final slice, against the testbench's model of the seed formulas
module estimate_tb;

  localparam int OP_FMUL = 6;
  localparam int OP_LOAD = 12;
  localparam int OP_STORE = 13;
  localparam int OP_FRECPE = 14;
  localparam int OP_FRSQRTE = 15;
  localparam int MAX_OPS = 8192;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        iss_valid = 1'b0;
  logic [3:0]  iss_opcode = 4'd0;
  logic [5:0]  iss_dst = 6'd0;
  logic [5:0]  iss_src_a = 6'd0;
  logic [5:0]  iss_src_b = 6'd0;
  logic [5:0]  iss_src_c = 6'd0;
  logic [1:0]  iss_mask = 2'd0;
  logic [2:0]  iss_rm = 3'd0;
  logic        iss_ftz = 1'b0;
  logic [63:0] iss_ld_data = 64'd0;
  wire         replay;
  wire         full;
  wire         rpt_valid;
  wire  [4:0]  rpt_flags;
  wire         sto_valid;
  wire  [63:0] sto_data;
  wire  [7:0]  scan_out;

  vfpu_slice dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .iss_valid   (iss_valid),
    .iss_opcode  (iss_opcode),
    .iss_dst     (iss_dst),
    .iss_src_a   (iss_src_a),
    .iss_src_b   (iss_src_b),
    .iss_src_c   (iss_src_c),
    .iss_mask    (iss_mask),
    .iss_rm      (iss_rm),
    .iss_ftz     (iss_ftz),
    .iss_ld_data (iss_ld_data),
    .replay      (replay),
    .full        (full),
    .rpt_valid   (rpt_valid),
    .rpt_flags   (rpt_flags),
    .sto_valid   (sto_valid),
    .sto_data    (sto_data)
  );

  `include "vfpu_tb_float.svh"
  `include "vfpu_tb_estimate.svh"

  real period_ns = 1.176;
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  int full_cycles = 0;
  int replay_cycles = 0;
  longint unsigned rng = 64'd1;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, reason);
  endfunction

  function automatic void error(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      fail("too many errors");
  endfunction

  // expected register contents and reports
  logic [63:0] shadow [64];
  logic [4:0]  expect_flags [MAX_OPS];
  int          issue_cycle [MAX_OPS];
  int          op_total = 0;
  int          reported = 0;
  bit          replay_seen = 1'b0;
  bit          timed = 1'b0;

  // operand kinds
  localparam int KIND_ANY = 0;
  localparam int KIND_NORMAL = 1;
  localparam int KIND_SUBNORMAL = 2;
  localparam int KIND_LARGE = 3;
  localparam int KIND_SPECIAL = 4;
  localparam int KIND_TINY_PRODUCT = 5;
  localparam int KIND_NEGATIVE_SUBNORMAL = 6;

  function automatic logic [31:0] operand(input int kind);
    logic [31:0] fraction;
    int pick;
    fraction = rnd();
    pick = int'(rnd() % 16);
    if (kind == KIND_ANY)
      kind = (pick < 6) ? KIND_NORMAL : (pick < 10) ? KIND_SUBNORMAL : (pick < 12) ? KIND_LARGE : KIND_SPECIAL;
    case (kind)
      KIND_NORMAL:
        return {1'(rnd()), (pick < 4) ? 8'(1 + rnd() % 4) : 8'(1 + rnd() % 254), fraction[22:0]};
      KIND_SUBNORMAL: begin
        // every leading-zero count, with full and sparse fractions
        fraction = (pick < 8) ? (fraction >> (rnd() % 23)) : (32'd1 << (rnd() % 23));
        if (pick == 15)
          fraction = 32'h007F_FFFF;
        return {1'(rnd()), 8'd0, (fraction[22:0] == 23'd0) ? 23'd1 : fraction[22:0]};
      end
      KIND_LARGE:
        return {1'(rnd()), 8'(253 + rnd() % 2), fraction[22:0]};
      KIND_NEGATIVE_SUBNORMAL:
        return {1'b1, 8'd0, (fraction[22:0] >> (rnd() % 23)) | 23'd1};
      KIND_TINY_PRODUCT:
        return {1'(rnd()), 8'(55 + rnd() % 16), fraction[22:0]};
      default:
        case (pick % 8)
          0: return {1'(rnd()), 31'd0};
          1: return {1'(rnd()), 8'hFF, 23'd0};
          2: return {1'(rnd()), 8'hFF, 1'b1, fraction[21:0]};
          3: return {1'(rnd()), 8'hFF, 1'b0, (fraction[21:0] == 22'd0) ? 22'd1 : fraction[21:0]};
          4: return {1'(rnd()), 8'd127, 23'd0};
          5: return {1'(rnd()), 8'(1 + rnd() % 254), 23'h7F_FFFF};
          6: return {1'(rnd()), 8'd128, 23'd0};
          default: return {1'(rnd()), 8'(1 + rnd() % 254), 7'(rnd()), 16'd0};
        endcase
    endcase
  endfunction

  // Operand i of the seed sweep indexes entry i of the FRECPE table and entry {i[0], i[6:1]} of
  // the FRSQRTE table, once normalized: fraction bits [22:16] are i and the exponent's parity is
  // i[0]. A subnormal one is shifted by 1 to 15 places, which gives its exponent of 1 - shift.
  function automatic logic [31:0] sweep_operand(input int index, input int kind);
    logic [22:0] fraction;
    int shift;
    fraction = {7'(index), 16'(rnd())};
    case (kind)
      KIND_SUBNORMAL: begin
        shift = ((index % 2 == 1) ? 2 : 1) + 2 * int'(rnd() % 7);
        return {1'b0, 8'd0, 23'({1'b1, fraction} >> shift)};
      end
      KIND_LARGE:
        return {1'(rnd()), 8'(254 - index % 2), fraction};
      default:
        return {1'b0, 8'(2 * (rnd() % 126) + 1 + index % 2), fraction};
    endcase
  endfunction

  // a lane bound for the assist, as the final revision hands it over
  function automatic bit needs_assist(input int opcode, input logic [31:0] a, input bit ftz);
    if (ftz)
      return 1'b0;
    if (opcode == OP_FRECPE)
      return f32_is_subnormal(a) || a[30:23] == 8'd253 || a[30:23] == 8'd254;
    if (opcode == OP_FRSQRTE)
      return f32_is_subnormal(a);
    return 1'b0;
  endfunction

  // An op driven at a falling edge is broadcast in that cycle, and never in the cycle after one
  // with full high.
  logic full_before = 1'b0;

  always @(posedge clk_core) begin
    full_before <= full;
    cycle <= cycle + 1;
    full_cycles <= full_cycles + int'(full);
    replay_cycles <= replay_cycles + int'(replay);
  end

  task automatic broadcast(input int opcode, input int dst, input int src_a, input int src_b,
                           input int src_c, input logic [1:0] mask, input int rm, input bit ftz,
                           input logic [63:0] ld_data);
    @(negedge clk_core);
    while (full_before) begin
      iss_valid = 1'b0;
      @(negedge clk_core);
    end
    iss_valid = 1'b1;
    iss_opcode = 4'(opcode);
    iss_dst = 6'(dst);
    iss_src_a = 6'(src_a);
    iss_src_b = 6'(src_b);
    iss_src_c = 6'(src_c);
    iss_mask = mask;
    iss_rm = 3'(rm);
    iss_ftz = ftz;
    iss_ld_data = ld_data;
    if (opcode != OP_STORE) begin
      if (op_total >= MAX_OPS)
        fail("op memory full");
      issue_cycle[op_total] = cycle;
      op_total = op_total + 1;
    end
  endtask

  task automatic idle();
    @(negedge clk_core);
    iss_valid = 1'b0;
    iss_opcode = 4'(rnd());
    iss_dst = 6'(rnd());
    iss_src_a = 6'(rnd());
    iss_src_b = 6'(rnd());
    iss_src_c = 6'(rnd());
  endtask

  task automatic add_op(input int opcode, input int dst, input int src_a, input int src_b,
                        input logic [1:0] mask, input int rm, input bit ftz);
    logic [36:0] lane;
    logic [63:0] value;
    logic [4:0] flags;
    value = shadow[dst];
    flags = 5'd0;
    for (int l = 0; l < 2; l++) begin
      if (mask[l]) begin
        lane = lane_result(opcode, shadow[src_a][32*l+:32], shadow[src_b][32*l+:32], 32'd0, rm, ftz);
        value[32*l+:32] = lane[31:0];
        flags = flags | lane[36:32];
      end
    end
    expect_flags[op_total] = flags;
    broadcast(opcode, dst, src_a, src_b, int'(rnd() % 64), mask, rm, ftz, 64'(rnd()));
    shadow[dst] = value;
  endtask

  // reports, in program order
  always @(negedge clk_core) begin
    if (rst_n) begin
      if (replay)
        replay_seen = 1'b1;
      if (rpt_valid) begin
        if (reported >= op_total)
          error("write report with no op outstanding");
        else begin
          if (rpt_flags !== expect_flags[reported])
            error($sformatf("op %0d reported flags %b, expected %b", reported, rpt_flags, expect_flags[reported]));
          if (timed && cycle != issue_cycle[reported] + 7)
            error($sformatf("op %0d reported %0d cycles after its broadcast, expected 7", reported, cycle - issue_cycle[reported]));
          reported = reported + 1;
        end
      end
    end
  end

  task automatic drain();
    int waited;
    waited = 0;
    while (reported < op_total || replay) begin
      idle();
      waited = waited + 1;
      if (waited > 2000)
        fail("reports stopped coming");
    end
    repeat (8) idle();
  endtask

  // Stores go out one per cycle, and their data comes back three cycles after each.
  task automatic store_and_check(input int first, input int count);
    int sent;
    int stored;
    int waited;
    sent = 0;
    stored = 0;
    waited = 0;
    while (stored < count) begin
      @(negedge clk_core);
      if (sto_valid) begin
        if (stored >= sent)
          error("store data with no store outstanding");
        else if (sto_data !== shadow[first + stored])
          error($sformatf("r%0d stored %h, expected %h", first + stored, sto_data, shadow[first + stored]));
        stored = stored + 1;
      end
      iss_valid = sent < count;
      iss_opcode = 4'(OP_STORE);
      iss_src_c = 6'(first + sent);
      iss_mask = 2'(rnd());
      if (sent < count)
        sent = sent + 1;
      waited = waited + 1;
      if (waited > count + 200)
        fail("store data stopped coming");
    end
    iss_valid = 1'b0;
  endtask

  // Operands go into both lanes of r0..r31, results into r32..r63, which are stored once every
  // write has been reported. r24..r31 hold the operands of the products.
  task automatic load_operands(input int kind, input int sweep_base);
    logic [63:0] data;
    for (int r = 0; r < 32; r++) begin
      for (int l = 0; l < 2; l++) begin
        if (sweep_base >= 0)
          data[32*l+:32] = sweep_operand((sweep_base + 2 * r + l) % 128, kind);
        else
          data[32*l+:32] = operand((r >= 24) ? KIND_TINY_PRODUCT : kind);
      end
      expect_flags[op_total] = 5'd0;
      broadcast(OP_LOAD, r, 0, 0, 0, 2'b11, 0, 1'b0, data);
      shadow[r] = data;
    end
    drain();
  endtask

  // A burst of ops back to back. With 'clean' no lane may need the assist, and every op must
  // then report on the fixed schedule with the replay flag low throughout.
  task automatic burst(input int ops, input bit clean, input int ftz_percent, input int product_percent);
    int opcode;
    int src_a;
    int src_b;
    int rm;
    bit ftz;
    logic [1:0] mask;
    bit assisted;
    assisted = 1'b0;
    replay_seen = 1'b0;
    timed = clean;
    for (int i = 0; i < ops; i++) begin
      ftz = int'(rnd() % 100) < ftz_percent;
      rm = int'(rnd() % 8);
      mask = (rnd() % 4 == 0) ? 2'(rnd()) : 2'b11;
      if (!clean && int'(rnd() % 100) < product_percent) begin
        opcode = OP_FMUL;
        src_a = 24 + int'(rnd() % 8);
        src_b = 24 + int'(rnd() % 8);
      end else begin
        opcode = (rnd() % 2 == 0) ? OP_FRECPE : OP_FRSQRTE;
        src_a = int'(rnd() % 24);
        src_b = int'(rnd() % 64);
        if (clean && (needs_assist(opcode, shadow[src_a][31:0], ftz) || needs_assist(opcode, shadow[src_a][63:32], ftz)))
          ftz = 1'b1;
      end
      for (int l = 0; l < 2; l++)
        if (mask[l] && needs_assist(opcode, shadow[src_a][32*l+:32], ftz))
          assisted = 1'b1;
      add_op(opcode, 32 + int'(rnd() % 32), src_a, src_b, mask, rm, ftz);
    end
    drain();
    timed = 1'b0;
    if (clean && replay_seen)
      error("replay flag rose in a burst that needs no assist");
    if (assisted && !replay_seen)
      error("replay flag stayed low in a burst with lanes for the assist");
    store_and_check(32, 32);
  endtask

  // Every operand of r0..r31 through one opcode into r32..r63, in register order
  task automatic sweep(input int opcode, input bit clean);
    bit assisted;
    assisted = 1'b0;
    replay_seen = 1'b0;
    timed = clean;
    for (int r = 0; r < 32; r++) begin
      for (int l = 0; l < 2; l++)
        if (needs_assist(opcode, shadow[r][32*l+:32], 1'b0))
          assisted = 1'b1;
      add_op(opcode, 32 + r, r, int'(rnd() % 64), 2'b11, int'(rnd() % 8), 1'b0);
    end
    drain();
    timed = 1'b0;
    if (clean && replay_seen)
      error("replay flag rose in a sweep that needs no assist");
    if (assisted && !replay_seen)
      error("replay flag stayed low in a sweep with lanes for the assist");
    store_and_check(32, 32);
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    rng = 64'h9E37_79B9_7F4A_7C15 * longint'(seed + 1);
    for (int r = 0; r < 64; r++)
      shadow[r] = 64'd0;
  end

  always #(period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #(period_ns * 200000.0);
    fail("watchdog: the bench did not finish");
  end

  initial begin
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) idle();

    // every result register starts known
    for (int r = 32; r < 64; r++) begin
      expect_flags[op_total] = 5'd0;
      broadcast(OP_LOAD, r, 0, 0, 0, 2'b11, 0, 1'b0, 64'd0);
    end
    drain();

    // each seed entry in the lane and in the assist, in both tables
    for (int base = 0; base < 128; base = base + 64) begin
      for (int kind = KIND_NORMAL; kind <= KIND_LARGE; kind++) begin
        load_operands(kind, base);
        sweep(OP_FRECPE, kind == KIND_NORMAL);
        sweep(OP_FRSQRTE, kind != KIND_SUBNORMAL);
      end
    end

    // FRSQRTE of negative subnormals goes to the assist like every subnormal, for a NaN
    load_operands(KIND_NEGATIVE_SUBNORMAL, -1);
    sweep(OP_FRSQRTE, 1'b0);

    // random classes, flush on and off, with products for the assist among them
    for (int block = 0; block < 24; block++) begin
      load_operands(KIND_ANY, -1);
      if (block % 4 == 0)
        burst(48, 1'b1, 30, 0);
      else
        burst(48, 1'b0, (block % 4 == 1) ? 0 : 30, (block % 4 == 3) ? 25 : 0);
    end

    if (op_total == 0)
      fail("no op was run");
    if (errors != 0)
      fail($sformatf("%0d errors", errors));
    $display("ops %0d, cycles %0d, with replay %0d, with full %0d", op_total, cycle, replay_cycles, full_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
