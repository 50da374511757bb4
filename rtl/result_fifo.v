// Result FIFO

module result_fifo (
  input  wire        clk,
  input  wire        rst_sync_n,
  input  wire        push,
  input  wire [95:0] push_data,
  input  wire        wedge_ready,
  output wire [95:0] wedge_data,
  output wire        wedge_valid,
  output wire [1:0]  fifo_level
);

  reg [95:0] head_data;
  reg        head_valid;
  reg [95:0] tail_data;
  reg        tail_valid;

  wire accept;
  wire pop;

  // A push that finds both entries full is dropped, even when the head leaves
  assign accept = push & ~tail_valid;
  assign pop = head_valid & wedge_ready;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      head_data <= 96'd0;
      head_valid <= 1'b0;
      tail_data <= 96'd0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      if (tail_valid) begin
        head_data <= tail_data;
        tail_valid <= 1'b0;
      end else if (accept) begin
        head_data <= push_data;
      end else begin
        head_valid <= 1'b0;
      end
    end else if (accept) begin
      if (head_valid) begin
        tail_data <= push_data;
        tail_valid <= 1'b1;
      end else begin
        head_data <= push_data;
        head_valid <= 1'b1;
      end
    end
  end

  assign wedge_data = head_data;
  assign wedge_valid = head_valid;
  assign fifo_level = {tail_valid, head_valid & ~tail_valid};

endmodule
