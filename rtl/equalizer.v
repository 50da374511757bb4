// Adaptive equalizer

module equalizer #(
    parameter EQ_TAPS = 10
) (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         gate_rise,
    input  wire [1:0]   cfg_lms_shift,
    input  wire         cfg_lms_allowed,
    input  wire [7:0]   gain_out0,
    input  wire [7:0]   gain_out1,
    input  wire         gain_valid0,
    input  wire         gain_valid1,
    input  wire         tap_load,
    input  wire [127:0] tap_word,
    input  wire         lms_enable,
    output wire [7:0]   eq_out0,
    output wire [7:0]   eq_out1,
    output wire         eq_valid0,
    output wire         eq_valid1,
    output wire [1:0]   decision0,
    output wire [1:0]   decision1,
    output wire [119:0] taps_flat
);

    localparam T = EQ_TAPS;

    reg  [10*T-1:0]   tap;
    reg  [8*T-9:0]    hist;
    reg  [36*T-1:0]   eq_product;
    reg  [43:0]       eq_sum;
    reg  [15:0]       eq_out;
    reg  [3:0]        decision;
    reg  [1:0]        valid5;
    reg  [1:0]        valid6;
    reg  [1:0]        valid7;
    reg  [T:0]        window_sign5;
    reg  [T:0]        window_sign6;
    reg  [T:0]        window_sign7;
    reg  [T:0]        data_sign;
    reg  [1:0]        error_sign;
    reg  [1:0]        lms_valid;
    reg  [1:0]        lms_shift;
    reg               lms_allowed;

    wire [36*T-1:0]   product_next;
    wire [10*T-1:0]   tap_adapted;
    wire [T:0]        sign_next;
    wire [15:0]       eq_out_next;
    wire [3:0]        decision_next;
    wire [1:0]        error_sign_next;

    wire       v0 = gain_valid0;
    wire [7:0] z0 = gain_out0;
    wire [7:0] z1 = gain_out1;

    genvar t;
    genvar lane;

    generate
        // Lane 1 takes lane 0's window one symbol older when lane 0 is valid. Select
        // after the multipliers, so that the late valid bit skips the product tree.
        for (t = 0; t < T; t = t + 1) begin : g_tap
            wire signed [9:0]  weight = tap[10 * t +: 10];
            wire signed [7:0]  current;
            wire signed [7:0]  older;
            if (t == 0) begin : g_newest
                assign current = z0;
                assign older = z1;
            end else if (t == 1) begin : g_second
                assign current = hist[7:0];
                assign older = z0;
            end else begin : g_older
                assign current = hist[8 * (t - 1) +: 8];
                assign older = hist[8 * (t - 2) +: 8];
            end

            wire signed [17:0] term0 = weight * current;
            wire signed [17:0] term_older = weight * older;
            wire               use_older = (t == 0) || v0;
            assign product_next[18 * t +: 18] = term0;
            assign product_next[18 * (T + t) +: 18] = use_older ? term_older : term0;
        end

        // requantize and slice
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire signed [21:0] rounded = eq_sum[22 * lane +: 22] + 22'sd64;
            wire signed [14:0] shifted = rounded[21:7];
            wire               in_range = (shifted[14:7] == 8'h00) || (shifted[14:7] == 8'hFF);
            wire [7:0]         clamped = shifted[14] ? 8'h80 : 8'h7F;
            wire signed [7:0]  level = in_range ? shifted[7:0] : clamped;
            wire               high = level >= 8'sd32;
            wire               low = level < -8'sd32;
            assign eq_out_next[8 * lane +: 8] = level;
            assign decision_next[2 * lane +: 2] = high ? 2'b01 : (low ? 2'b11 : 2'b00);

            // take the LMS error sign
            wire signed [9:0] symbol = {{2{eq_out[8 * lane + 7]}}, eq_out[8 * lane +: 8]};
            wire signed [9:0] ideal = {{2{decision[2 * lane + 1]}}, decision[2 * lane +: 2], 6'd0};
            wire signed [9:0] error = symbol - ideal;
            assign error_sign_next[lane] = error[9];
        end

        // step each tap by sign-sign LMS
        for (t = 0; t < T; t = t + 1) begin : g_adapt
            wire sign0 = data_sign[1 + t];
            wire sign1;
            if (t == 0) begin : g_newest
                assign sign1 = data_sign[0];
            end else begin : g_older
                assign sign1 = lms_valid[0] ? data_sign[t] : data_sign[t + 1];
            end

            wire signed [2:0]  term0 = lms_valid[0] ? ((error_sign[0] == sign0) ? -3'sd1 : 3'sd1) : 3'sd0;
            wire signed [2:0]  term1 = lms_valid[1] ? ((error_sign[1] == sign1) ? -3'sd1 : 3'sd1) : 3'sd0;
            wire signed [2:0]  delta = term0 + term1;
            wire signed [5:0]  step = {{3{delta[2]}}, delta} <<< lms_shift;
            wire signed [11:0] moved = {{2{tap[10 * t + 9]}}, tap[10 * t +: 10]} + {{6{step[5]}}, step};
            wire               over = moved > 12'sd511;
            wire               under = moved < -12'sd512;
            assign tap_adapted[10 * t +: 10] = over ? 10'h1FF : (under ? 10'h200 : moved[9:0]);
        end
    endgenerate

    // collect window signs, z1 in bit 0
    genvar k;
    generate
        for (k = 0; k < T - 1; k = k + 1) begin : g_hist_sign
            assign sign_next[2 + k] = hist[8 * k + 7];
        end
    endgenerate
    assign sign_next[1] = z0[7];
    assign sign_next[0] = z1[7];

    // pad the products to 12 rows for one carry-save tree
    function [21:0] carry_row;
        input [21:0] x;
        input [21:0] y;
        input [21:0] z;
        begin
            carry_row = {(x[20:0] & y[20:0]) | (x[20:0] & z[20:0]) | (y[20:0] & z[20:0]), 1'b0};
        end
    endfunction

    wire [43:0] sum_next;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_sum
            wire [263:0] rows;
            for (t = 0; t < 12; t = t + 1) begin : g_row
                if (t < T) begin : g_used
                    wire [17:0] term = eq_product[18 * (T * lane + t) +: 18];
                    assign rows[22 * t +: 22] = {{4{term[17]}}, term};
                end else begin : g_pad
                    assign rows[22 * t +: 22] = 22'd0;
                end
            end

            // compress 12 rows to 8
            wire [21:0] sum1_0 = rows[0 +: 22] ^ rows[22 +: 22] ^ rows[44 +: 22];
            wire [21:0] carry1_0 = carry_row(rows[0 +: 22], rows[22 +: 22], rows[44 +: 22]);
            wire [21:0] sum1_1 = rows[66 +: 22] ^ rows[88 +: 22] ^ rows[110 +: 22];
            wire [21:0] carry1_1 = carry_row(rows[66 +: 22], rows[88 +: 22], rows[110 +: 22]);
            wire [21:0] sum1_2 = rows[132 +: 22] ^ rows[154 +: 22] ^ rows[176 +: 22];
            wire [21:0] carry1_2 = carry_row(rows[132 +: 22], rows[154 +: 22], rows[176 +: 22]);
            wire [21:0] sum1_3 = rows[198 +: 22] ^ rows[220 +: 22] ^ rows[242 +: 22];
            wire [21:0] carry1_3 = carry_row(rows[198 +: 22], rows[220 +: 22], rows[242 +: 22]);

            // compress 8 rows to 6
            wire [21:0] sum2_0 = sum1_0 ^ carry1_0 ^ sum1_1;
            wire [21:0] carry2_0 = carry_row(sum1_0, carry1_0, sum1_1);
            wire [21:0] sum2_1 = carry1_1 ^ sum1_2 ^ carry1_2;
            wire [21:0] carry2_1 = carry_row(carry1_1, sum1_2, carry1_2);

            // compress 6 rows to 4
            wire [21:0] sum3_0 = sum2_0 ^ carry2_0 ^ sum2_1;
            wire [21:0] carry3_0 = carry_row(sum2_0, carry2_0, sum2_1);
            wire [21:0] sum3_1 = carry2_1 ^ sum1_3 ^ carry1_3;
            wire [21:0] carry3_1 = carry_row(carry2_1, sum1_3, carry1_3);

            // compress 4 rows to 3, then 2
            wire [21:0] sum4_0 = sum3_0 ^ carry3_0 ^ sum3_1;
            wire [21:0] carry4_0 = carry_row(sum3_0, carry3_0, sum3_1);
            wire [21:0] sum5_0 = sum4_0 ^ carry4_0 ^ carry3_1;
            wire [21:0] carry5_0 = carry_row(sum4_0, carry4_0, carry3_1);

            assign sum_next[22 * lane +: 22] = sum5_0 + carry5_0;
        end
    endgenerate

    assign eq_out0 = eq_out[7:0];
    assign eq_out1 = eq_out[15:8];
    assign eq_valid0 = valid7[0];
    assign eq_valid1 = valid7[1];
    assign decision0 = decision[1:0];
    assign decision1 = decision[3:2];
    assign taps_flat = tap;

    // register the datapath
    always @(posedge clk) begin
        eq_product <= product_next;
        window_sign5 <= sign_next;
        eq_sum <= sum_next;
        window_sign6 <= window_sign5;
        eq_out <= eq_out_next;
        decision <= decision_next;
        window_sign7 <= window_sign6;
        error_sign <= error_sign_next;
        data_sign <= window_sign7;
    end

    // pipeline the valid bits
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid5 <= 2'b00;
            valid6 <= 2'b00;
            valid7 <= 2'b00;
            lms_valid <= 2'b00;
        end else begin
            valid5 <= {gain_valid1, gain_valid0};
            valid6 <= valid5;
            valid7 <= valid6;
            lms_valid <= valid7;
        end
    end

    // shift the history by the number of valid symbols
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            hist <= {(8 * T - 8){1'b0}};
        end else if (gain_valid1 && gain_valid0) begin
            hist <= {hist[8*T-25:0], z0, z1};
        end else if (gain_valid1) begin
            hist <= {hist[8*T-17:0], z1};
        end
    end

    // load or adapt the taps
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            tap <= {{(10 * T - 10){1'b0}}, 10'd128};
        end else if (tap_load) begin
            tap <= tap_word[10*T-1:0];
        end else if (lms_enable && lms_allowed) begin
            tap <= tap_adapted;
        end
    end

    // latch LMS settings at the gate rise
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            lms_shift <= 2'd0;
            lms_allowed <= 1'b0;
        end else if (gate_rise) begin
            lms_shift <= cfg_lms_shift;
            lms_allowed <= cfg_lms_allowed;
        end
    end

endmodule
