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
    assign rst_n = test_mode ? rst_in_n : stage3;
    assign rst_port_n = test_mode ? rst_in_n : (stage2 & stage3);

endmodule
