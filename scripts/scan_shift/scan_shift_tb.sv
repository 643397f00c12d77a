// Scan shift through every chain of a stitched netlist, slice or top
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
    localparam int CHAINS = 17;
`else
    localparam int CHAINS = 8;
`endif

    // Shift clock, 100 MHz
    logic clock = 1'b0;
    always #5 clock = ~clock;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
    // Both clocks take the shift clock. The resets stay released: in shift the flops take their
    // scan input whatever the reset does.
    vfpu dut (
        .clk_core       (clock),
        .clk_ring       (clock),
        .rst_core_n     (1'b1),
        .rst_ring_n     (1'b1),
        .op_valid       (1'b0),
        .op_data        (96'd0),
        .op_ready       (),
        .cpl_valid      (),
        .cpl_tag        (),
        .cpl_flags      (),
        .cpl_trap       (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .ld_valid       (1'b0),
        .ld_data        (512'd0),
        .ld_ready       (),
        .st_valid       (),
        .st_data        (),
        .st_ready       (1'b0),
        .pt_in          (576'd0),
        .pt_out         (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    vfpu_slice dut (
        .clk_core    (clock),
        .rst_n       (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .iss_valid   (1'b0),
        .iss_opcode  (4'd0),
        .iss_dst     (6'd0),
        .iss_src_a   (6'd0),
        .iss_src_b   (6'd0),
        .iss_src_c   (6'd0),
        .iss_mask    (2'd0),
        .iss_rm      (3'd0),
        .iss_ftz     (1'b0),
        .iss_ld_data (64'd0),
        .replay      (),
        .full        (),
        .rpt_valid   (),
        .rpt_flags   (),
        .sto_valid   (),
        .sto_data    ()
    );
`endif

    // Every step drives one bit into each chain and samples each output, late in the low
    // phase, after the lockup latches have passed the last flop's value.
    logic [CHAINS-1:0] driven[$];
    logic [CHAINS-1:0] sampled[$];

    task automatic shift(input logic [CHAINS-1:0] value);
        @(negedge clock);
        #4;
        sampled.push_back(scan_out);
        driven.push_back(value);
        scan_in = value;
    endtask

    int window = 4096;
    int unsigned seed = 1;
    int failures = 0;

    initial begin
        void'($value$plusargs("window=%d", window));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Flush zeros, then ones, then a random pattern, then zeros to unload it
        repeat (window) shift('0);
        $display("zeros flushed, %0d steps", sampled.size());
        repeat (window) shift('1);
        $display("ones flushed, %0d steps", sampled.size());
        repeat (window) shift(CHAINS'($urandom()));
        repeat (window) shift('0);
        $display("pattern shifted in and out, %0d steps", sampled.size());

        for (int chain = 0; chain < CHAINS; chain++) begin
            logic flushed;
            int length;
            int checked;
            int wrong;
            int first_wrong;

            // Length: steps from the first one driven to the first change seen
            flushed = sampled[window - 1][chain];
            length = -1;
            for (int step = window; step < 2 * window; step++) begin
                if (sampled[step][chain] !== flushed) begin
                    length = step - window;
                    break;
                end
            end
            if ($isunknown(flushed) || length < 0) begin
                $display("FAIL chain %0d: output %b after the zero flush never follows the input", chain, flushed);
                failures++;
                continue;
            end

            // Every flop inverts, the lockup latches do not
            if (flushed !== 1'(length % 2)) begin
                $display("FAIL chain %0d: %0d flops, so %s, but zeros came out as %b", chain, length,
                         length % 2 ? "inverting" : "not inverting", flushed);
                failures++;
            end

            // Every bit out against the bit driven length steps earlier
            checked = 0;
            wrong = 0;
            first_wrong = -1;
            for (int step = length; step < sampled.size(); step++) begin
                checked++;
                if (sampled[step][chain] !== (driven[step - length][chain] ^ flushed)) begin
                    if (wrong == 0)
                        first_wrong = step;
                    wrong++;
                end
            end
            if (wrong > 0) begin
                $display("FAIL chain %0d: %0d of %0d bits wrong, first at step %0d", chain, wrong, checked, first_wrong);
                failures++;
            end else begin
                $display("PASS chain %0d: %0d flops, %s, %0d bits checked", chain, length,
                         flushed ? "inverting" : "not inverting", checked);
            end
        end

        if (failures > 0)
            $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
        $display("scan shift: %0d chains passed", CHAINS);
        $finish;
    end

endmodule
