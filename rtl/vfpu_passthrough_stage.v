// One register stage of the pass-through bus
module vfpu_passthrough_stage (
    input  wire         clk,
    input  wire [575:0] d,
    output reg  [575:0] q
);

    // No reset and no enable: the bus belongs to the load/store unit and
    // keeps flowing through a core reset of this unit.
    always @(posedge clk) begin
        q <= d;
    end

endmodule
