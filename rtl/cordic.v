// Vectoring CORDIC

module cordic (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        cordic_start,
  input  wire [23:0] cordic_in_i,
  input  wire [23:0] cordic_in_q,
  output wire        cordic_done,
  output wire [11:0] cordic_amplitude,
  output wire [11:0] cordic_phase
);

  reg signed [26:0] x;
  reg signed [26:0] y;
  reg        [15:0] z;
  reg signed [26:0] x_shift;
  reg signed [26:0] y_shift;
  reg        [4:0]  step;
  reg               shifted;
  reg               busy;

  wire signed [26:0] start_i;
  wire signed [26:0] start_q;
  wire               flip;
  wire               rotate_down;
  reg         [15:0] atan;

  assign start_i = {{3{cordic_in_i[23]}}, cordic_in_i};
  assign start_q = {{3{cordic_in_q[23]}}, cordic_in_q};
  assign flip = cordic_in_i[23];

  assign rotate_down = ~y[26];

  // Look up atan(2^-i) in 1/65536 of a turn
  always @(*) begin
    case (step[3:0])
      4'd0:    atan = 16'd8192;
      4'd1:    atan = 16'd4836;
      4'd2:    atan = 16'd2555;
      4'd3:    atan = 16'd1297;
      4'd4:    atan = 16'd651;
      4'd5:    atan = 16'd326;
      4'd6:    atan = 16'd163;
      4'd7:    atan = 16'd81;
      4'd8:    atan = 16'd41;
      4'd9:    atan = 16'd20;
      4'd10:   atan = 16'd10;
      4'd11:   atan = 16'd5;
      4'd12:   atan = 16'd3;
      4'd13:   atan = 16'd1;
      4'd14:   atan = 16'd1;
      default: atan = 16'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      x <= 27'sd0;
      y <= 27'sd0;
      z <= 16'd0;
      x_shift <= 27'sd0;
      y_shift <= 27'sd0;
      step <= 5'd0;
      shifted <= 1'b0;
      busy <= 1'b0;
    end else if (cordic_start) begin
      // Turn the left half-plane by half a turn
      x <= flip ? -start_i : start_i;
      y <= flip ? -start_q : start_q;
      z <= flip ? 16'h8000 : 16'h0000;
      step <= 5'd0;
      shifted <= 1'b0;
      busy <= 1'b1;
    end else if (busy) begin
      if (step[4]) begin
        busy <= 1'b0;
      end else if (!shifted) begin
        // Register the shifted operands, because shift and add do not fit one cycle
        x_shift <= x >>> step[3:0];
        y_shift <= y >>> step[3:0];
        shifted <= 1'b1;
      end else begin
        x <= rotate_down ? x + y_shift : x - y_shift;
        y <= rotate_down ? y - x_shift : y + x_shift;
        z <= rotate_down ? z + atan : z - atan;
        step <= step + 5'd1;
        shifted <= 1'b0;
      end
    end
  end

  assign cordic_done = busy & step[4];

  // Clamp the amplitude to 12 bits
  assign cordic_amplitude = (|x[26:14]) ? 12'hfff : x[13:2];
  assign cordic_phase = z[15:4];

endmodule
