// One bit of the revision code. Both tie cells stand side by side and only one
// drives the bit, through a buffer that keeps the tie off the read multiplexer.
// A metal-only change moves the buffer's input to the other tie. Synthesis and
// layout must keep all three cells.
module vfpu_revision_bit #(
    parameter [0:0] VALUE = 1'b0
) (
    output wire value
);

    wire high;
    wire low;

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_tie_low (
        .L (low)
    );

    (* keep *)
    BUFx2_ASAP7_75t_L u_keep (
        .A (VALUE ? high : low),
        .Y (value)
    );

endmodule
