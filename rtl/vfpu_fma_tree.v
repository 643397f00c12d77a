// Radix-4 Booth partial products and their carry-save tree, with the aligned addend
module vfpu_fma_tree (
    input  wire [12:0] booth_one,
    input  wire [12:0] booth_two,
    input  wire [12:0] booth_negative,
    input  wire [23:0] multiplicand,
    input  wire [76:0] addend,
    output wire [76:0] sum,
    output wire [76:0] carry
);

    // Every row carries an inverted sign bit in place of its sign extension, and this
    // constant (minus the sum of 2^(28+2i) over the 13 rows, modulo 2^77) restores it.
    localparam [76:0] EXTENSION = {49'h1_ffff_feaa_aaab, 28'd0};

    wire [76:0] row [0:14];

    // partial products, placed two bits up in the window
    genvar digit;
    generate
        for (digit = 0; digit < 13; digit = digit + 1) begin : g_row
            wire [24:0] multiple = ({25{booth_one[digit]}} & {1'b0, multiplicand}) | ({25{booth_two[digit]}} & {multiplicand, 1'b0});
            wire [25:0] term = {1'b0, multiple} ^ {26{booth_negative[digit]}};
            wire [76:0] placed = {50'd0, !booth_negative[digit], term};
            assign row[digit] = placed << (2 * digit + 2);
        end
    endgenerate

    // two's complement increments of the negated rows
    genvar position;
    generate
        for (position = 0; position < 77; position = position + 1) begin : g_increment
            if (position >= 2 && position <= 26 && position % 2 == 0) begin : g_digit
                assign row[13][position] = booth_negative[position/2-1];
            end else begin : g_empty
                assign row[13][position] = 1'b0;
            end
        end
    endgenerate

    assign row[14] = EXTENSION;

    // level 1: 15 rows to 10
    wire [76:0] sum_1 [0:4];
    wire [76:0] carry_1 [0:4];
    vfpu_fma_csa u_csa_1a (.x(row[0]),  .y(row[1]),  .z(row[2]),  .sum(sum_1[0]), .carry(carry_1[0]));
    vfpu_fma_csa u_csa_1b (.x(row[3]),  .y(row[4]),  .z(row[5]),  .sum(sum_1[1]), .carry(carry_1[1]));
    vfpu_fma_csa u_csa_1c (.x(row[6]),  .y(row[7]),  .z(row[8]),  .sum(sum_1[2]), .carry(carry_1[2]));
    vfpu_fma_csa u_csa_1d (.x(row[9]),  .y(row[10]), .z(row[11]), .sum(sum_1[3]), .carry(carry_1[3]));
    vfpu_fma_csa u_csa_1e (.x(row[12]), .y(row[13]), .z(row[14]), .sum(sum_1[4]), .carry(carry_1[4]));

    // level 2: 10 rows to 7
    wire [76:0] sum_2 [0:2];
    wire [76:0] carry_2 [0:2];
    vfpu_fma_csa u_csa_2a (.x(sum_1[0]),   .y(carry_1[0]), .z(sum_1[1]),   .sum(sum_2[0]), .carry(carry_2[0]));
    vfpu_fma_csa u_csa_2b (.x(carry_1[1]), .y(sum_1[2]),   .z(carry_1[2]), .sum(sum_2[1]), .carry(carry_2[1]));
    vfpu_fma_csa u_csa_2c (.x(sum_1[3]),   .y(carry_1[3]), .z(sum_1[4]),   .sum(sum_2[2]), .carry(carry_2[2]));

    // level 3: 7 rows to 5
    wire [76:0] sum_3 [0:1];
    wire [76:0] carry_3 [0:1];
    vfpu_fma_csa u_csa_3a (.x(sum_2[0]),   .y(carry_2[0]), .z(sum_2[1]),   .sum(sum_3[0]), .carry(carry_3[0]));
    vfpu_fma_csa u_csa_3b (.x(carry_2[1]), .y(sum_2[2]),   .z(carry_2[2]), .sum(sum_3[1]), .carry(carry_3[1]));

    // level 4: 5 rows and the addend to 4; the addend comes late from the alignment shifter
    wire [76:0] sum_4 [0:1];
    wire [76:0] carry_4 [0:1];
    vfpu_fma_csa u_csa_4a (.x(sum_3[0]), .y(carry_3[0]), .z(sum_3[1]),   .sum(sum_4[0]), .carry(carry_4[0]));
    vfpu_fma_csa u_csa_4b (.x(addend),   .y(carry_3[1]), .z(carry_1[4]), .sum(sum_4[1]), .carry(carry_4[1]));

    // levels 5 and 6: 4 rows to 2
    wire [76:0] sum_5;
    wire [76:0] carry_5;
    vfpu_fma_csa u_csa_5 (.x(sum_4[0]), .y(carry_4[0]), .z(sum_4[1]), .sum(sum_5), .carry(carry_5));
    vfpu_fma_csa u_csa_6 (.x(sum_5), .y(carry_5), .z(carry_4[1]), .sum(sum), .carry(carry));

endmodule
