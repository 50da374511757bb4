// Gain stage

module gain_stage (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        gate_rise,
    input  wire [15:0] cfg_gain,
    input  wire [2:0]  cfg_shift,
    input  wire [15:0] interp0,
    input  wire [15:0] interp1,
    input  wire        interp_valid0,
    input  wire        interp_valid1,
    output wire [7:0]  gain_out0,
    output wire [7:0]  gain_out1,
    output wire        gain_valid0,
    output wire        gain_valid1
);

    reg  [15:0] gain;
    reg  [2:0]  shift;
    reg  [65:0] gain_sum;
    reg  [65:0] gain_carry;
    reg  [1:0]  valid3;

    wire [65:0] sum_next;
    wire [65:0] carry_next;
    wire [15:0] gain_out_next;

    // multiply in carry-save form
    gain_multiplier u_multiplier0 (
        .multiplicand (interp0),
        .multiplier   (gain),
        .shift        (shift),
        .sum_vector   (sum_next[32:0]),
        .carry_vector (carry_next[32:0])
    );

    gain_multiplier u_multiplier1 (
        .multiplicand (interp1),
        .multiplier   (gain),
        .shift        (shift),
        .sum_vector   (sum_next[65:33]),
        .carry_vector (carry_next[65:33])
    );

    // Add, shift by 15 + shift and saturate. The result is not registered here,
    // because the equalizer loads it straight into its sample window at edge 4.
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire [32:0]        total = gain_sum[33 * lane +: 33] + gain_carry[33 * lane +: 33];
            wire signed [17:0] upper = total[32:15];
            wire signed [17:0] shifted = upper >>> shift;
            wire               in_range = (shifted[17:7] == 11'h000) || (shifted[17:7] == 11'h7FF);
            wire [7:0]         clamped = shifted[17] ? 8'h80 : 8'h7F;
            assign gain_out_next[8 * lane +: 8] = in_range ? shifted[7:0] : clamped;
        end
    endgenerate

    assign gain_out0 = gain_out_next[7:0];
    assign gain_out1 = gain_out_next[15:8];
    assign gain_valid0 = valid3[0];
    assign gain_valid1 = valid3[1];

    // register the datapath
    always @(posedge clk) begin
        gain_sum <= sum_next;
        gain_carry <= carry_next;
    end

    // pipeline the valid bits
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid3 <= 2'b00;
        end else begin
            valid3 <= {interp_valid1, interp_valid0};
        end
    end

    // latch gain and shift at the gate rise
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            gain <= 16'd0;
            shift <= 3'd0;
        end else if (gate_rise) begin
            gain <= cfg_gain;
            shift <= cfg_shift;
        end
    end

endmodule
