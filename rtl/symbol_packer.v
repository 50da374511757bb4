// Symbol packer

module symbol_packer (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        gate_rise,
    input  wire [7:0]  eq_out0,
    input  wire [7:0]  eq_out1,
    input  wire        eq_valid0,
    input  wire        eq_valid1,
    output reg  [7:0]  pair_y0,
    output reg  [7:0]  pair_y1,
    output reg         pair_valid,
    output reg  [11:0] pair_index
);

    reg  [7:0]  hold_y;
    reg         hold_valid;
    reg  [11:0] next_index;

    // line up the symbols of this cycle, oldest first
    wire [1:0] fresh_count = {1'b0, eq_valid0} + {1'b0, eq_valid1};
    wire [1:0] total_count = fresh_count + {1'b0, hold_valid};
    wire [7:0] fresh_first = eq_valid0 ? eq_out0 : eq_out1;
    wire [7:0] first_y = hold_valid ? hold_y : fresh_first;
    wire [7:0] second_y = (hold_valid && eq_valid0) ? eq_out0 : eq_out1;
    wire       emit = total_count[1];
    wire       keep = total_count[0];
    wire       load_hold = keep && fresh_count != 2'd0 && rst_sync_n && !gate_rise;
    wire [7:0] keep_y = fresh_count[1] ? eq_out1 : fresh_first;

    // pair outputs
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            pair_y0 <= 8'd0;
            pair_y1 <= 8'd0;
            pair_valid <= 1'b0;
            pair_index <= 12'd0;
        end else if (gate_rise) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= emit;
            if (emit) begin
                pair_y0 <= first_y;
                pair_y1 <= second_y;
                pair_index <= next_index;
            end
        end
    end

    // symbol count
    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            next_index <= 12'd0;
        end else if (emit) begin
            next_index <= next_index + 12'd2;
        end
    end

    // odd symbol held over
    always @(posedge clk) begin
        if (!rst_sync_n || gate_rise) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= keep;
        end
    end

    always @(posedge clk) begin
        if (load_hold) begin
            hold_y <= keep_y;
        end
    end

endmodule
