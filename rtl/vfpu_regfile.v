// One read-port copy of the slice's register file, 64 registers of 64 bits
module vfpu_regfile (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data
);

    fakeregfile_64x64 u_macro (
        .rdata_out (read_data),
        .wdata_in  (write_data),
        .raddr_in  (read_addr),
        .waddr_in  (write_addr),
        .wmask_in  (write_mask),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .wclk      (write_clk),
        .rclk      (read_clk)
    );

endmodule
