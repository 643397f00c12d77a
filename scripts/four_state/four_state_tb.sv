// Four-state run of the unit from reset: no control output may be unknown
`timescale 1ps/1ps

module four_state_tb;

    // Clocks, 850 MHz core and an unrelated 100 MHz ring
    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;
    always #588 clk_core = ~clk_core;
    initial begin
        #1700;
        forever #5000 clk_ring = ~clk_ring;
    end

    // Idle inputs
    logic         rst_core_n = 1'b0;
    logic         rst_ring_n = 1'b0;
    logic         op_valid = 1'b0;
    logic [95:0]  op_data = '0;
    logic         ld_valid = 1'b0;
    logic [511:0] ld_data = '0;
    logic         st_ready = 1'b1;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic [575:0] pt_in = '0;

    wire         op_ready;
    wire         cpl_valid;
    wire [7:0]   cpl_tag;
    wire [4:0]   cpl_flags;
    wire         cpl_trap;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire         ld_ready;
    wire         st_valid;
    wire [511:0] st_data;
    wire [575:0] pt_out;
    wire [16:0]  scan_out;

    vfpu dut (
        .clk_core       (clk_core),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_ring_n     (rst_ring_n),
        .op_valid       (op_valid),
        .op_data        (op_data),
        .op_ready       (op_ready),
        .cpl_valid      (cpl_valid),
        .cpl_tag        (cpl_tag),
        .cpl_flags      (cpl_flags),
        .cpl_trap       (cpl_trap),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ld_valid       (ld_valid),
        .ld_data        (ld_data),
        .ld_ready       (ld_ready),
        .st_valid       (st_valid),
        .st_data        (st_data),
        .st_ready       (st_ready),
        .pt_in          (pt_in),
        .pt_out         (pt_out),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out)
    );

    // Control outputs, checked on every falling core edge once checking starts. The slices'
    // replay, full, report and store flags reach these through the issue gate, the
    // completion table and the store buffer.
    bit checking = 1'b0;
    string phase = "reset";
    int unknowns = 0;
    int cycles_checked = 0;

    function automatic void expect_known(string name, logic [7:0] value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 20)
                $error("%s is %0b at %0t ps (%s)", name, value, $time, phase);
        end
    endfunction

    always @(negedge clk_core) begin
        if (checking) begin
            cycles_checked++;
            expect_known("op_ready", op_ready);
            expect_known("cpl_valid", cpl_valid);
            expect_known("ld_ready", ld_ready);
            expect_known("st_valid", st_valid);
            expect_known("ring_out_valid", ring_out_valid);
            if (cpl_valid === 1'b1) begin
                expect_known("cpl_tag", cpl_tag);
                expect_known("cpl_flags", cpl_flags);
                expect_known("cpl_trap", cpl_trap);
            end
        end
    end

    // Completions and store transfers, and the cycles in which any slice's replay or full flag
    // is high: the run must see a replay, or the assist, the ordering queue's hold, the full flag
    // and the skid buffer have not left their reset state
    int completed = 0;
    int stored = 0;
    int replay_cycles = 0;
    int full_cycles = 0;
    always @(posedge clk_core) begin
        if (cpl_valid === 1'b1)
            completed++;
        if (st_valid === 1'b1 && st_ready)
            stored++;
        if ((|dut.replay) === 1'b1)
            replay_cycles++;
        if ((|dut.full) === 1'b1)
            full_cycles++;
    end

    // A ring write of CTRL, driven between falling ring edges, and its response checked: kind OK,
    // hop count zero, the address and the write data, eight ring cycles later
    task automatic write_ctrl(logic [7:0] value);
        logic [7:0] request[3] = '{8'h40, 8'h00, value};
        logic [7:0] response[3];
        int got = 0;
        foreach (request[index]) begin
            @(negedge clk_ring);
            ring_in_valid = 1'b1;
            ring_in_data = request[index];
        end
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        for (int cycle = 0; cycle < 40 && got < 3; cycle++) begin
            @(negedge clk_ring);
            if (ring_out_valid === 1'b1)
                response[got++] = ring_out_data;
        end
        if (got < 3)
            $fatal(1, "four-state: %0d of 3 response bytes to the write of CTRL", got);
        if (response[0] !== 8'h80 || response[1] !== 8'h00 || response[2] !== value)
            $fatal(1, "four-state: the write of CTRL was answered %02h %02h %02h, expected 80 00 %02h",
                   response[0], response[1], response[2], value);
    endtask

    // Decoded op: tag, opcode, destination, sources A, B and C, all lanes enabled
    localparam logic [3:0] FMADD = 4'd0;
    localparam logic [3:0] FADD = 4'd4;
    localparam logic [3:0] FSUB = 4'd5;
    localparam logic [3:0] FMUL = 4'd6;
    localparam logic [3:0] FCMPLT = 4'd8;
    localparam logic [3:0] FCVTWS = 4'd10;
    localparam logic [3:0] FCVTSW = 4'd11;
    localparam logic [3:0] LOAD = 4'd12;
    localparam logic [3:0] STORE = 4'd13;

    function automatic logic [95:0] decoded(int tag, logic [3:0] opcode, int dst, int a, int b, int c);
        return {8'(tag), opcode, 6'(dst), 6'(a), 6'(b), 6'(c), 16'hffff, 44'd0};
    endfunction

    task automatic send(logic [95:0] op);
        op_valid <= 1'b1;
        op_data <= op;
        do
            @(posedge clk_core);
        while (op_ready !== 1'b1);
        @(negedge clk_core);
        op_valid <= 1'b0;
    endtask

    // Load transfers: 1.5, 2.25, -3.0, 0.5, 2^-100 and 2^-30 in every lane
    logic [31:0] load_values[6] = '{32'h3fc00000, 32'h40100000, 32'hc0400000, 32'h3f000000, 32'h0d800000, 32'h30800000};
    int load_registers[6] = '{0, 1, 2, 3, 12, 13};

    task automatic offer_loads();
        foreach (load_values[index]) begin
            @(negedge clk_core);
            ld_valid <= 1'b1;
            ld_data <= {16{load_values[index]}};
            do
                @(posedge clk_core);
            while (ld_ready !== 1'b1);
        end
        @(negedge clk_core);
        ld_valid <= 1'b0;
    endtask

    int sent = 0;

    initial begin
        // Both resets from time zero, for eight ring cycles. Checking starts once the core and
        // ring synchronizers have passed the reset on (four edges of each clock).
        repeat (4) @(posedge clk_ring);
        @(negedge clk_core);
        checking = 1'b1;
        repeat (4) @(posedge clk_ring);
        #300;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;

        // Idle after reset, then CTRL written with ftz clear (round to nearest even), since CTRL
        // resets with ftz set from release 1.2 and would flush the subnormal product of the burst.
        // The plusarg +four_state_no_ctrl_write leaves the write out, so that the run must fail.
        phase = "idle";
        repeat (100) @(negedge clk_core);
        if (!$test$plusargs("four_state_no_ctrl_write")) begin
            phase = "ring";
            write_ctrl(8'h00);
        end

        // A short burst: six loads, arithmetic on them, a subnormal product that takes the
        // assist and replays, and two stores. Every register that an op reads is loaded first,
        // because the register file starts unknown and its data would reach the flags.
        phase = "burst";
        fork
            offer_loads();
            begin
                foreach (load_registers[index])
                    send(decoded(sent++, LOAD, load_registers[index], 0, 0, 0));
                send(decoded(sent++, FADD, 4, 0, 1, 0));
                send(decoded(sent++, FMUL, 5, 2, 3, 0));
                send(decoded(sent++, FMADD, 6, 0, 1, 2));
                send(decoded(sent++, FSUB, 7, 3, 0, 0));
                send(decoded(sent++, FCMPLT, 8, 0, 1, 0));
                send(decoded(sent++, FCVTWS, 9, 2, 0, 0));
                send(decoded(sent++, FCVTSW, 10, 9, 0, 0));
                send(decoded(sent++, STORE, 0, 0, 0, 4));
                send(decoded(sent++, FADD, 11, 4, 5, 0));
                send(decoded(sent++, FMUL, 14, 12, 13, 0));
                send(decoded(sent++, FADD, 15, 14, 0, 0));
                send(decoded(sent++, STORE, 0, 0, 0, 11));
            end
        join

        // Drain
        phase = "drain";
        for (int cycle = 0; cycle < 300 && completed < sent; cycle++)
            @(negedge clk_core);
        repeat (20) @(negedge clk_core);
        checking = 1'b0;

        if (completed != sent)
            $error("%0d of %0d ops completed", completed, sent);
        if (stored != 2)
            $error("%0d of 2 stores left on st_data", stored);
        if (unknowns > 0)
            $fatal(1, "four-state: %0d unknown control outputs in %0d cycles", unknowns, cycles_checked);
        if (completed != sent || stored != 2)
            $fatal(1, "four-state: the burst did not finish");
        if (replay_cycles == 0)
            $fatal(1, "four-state: no slice's replay flag was high, so the burst did not reach the assist");
        $display("four-state: PASS, %0d cycles checked, %0d ops and %0d stores completed, replay flags high in %0d cycles, full flags in %0d",
                 cycles_checked, completed, stored, replay_cycles, full_cycles);
        $finish;
    end

endmodule
