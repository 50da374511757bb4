// Polyphase interpolator

module interpolator (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire [11:0] sample_q,
    input  wire [11:0] sample_d1,
    input  wire [11:0] sample_d2,
    input  wire [5:0]  sample_d3_late,
    input  wire        gate_q,
    input  wire        gate_d,
    input  wire [47:0] coef,
    input  wire        skip,
    output wire [15:0] interp0,
    output wire [15:0] interp1,
    output wire        interp_valid0,
    output wire        interp_valid1
);

    reg  [167:0] product;
    reg  [1:0]   valid1;
    reg  [31:0]  interp;
    reg  [1:0]   valid2;

    // line up samples w[0..7], oldest first, w[0] unused
    wire [47:0]  window = {sample_q, sample_d1, sample_d2, sample_d3_late, 6'd0};
    wire [167:0] product_next;
    wire [31:0]  interp_next;

    function [15:0] carry_row;
        input [15:0] x;
        input [15:0] y;
        input [15:0] z;
        begin
            carry_row = {(x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]), 1'b0};
        end
    endfunction

    genvar lane;
    genvar t;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            for (t = 0; t < 6; t = t + 1) begin : g_tap
                wire signed [7:0]  coefficient = coef[8 * t +: 8];
                wire signed [5:0]  sample = window[6 * (t + 1 + lane) +: 6];
                wire signed [13:0] term = coefficient * sample;
                assign product_next[14 * (6 * lane + t) +: 14] = term;
            end

            // add the six products in carry-save form
            wire [15:0] p0 = {{2{product[14 * (6 * lane) + 13]}}, product[14 * (6 * lane) +: 14]};
            wire [15:0] p1 = {{2{product[14 * (6 * lane + 1) + 13]}}, product[14 * (6 * lane + 1) +: 14]};
            wire [15:0] p2 = {{2{product[14 * (6 * lane + 2) + 13]}}, product[14 * (6 * lane + 2) +: 14]};
            wire [15:0] p3 = {{2{product[14 * (6 * lane + 3) + 13]}}, product[14 * (6 * lane + 3) +: 14]};
            wire [15:0] p4 = {{2{product[14 * (6 * lane + 4) + 13]}}, product[14 * (6 * lane + 4) +: 14]};
            wire [15:0] p5 = {{2{product[14 * (6 * lane + 5) + 13]}}, product[14 * (6 * lane + 5) +: 14]};
            wire [15:0] sum1_0 = p0 ^ p1 ^ p2;
            wire [15:0] carry1_0 = carry_row(p0, p1, p2);
            wire [15:0] sum1_1 = p3 ^ p4 ^ p5;
            wire [15:0] carry1_1 = carry_row(p3, p4, p5);
            wire [15:0] sum2_0 = sum1_0 ^ carry1_0 ^ sum1_1;
            wire [15:0] carry2_0 = carry_row(sum1_0, carry1_0, sum1_1);
            wire [15:0] sum3_0 = sum2_0 ^ carry2_0 ^ carry1_1;
            wire [15:0] carry3_0 = carry_row(sum2_0, carry2_0, carry1_1);
            wire [15:0] total = sum3_0 + carry3_0;
            assign interp_next[16 * lane +: 16] = total;
        end
    endgenerate

    assign interp0 = interp[15:0];
    assign interp1 = interp[31:16];
    assign interp_valid0 = valid2[0];
    assign interp_valid1 = valid2[1];

    // register products and sums
    always @(posedge clk) begin
        product <= product_next;
        interp <= interp_next;
    end

    // drop lane 0 in the cycle after a phase wrap
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid1 <= 2'b00;
            valid2 <= 2'b00;
        end else begin
            valid1[0] <= gate_q & gate_d & ~skip;
            valid1[1] <= gate_q & gate_d;
            valid2 <= valid1;
        end
    end

endmodule
