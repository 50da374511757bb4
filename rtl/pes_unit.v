// PES divider

module pes_unit (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        pes_start,
  input  wire [11:0] pes_amp_a,
  input  wire [11:0] pes_amp_b,
  output wire        pes_done,
  output wire [15:0] pes_value,
  output wire        pes_saturated
);

  reg [12:0] divisor;
  reg [12:0] remainder;
  reg        low_bit;
  reg [15:0] quotient;
  reg        negative;
  reg [4:0]  step;
  reg        busy;

  wire [12:0] difference;
  wire [11:0] magnitude;
  wire [13:0] shifted;
  wire [12:0] trial;
  wire        fits;
  wire        zero_divisor;

  // Magnitude of A - B
  assign difference = {1'b0, pes_amp_a} - {1'b0, pes_amp_b};
  assign magnitude = difference[12] ? -difference[11:0] : difference[11:0];

  // Restoring step
  assign shifted = {remainder, low_bit & (step == 5'd0)};
  assign trial = shifted[12:0] - divisor;
  assign fits = shifted >= {1'b0, divisor};

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      divisor <= 13'd0;
      remainder <= 13'd0;
      low_bit <= 1'b0;
      quotient <= 16'd0;
      negative <= 1'b0;
      step <= 5'd0;
      busy <= 1'b0;
    end else if (pes_start) begin
      divisor <= {1'b0, pes_amp_a} + {1'b0, pes_amp_b};
      remainder <= {2'b00, magnitude[11:1]};
      low_bit <= magnitude[0];
      quotient <= 16'd0;
      negative <= difference[12];
      step <= 5'd0;
      busy <= 1'b1;
    end else if (busy) begin
      if (step[4]) begin
        busy <= 1'b0;
      end else begin
        remainder <= fits ? trial[12:0] : shifted[12:0];
        quotient <= {quotient[14:0], fits};
        step <= step + 5'd1;
      end
    end
  end

  assign pes_done = busy & step[4];

  // Sign and clamp the quotient
  assign zero_divisor = divisor == 13'd0;
  assign pes_saturated = ~zero_divisor & ~negative & quotient[15];
  assign pes_value = zero_divisor ? 16'd0 :
                     negative     ? -quotient :
                     quotient[15] ? 16'h7fff : quotient;

endmodule
