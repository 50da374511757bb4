// Burst correlator

module burst_correlator #(
  parameter BURST = 0
) (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        gate_rise,
  input  wire [7:0]  pair_y0,
  input  wire [7:0]  pair_y1,
  input  wire        pair_valid,
  input  wire [11:0] pair_index,
  input  wire        sync_found,
  input  wire [11:0] sync_index,
  output reg  [23:0] burst_i,
  output reg  [23:0] burst_q
);

  localparam [13:0] START = 14'd112 + 14'd128 * BURST;

  reg               window_valid;
  reg signed [13:0] window_offset;
  reg        [7:0]  window_y0;
  reg        [7:0]  window_y1;
  reg               term_valid;
  reg signed [8:0]  term_i;
  reg signed [8:0]  term_q;

  wire              take;
  wire       [13:0] offset_next;
  wire              first_in;
  wire              second_in;
  wire              odd;
  wire signed [8:0] i_value;
  wire signed [8:0] q_value;
  wire              i_in;
  wire              q_in;
  wire              i_negative;
  wire              q_negative;
  wire signed [8:0] term_i_next;
  wire signed [8:0] term_q_next;

  // Offset of the pair from the window start
  assign take = pair_valid & sync_found;
  assign offset_next = {2'b00, pair_index} - {2'b00, sync_index} - START;

  // Window test for both symbols
  assign first_in = ~window_offset[13] & (window_offset < 14'sd112);
  assign second_in = (window_offset == -14'sd1) | (~window_offset[13] & (window_offset < 14'sd111));

  // Route the even symbol to I and the odd one to Q
  assign odd = window_offset[0];
  assign i_value = odd ? {window_y1[7], window_y1} : {window_y0[7], window_y0};
  assign q_value = odd ? {window_y0[7], window_y0} : {window_y1[7], window_y1};
  assign i_in = odd ? second_in : first_in;
  assign q_in = odd ? first_in : second_in;
  assign i_negative = odd ^ window_offset[1];
  assign q_negative = window_offset[1];
  assign term_i_next = i_in ? (i_negative ? -i_value : i_value) : 9'sd0;
  assign term_q_next = q_in ? (q_negative ? -q_value : q_value) : 9'sd0;

  always @(posedge clk) begin
    if (!rst_sync_n || gate_rise) begin
      window_valid <= 1'b0;
      window_offset <= 14'sd0;
      window_y0 <= 8'd0;
      window_y1 <= 8'd0;
      term_valid <= 1'b0;
      term_i <= 9'sd0;
      term_q <= 9'sd0;
      burst_i <= 24'd0;
      burst_q <= 24'd0;
    end else begin
      // Stage 1: register the pair and its offset
      window_valid <= take;
      if (take) begin
        window_offset <= offset_next;
        window_y0 <= pair_y0;
        window_y1 <= pair_y1;
      end

      // Stage 2: signed terms
      term_valid <= window_valid;
      if (window_valid) begin
        term_i <= term_i_next;
        term_q <= term_q_next;
      end

      // Stage 3: accumulate
      if (term_valid) begin
        burst_i <= burst_i + {{15{term_i[8]}}, term_i};
        burst_q <= burst_q + {{15{term_q[8]}}, term_q};
      end
    end
  end

endmodule
