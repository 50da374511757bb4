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
    localparam SUM_ROWS = T + 1;

    // rows left after each level of 3:2 compressors
    function integer rows_after;
        input integer rows;
        input integer levels;
        integer n;
        begin
            rows_after = rows;
            for (n = 0; n < levels; n = n + 1) begin
                if (rows_after > 2) begin
                    rows_after = 2 * (rows_after / 3) + rows_after % 3;
                end
            end
        end
    endfunction

    reg  [8*T+7:0]    window;
    reg  [1:0]        valid4;
    reg  [10*T-1:0]   tap;
    reg  [36*T-1:0]   eq_product;
    reg  [43:0]       eq_sum;
    reg  [43:0]       eq_carry;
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
    wire [43:0]       sum_next;
    wire [43:0]       carry_next;
    wire [10*T-1:0]   tap_adapted;
    wire [T:0]        sign_next;
    wire [15:0]       eq_out_next;
    wire [3:0]        decision_next;
    wire [1:0]        error_sign_next;

    genvar t;
    genvar lane;
    genvar k;

    // Multiply each tap by its sample with radix-4 Booth digits of the sample.
    // Lane 1 uses window[t] and lane 0 window[t + 1], one valid symbol older.
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane_product
            for (t = 0; t < T; t = t + 1) begin : g_tap
                wire [9:0]  weight = tap[10 * t +: 10];
                wire [7:0]  sample = window[8 * (t + 1 - lane) +: 8];
                wire [8:0]  booth = {sample, 1'b0};
                wire [89:0] rows;
                wire [3:0]  negative;

                // select 0, 1 or 2 times the tap, inverted for a negative digit
                for (k = 0; k < 4; k = k + 1) begin : g_digit
                    wire [2:0]  digit = booth[2 * k +: 3];
                    wire        one = digit[1] ^ digit[0];
                    wire        two = (digit == 3'b011) || (digit == 3'b100);
                    wire [11:0] single = {{2{weight[9]}}, weight};
                    wire [11:0] double = {weight[9], weight, 1'b0};
                    wire [11:0] magnitude = ({12{one}} & single) | ({12{two}} & double);
                    wire [11:0] partial = magnitude ^ {12{negative[k]}};
                    assign negative[k] = digit[2] & (one | two);
                    assign rows[18 * k +: 18] = {6'd0, ~partial[11], partial[10:0]} << (2 * k);
                end

                // The inverted sign bits save the sign extension; 0x15800 corrects
                // them, and the negate bits of the digits fill the gaps below.
                assign rows[72 +: 18] = 18'h15800 | {11'd0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

                // compress five rows to two, then add
                wire [17:0] row0 = rows[0 +: 18];
                wire [17:0] row1 = rows[18 +: 18];
                wire [17:0] row2 = rows[36 +: 18];
                wire [17:0] row3 = rows[54 +: 18];
                wire [17:0] row4 = rows[72 +: 18];
                wire [17:0] sum1 = row0 ^ row1 ^ row2;
                wire [17:0] carry1 = {(row0[16:0] & row1[16:0]) | (row0[16:0] & row2[16:0]) | (row1[16:0] & row2[16:0]), 1'b0};
                wire [17:0] sum2 = sum1 ^ carry1 ^ row3;
                wire [17:0] carry2 = {(sum1[16:0] & carry1[16:0]) | (sum1[16:0] & row3[16:0]) | (carry1[16:0] & row3[16:0]), 1'b0};
                wire [17:0] sum3 = sum2 ^ carry2 ^ row4;
                wire [17:0] carry3 = {(sum2[16:0] & carry2[16:0]) | (sum2[16:0] & row4[16:0]) | (carry2[16:0] & row4[16:0]), 1'b0};
                assign product_next[18 * (T * lane + t) +: 18] = sum3 + carry3;
            end
        end
    endgenerate

    // Reduce the products of each lane to sum and carry vectors. Each product
    // enters with its sign bit inverted, and the last row subtracts T * 2^17.
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane_sum
            for (k = 0; k < 6; k = k + 1) begin : g_level
                localparam ROWS = rows_after(SUM_ROWS, k);
                localparam PREVIOUS = rows_after(SUM_ROWS, k - 1);
                wire [22*SUM_ROWS-1:0] rows;
                if (k == 0) begin : g_first
                    for (t = 0; t < T; t = t + 1) begin : g_row
                        wire [17:0] term = eq_product[18 * (T * lane + t) +: 18];
                        assign rows[22 * t +: 22] = {4'd0, ~term[17], term[16:0]};
                    end
                    assign rows[22 * T +: 22] = 22'd0 - (T << 17);
                end else if (PREVIOUS > 2) begin : g_reduce
                    wire [22*SUM_ROWS-1:0] above = g_level[k - 1].rows;
                    for (t = 0; t < PREVIOUS / 3; t = t + 1) begin : g_compress
                        wire [21:0] a = above[22 * (3 * t) +: 22];
                        wire [21:0] b = above[22 * (3 * t + 1) +: 22];
                        wire [21:0] c = above[22 * (3 * t + 2) +: 22];
                        assign rows[22 * (2 * t) +: 22] = a ^ b ^ c;
                        assign rows[22 * (2 * t + 1) +: 22] = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
                    end
                    for (t = 0; t < PREVIOUS % 3; t = t + 1) begin : g_pass
                        assign rows[22 * (2 * (PREVIOUS / 3) + t) +: 22] = above[22 * (3 * (PREVIOUS / 3) + t) +: 22];
                    end
                    assign rows[22*SUM_ROWS-1:22*ROWS] = {(22 * (SUM_ROWS - ROWS)){1'b0}};
                end else begin : g_done
                    assign rows = g_level[k - 1].rows;
                end
            end
            assign sum_next[22 * lane +: 22] = g_level[5].rows[21:0];
            assign carry_next[22 * lane +: 22] = g_level[5].rows[43:22];
        end
    endgenerate

    // add, requantize and slice
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire signed [21:0] rounded = eq_sum[22 * lane +: 22] + eq_carry[22 * lane +: 22] + 22'sd64;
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
    endgenerate

    // step each tap once by the sign of the summed lane terms
    generate
        for (t = 0; t < T; t = t + 1) begin : g_adapt
            wire               sign0 = data_sign[t + 1];
            wire               sign1 = data_sign[t];
            wire               down0 = lms_valid[0] & (error_sign[0] == sign0);
            wire               down1 = lms_valid[1] & (error_sign[1] == sign1);
            wire               up0 = lms_valid[0] & (error_sign[0] != sign0);
            wire               up1 = lms_valid[1] & (error_sign[1] != sign1);
            wire               down = (down0 | down1) & ~(up0 | up1);
            wire               up = (up0 | up1) & ~(down0 | down1);
            wire        [3:0]  size = 4'd1 << lms_shift;
            wire signed [11:0] step = up ? {8'd0, size} : (down ? -{8'd0, size} : 12'sd0);
            wire signed [11:0] moved = {{2{tap[10 * t + 9]}}, tap[10 * t +: 10]} + step;
            wire               over = moved > 12'sd511;
            wire               under = moved < -12'sd512;
            assign tap_adapted[10 * t +: 10] = over ? 10'h1FF : (under ? 10'h200 : moved[9:0]);
        end

        // collect window signs, newest in bit 0
        for (k = 0; k <= T; k = k + 1) begin : g_sign
            assign sign_next[k] = window[8 * k + 7];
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
        eq_carry <= carry_next;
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
            valid4 <= 2'b00;
            valid5 <= 2'b00;
            valid6 <= 2'b00;
            valid7 <= 2'b00;
            lms_valid <= 2'b00;
        end else begin
            valid4 <= {gain_valid1, gain_valid0};
            valid5 <= valid4;
            valid6 <= valid5;
            valid7 <= valid6;
            lms_valid <= valid7 & {decision[3] | decision[2], decision[1] | decision[0]};
        end
    end

    // shift the window by the number of valid symbols
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            window <= {(8 * T + 8){1'b0}};
        end else if (gain_valid1 && gain_valid0) begin
            window <= {window[8*T-9:0], gain_out0, gain_out1};
        end else if (gain_valid1) begin
            window <= {window[8*T-1:0], gain_out1};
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
