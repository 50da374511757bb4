// Carry-save gain multiplier

module gain_multiplier (
    input  wire [15:0] multiplicand,
    input  wire [15:0] multiplier,
    input  wire [2:0]  shift,
    output wire [32:0] sum_vector,
    output wire [32:0] carry_vector
);

    function [32:0] carry_row;
        input [32:0] x;
        input [32:0] y;
        input [32:0] z;
        begin
            carry_row = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
        end
    endfunction

    // Invert the sign bit of each partial product and fold the correction into the
    // rounding row, which saves the sign-extension columns of a signed multiplicand.
    wire [32:0] round_row = 33'h1_8000_8000 + (33'd1 << (14 + shift));

    // form partial products, row j weighted 2^j
    wire [527:0] rows;
    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : g_row
            wire [15:0] bits = {~(multiplicand[15] & multiplier[j]), multiplicand[14:0] & {15{multiplier[j]}}};
            assign rows[33 * j +: 33] = {17'd0, bits} << j;
        end
    endgenerate

    wire [32:0] r0 = rows[33 * 0 +: 33];
    wire [32:0] r1 = rows[33 * 1 +: 33];
    wire [32:0] r2 = rows[33 * 2 +: 33];
    wire [32:0] r3 = rows[33 * 3 +: 33];
    wire [32:0] r4 = rows[33 * 4 +: 33];
    wire [32:0] r5 = rows[33 * 5 +: 33];
    wire [32:0] r6 = rows[33 * 6 +: 33];
    wire [32:0] r7 = rows[33 * 7 +: 33];
    wire [32:0] r8 = rows[33 * 8 +: 33];
    wire [32:0] r9 = rows[33 * 9 +: 33];
    wire [32:0] r10 = rows[33 * 10 +: 33];
    wire [32:0] r11 = rows[33 * 11 +: 33];
    wire [32:0] r12 = rows[33 * 12 +: 33];
    wire [32:0] r13 = rows[33 * 13 +: 33];
    wire [32:0] r14 = rows[33 * 14 +: 33];
    wire [32:0] r15 = rows[33 * 15 +: 33];

    // compress 17 rows to 12
    wire [32:0] sum1_0 = r0 ^ r1 ^ r2;
    wire [32:0] carry1_0 = carry_row(r0, r1, r2);
    wire [32:0] sum1_1 = r3 ^ r4 ^ r5;
    wire [32:0] carry1_1 = carry_row(r3, r4, r5);
    wire [32:0] sum1_2 = r6 ^ r7 ^ r8;
    wire [32:0] carry1_2 = carry_row(r6, r7, r8);
    wire [32:0] sum1_3 = r9 ^ r10 ^ r11;
    wire [32:0] carry1_3 = carry_row(r9, r10, r11);
    wire [32:0] sum1_4 = r12 ^ r13 ^ r14;
    wire [32:0] carry1_4 = carry_row(r12, r13, r14);

    // compress 12 rows to 8
    wire [32:0] sum2_0 = sum1_0 ^ carry1_0 ^ sum1_1;
    wire [32:0] carry2_0 = carry_row(sum1_0, carry1_0, sum1_1);
    wire [32:0] sum2_1 = carry1_1 ^ sum1_2 ^ carry1_2;
    wire [32:0] carry2_1 = carry_row(carry1_1, sum1_2, carry1_2);
    wire [32:0] sum2_2 = sum1_3 ^ carry1_3 ^ sum1_4;
    wire [32:0] carry2_2 = carry_row(sum1_3, carry1_3, sum1_4);
    wire [32:0] sum2_3 = carry1_4 ^ r15 ^ round_row;
    wire [32:0] carry2_3 = carry_row(carry1_4, r15, round_row);

    // compress 8 rows to 6
    wire [32:0] sum3_0 = sum2_0 ^ carry2_0 ^ sum2_1;
    wire [32:0] carry3_0 = carry_row(sum2_0, carry2_0, sum2_1);
    wire [32:0] sum3_1 = carry2_1 ^ sum2_2 ^ carry2_2;
    wire [32:0] carry3_1 = carry_row(carry2_1, sum2_2, carry2_2);

    // compress 6 rows to 4
    wire [32:0] sum4_0 = sum3_0 ^ carry3_0 ^ sum3_1;
    wire [32:0] carry4_0 = carry_row(sum3_0, carry3_0, sum3_1);
    wire [32:0] sum4_1 = carry3_1 ^ sum2_3 ^ carry2_3;
    wire [32:0] carry4_1 = carry_row(carry3_1, sum2_3, carry2_3);

    // compress 4 rows to 3
    wire [32:0] sum5_0 = sum4_0 ^ carry4_0 ^ sum4_1;
    wire [32:0] carry5_0 = carry_row(sum4_0, carry4_0, sum4_1);

    // compress 3 rows to 2
    assign sum_vector = sum5_0 ^ carry5_0 ^ carry4_1;
    assign carry_vector = carry_row(sum5_0, carry5_0, carry4_1);

endmodule
