// Radix-4 add-compare-select

module viterbi_acs (
    input  wire        clk,
    input  wire        clear,
    input  wire        enable,
    input  wire [11:0] metric0,
    input  wire [11:0] metric1,
    input  wire [11:0] metric2,
    input  wire [11:0] metric3,
    input  wire [8:0]  branch0,
    input  wire [8:0]  branch1,
    input  wire [8:0]  branch2,
    input  wire [8:0]  branch3,
    output reg  [11:0] path_metric,
    output reg  [1:0]  decision
);

    // add
    wire [11:0] candidate0 = metric0 + {3'd0, branch0};
    wire [11:0] candidate1 = metric1 + {3'd0, branch1};
    wire [11:0] candidate2 = metric2 + {3'd0, branch2};
    wire [11:0] candidate3 = metric3 + {3'd0, branch3};

    // Compare modulo 2^12 without waiting for the sums. The sign of
    // metric_j + branch_j - metric_i - branch_i comes from two carry-save rows and one carry chain.
    function later_smaller;
        input [11:0] metric_later;
        input [8:0]  branch_later;
        input [11:0] metric_earlier;
        input [8:0]  branch_earlier;
        reg [11:0] row_a;
        reg [11:0] row_b;
        reg [11:0] row_c;
        reg [11:0] save_sum;
        reg [11:0] save_carry;
        reg [11:0] final_sum;
        reg [11:0] final_carry;
        reg [11:0] difference;
        begin
            row_a = metric_later;
            row_b = {3'd0, branch_later};
            row_c = ~metric_earlier;
            save_sum = row_a ^ row_b ^ row_c;
            save_carry = {(row_a[10:0] & row_b[10:0]) | (row_a[10:0] & row_c[10:0]) | (row_b[10:0] & row_c[10:0]), 1'b1};
            row_c = {3'b111, ~branch_earlier};
            final_sum = save_sum ^ save_carry ^ row_c;
            final_carry = {(save_sum[10:0] & save_carry[10:0]) | (save_sum[10:0] & row_c[10:0]) | (save_carry[10:0] & row_c[10:0]), 1'b1};
            difference = final_sum + final_carry;
            later_smaller = difference[11];
        end
    endfunction

    wire beats10 = later_smaller(metric1, branch1, metric0, branch0);
    wire beats20 = later_smaller(metric2, branch2, metric0, branch0);
    wire beats30 = later_smaller(metric3, branch3, metric0, branch0);
    wire beats21 = later_smaller(metric2, branch2, metric1, branch1);
    wire beats31 = later_smaller(metric3, branch3, metric1, branch1);
    wire beats32 = later_smaller(metric3, branch3, metric2, branch2);

    // select, lowest predecessor on a tie
    wire take0 = !beats10 && !beats20 && !beats30;
    wire take1 = beats10 && !beats21 && !beats31;
    wire take2 = beats20 && beats21 && !beats32;
    wire take3 = beats30 && beats31 && beats32;
    wire [1:0]  choice = {take2 || take3, take1 || take3};
    wire [11:0] survivor_metric = ({12{take0}} & candidate0) | ({12{take1}} & candidate1) | ({12{take2}} & candidate2) | ({12{take3}} & candidate3);

    always @(posedge clk) begin
        if (clear) begin
            path_metric <= 12'd0;
        end else if (enable) begin
            path_metric <= survivor_metric;
        end
    end

    always @(posedge clk) begin
        if (enable && !clear) begin
            decision <= choice;
        end
    end

endmodule
