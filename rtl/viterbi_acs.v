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

    // compare modulo 2^12, the sign of the difference says which is smaller
    wire [11:0] diff10 = candidate1 - candidate0;
    wire [11:0] diff20 = candidate2 - candidate0;
    wire [11:0] diff30 = candidate3 - candidate0;
    wire [11:0] diff21 = candidate2 - candidate1;
    wire [11:0] diff31 = candidate3 - candidate1;
    wire [11:0] diff32 = candidate3 - candidate2;
    wire beats10 = diff10[11];
    wire beats20 = diff20[11];
    wire beats30 = diff30[11];
    wire beats21 = diff21[11];
    wire beats31 = diff31[11];
    wire beats32 = diff32[11];

    // select, lowest predecessor on a tie
    wire take0 = !beats10 && !beats20 && !beats30;
    wire take1 = beats10 && !beats21 && !beats31;
    wire take2 = beats20 && beats21 && !beats32;
    wire [1:0]  choice = take0 ? 2'd0 : take1 ? 2'd1 : take2 ? 2'd2 : 2'd3;
    wire [11:0] survivor_metric = take0 ? candidate0 : take1 ? candidate1 : take2 ? candidate2 : candidate3;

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
