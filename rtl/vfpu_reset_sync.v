// Reset synchronizer of one clock domain, three flops
module vfpu_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n,
    output wire rst_port_n
);

    wire stage2;
    reg  stage3;

    vfpu_sync2 u_sync (
        .clk (clk),
        .d   (rst_in_n),
        .q   (stage2)
    );

    always @(posedge clk) begin
        stage3 <= stage2;
    end

    // The port handshake registers take the reset from either of the last two
    // stages, so a port closes one edge before the logic behind it is reset
    // and opens at the first edge at which that logic runs again.
    wire port_stages = stage2 & stage3;

    // Test-mode bypass: rst_n = test_mode ? rst_in_n : stage3, and likewise
    // for the port reset. The kit's AND-OR cells are instantiated so that no
    // redundant (consensus) term carries the raw reset past the bypass when
    // test_mode is held at 0; synthesis had mapped the plain mux to an
    // OA222 with such a term.
    wire functional_mode;

    INVx1_ASAP7_75t_L u_mode_inv (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_L u_rst_mux (
        .A1 (test_mode),
        .A2 (rst_in_n),
        .B1 (functional_mode),
        .B2 (stage3),
        .Y  (rst_n)
    );

    AO22x1_ASAP7_75t_L u_rst_port_mux (
        .A1 (test_mode),
        .A2 (rst_in_n),
        .B1 (functional_mode),
        .B2 (port_stages),
        .Y  (rst_port_n)
    );

endmodule
