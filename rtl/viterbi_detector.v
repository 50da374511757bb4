// Noise-predictive Viterbi detector

module viterbi_detector (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        gate_rise,
    input  wire [3:0]  cfg_np_coef,
    input  wire [7:0]  pair_y0,
    input  wire [7:0]  pair_y1,
    input  wire        pair_valid,
    input  wire [11:0] pair_index,
    output reg  [1:0]  dec_bit,
    output reg         dec_valid,
    output reg  [11:0] dec_index
);

    // index of the smallest of four metrics kept modulo 2^12, lowest index on a tie
    function [1:0] lowest_of_four;
        input [47:0] metrics;
        reg [11:0] diff10;
        reg [11:0] diff20;
        reg [11:0] diff30;
        reg [11:0] diff21;
        reg [11:0] diff31;
        reg [11:0] diff32;
        begin
            diff10 = metrics[23:12] - metrics[11:0];
            diff20 = metrics[35:24] - metrics[11:0];
            diff30 = metrics[47:36] - metrics[11:0];
            diff21 = metrics[35:24] - metrics[23:12];
            diff31 = metrics[47:36] - metrics[23:12];
            diff32 = metrics[47:36] - metrics[35:24];
            lowest_of_four[1] = (diff20[11] && diff21[11] && !diff32[11]) || (diff30[11] && diff31[11] && diff32[11]);
            lowest_of_four[0] = (diff10[11] && !diff21[11] && !diff31[11]) || (diff30[11] && diff31[11] && diff32[11]);
        end
    endfunction

    wire run = rst_sync_n && !gate_rise;

    reg  [3:0]   np_coef;
    reg  [7:0]   prev_y;
    reg  [12:0]  white0;
    reg  [12:0]  white1;
    reg          white_valid;
    reg  [11:0]  white_index;
    reg  [71:0]  branch0;
    reg  [71:0]  branch1;
    reg          branch_valid;
    reg  [11:0]  branch_index;
    reg  [287:0] branch_sum;
    reg          sum_valid;
    reg  [11:0]  sum_index;
    reg          acs_valid;
    reg  [11:0]  acs_index;
    reg  [255:0] survivor;
    reg  [3:0]   half_state;
    reg  [23:0]  half_metric;
    reg          survivor_valid;
    reg  [11:0]  survivor_index;
    reg  [2:0]   best_state;
    reg  [15:0]  tail_bits;
    reg          tail_valid;
    reg  [11:0]  tail_index;

    wire [95:0]  path_metric;
    wire [15:0]  decision;

    // latch the predictor at the gate rise
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            np_coef <= 4'd0;
        end else if (gate_rise) begin
            np_coef <= cfg_np_coef;
        end
    end

    // whiten the pair: 16 y[n] - np_coef y[n-1]
    wire signed [3:0]  np_signed = np_coef;
    wire signed [7:0]  y_prev = prev_y;
    wire signed [7:0]  y_first = pair_y0;
    wire signed [11:0] predict0 = np_signed * y_prev;
    wire signed [11:0] predict1 = np_signed * y_first;
    wire [12:0] scaled0 = {pair_y0[7], pair_y0, 4'd0};
    wire [12:0] scaled1 = {pair_y1[7], pair_y1, 4'd0};

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            white_valid <= 1'b0;
            prev_y <= 8'd0;
        end else begin
            white_valid <= pair_valid;
            if (pair_valid) begin
                white0 <= scaled0 - {predict0[11], predict0};
                white1 <= scaled1 - {predict1[11], predict1};
                white_index <= pair_index;
                prev_y <= pair_y1;
            end
        end
    end

    // single-step branch metrics, slot 3 (c + 1) + (c' + 1) for ideal 1024 c - 64 np_coef c'
    wire [13:0] np_level = {{4{np_coef[3]}}, np_coef, 6'd0};
    wire [13:0] white0_wide = {white0[12], white0};
    wire [13:0] white1_wide = {white1[12], white1};
    wire [71:0] metric0_next;
    wire [71:0] metric1_next;

    genvar slot;
    generate
        for (slot = 0; slot < 9; slot = slot + 1) begin : metric
            localparam integer LEVEL = slot / 3 - 1;
            // Written without %, whose result read_slang takes as unsigned, so that it
            // turned -1 into a positive level and gave slots 0, 3 and 6 the wrong predictor.
            localparam integer LEVEL_PREVIOUS = slot - 3 * (slot / 3) - 1;
            wire [13:0] step_level = (LEVEL > 0) ? 14'd1024 : (LEVEL < 0) ? 14'h3C00 : 14'd0;
            wire [13:0] predictor_level = (LEVEL_PREVIOUS > 0) ? np_level : (LEVEL_PREVIOUS < 0) ? (14'd0 - np_level) : 14'd0;
            wire [13:0] error0 = white0_wide - step_level + predictor_level;
            wire [13:0] error1 = white1_wide - step_level + predictor_level;
            wire [13:0] magnitude0 = error0[13] ? (14'd0 - error0) : error0;
            wire [13:0] magnitude1 = error1[13] ? (14'd0 - error1) : error1;
            assign metric0_next[8*slot +: 8] = (magnitude0[13:11] != 3'd0) ? 8'd255 : magnitude0[10:3];
            assign metric1_next[8*slot +: 8] = (magnitude1[13:11] != 3'd0) ? 8'd255 : magnitude1[10:3];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            branch_valid <= 1'b0;
        end else begin
            branch_valid <= white_valid;
        end
    end

    always @(posedge clk) begin
        if (run && white_valid) begin
            branch0 <= metric0_next;
            branch1 <= metric1_next;
            branch_index <= white_index;
        end
    end

    // two-step branch sums, entry 4 s + j for predecessor {s[0], j} of state s
    wire [287:0] sum_next;

    genvar state;
    genvar pred;
    generate
        for (state = 0; state < 8; state = state + 1) begin : radix4
            for (pred = 0; pred < 4; pred = pred + 1) begin : branch
                localparam integer NEWEST = (state >> 2) & 1;
                localparam integer CURRENT = (state >> 1) & 1;
                localparam integer LAST = state & 1;
                localparam integer OLDER = (pred >> 1) & 1;
                localparam integer OLDEST = pred & 1;
                localparam integer FIRST_SLOT = 3 * (CURRENT - OLDER + 1) + (LAST - OLDEST + 1);
                localparam integer SECOND_SLOT = 3 * (NEWEST - LAST + 1) + (CURRENT - OLDER + 1);
                assign sum_next[9*(4*state+pred) +: 9] = {1'b0, branch0[8*FIRST_SLOT +: 8]} + {1'b0, branch1[8*SECOND_SLOT +: 8]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= branch_valid;
        end
    end

    always @(posedge clk) begin
        if (run && branch_valid) begin
            branch_sum <= sum_next;
            sum_index <= branch_index;
        end
    end

    // add-compare-select, one radix-4 step per pair
    wire acs_clear = !rst_sync_n || gate_rise;

    generate
        for (state = 0; state < 8; state = state + 1) begin : acs
            localparam integer BASE = 4 * (state & 1);
            viterbi_acs u_acs (
                .clk         (clk),
                .clear       (acs_clear),
                .enable      (sum_valid),
                .metric0     (path_metric[12*BASE +: 12]),
                .metric1     (path_metric[12*(BASE+1) +: 12]),
                .metric2     (path_metric[12*(BASE+2) +: 12]),
                .metric3     (path_metric[12*(BASE+3) +: 12]),
                .branch0     (branch_sum[9*(4*state) +: 9]),
                .branch1     (branch_sum[9*(4*state+1) +: 9]),
                .branch2     (branch_sum[9*(4*state+2) +: 9]),
                .branch3     (branch_sum[9*(4*state+3) +: 9]),
                .path_metric (path_metric[12*state +: 12]),
                .decision    (decision[2*state +: 2])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            acs_valid <= 1'b0;
        end else begin
            acs_valid <= sum_valid;
        end
    end

    always @(posedge clk) begin
        if (run && sum_valid) begin
            acs_index <= sum_index;
        end
    end

    // extend the survivors by register exchange, newest bit at bit 0
    wire [255:0] survivor_next;

    generate
        for (state = 0; state < 8; state = state + 1) begin : exchange
            localparam integer BASE = 4 * (state & 1);
            localparam integer NEW_BITS = 2 * ((state >> 1) & 1) + ((state >> 2) & 1);
            wire [2:0]  source_state = BASE[2:0] + {1'b0, decision[2*state +: 2]};
            wire [31:0] source = survivor[32*source_state +: 32];
            assign survivor_next[32*state +: 32] = {source[29:0], NEW_BITS[1:0]};
        end
    endgenerate

    // best state of each half
    wire [1:0] lower_state = lowest_of_four(path_metric[47:0]);
    wire [1:0] upper_state = lowest_of_four(path_metric[95:48]);

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            survivor_valid <= 1'b0;
        end else begin
            survivor_valid <= acs_valid;
        end
    end

    always @(posedge clk) begin
        if (run && acs_valid) begin
            survivor <= survivor_next;
            half_state <= {upper_state, lower_state};
            half_metric <= {path_metric[12*{1'b1, upper_state} +: 12], path_metric[12*lower_state +: 12]};
            survivor_index <= acs_index;
        end
    end

    // best state overall and the oldest pair of every survivor
    wire [11:0] half_diff = half_metric[23:12] - half_metric[11:0];
    wire        upper_best = half_diff[11];
    wire [15:0] tail_next;

    generate
        for (state = 0; state < 8; state = state + 1) begin : tail
            assign tail_next[2*state +: 2] = survivor[32*state+30 +: 2];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            tail_valid <= 1'b0;
        end else begin
            tail_valid <= survivor_valid;
        end
    end

    always @(posedge clk) begin
        if (run && survivor_valid) begin
            best_state <= {upper_best, upper_best ? half_state[3:2] : half_state[1:0]};
            tail_bits <= tail_next;
            tail_index <= survivor_index;
        end
    end

    // decided pair, earlier symbol in bit 0
    wire [1:0] best_tail = tail_bits[2*best_state +: 2];
    wire       decided = tail_valid && tail_index >= 12'd30;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            dec_bit <= 2'd0;
            dec_valid <= 1'b0;
            dec_index <= 12'd0;
        end else if (gate_rise) begin
            dec_valid <= 1'b0;
        end else begin
            dec_valid <= decided;
            if (decided) begin
                dec_bit <= {best_tail[0], best_tail[1]};
                dec_index <= tail_index - 12'd30;
            end
        end
    end

endmodule
