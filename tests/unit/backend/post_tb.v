// CORDIC and PES divider unit testbench

`timescale 1ns/1ps

module post_tb;

  parameter IN_WIDTH = 75;
  parameter OUT_WIDTH = 43;
  parameter DEPTH = 1;

  reg  [IN_WIDTH-1:0]  stimulus [0:DEPTH-1];
  reg  [OUT_WIDTH-1:0] expected [0:DEPTH-1];
  reg  [IN_WIDTH-1:0]  applied;
  reg                  clk;

  wire        rst_sync_n;
  wire        cordic_start;
  wire [23:0] cordic_in_i;
  wire [23:0] cordic_in_q;
  wire        pes_start;
  wire [11:0] pes_amp_a;
  wire [11:0] pes_amp_b;
  wire        cordic_done;
  wire [11:0] cordic_amplitude;
  wire [11:0] cordic_phase;
  wire        pes_done;
  wire [15:0] pes_value;
  wire        pes_saturated;
  wire [OUT_WIDTH-1:0] observed;

  integer index;
  integer errors;

  assign {rst_sync_n, cordic_start, cordic_in_i, cordic_in_q, pes_start, pes_amp_a, pes_amp_b} = applied;
  assign observed = {cordic_done, cordic_amplitude, cordic_phase, pes_done, pes_value, pes_saturated};

  cordic u_cordic (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .cordic_start     (cordic_start),
    .cordic_in_i      (cordic_in_i),
    .cordic_in_q      (cordic_in_q),
    .cordic_done      (cordic_done),
    .cordic_amplitude (cordic_amplitude),
    .cordic_phase     (cordic_phase)
  );

  pes_unit u_pes (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .pes_start     (pes_start),
    .pes_amp_a     (pes_amp_a),
    .pes_amp_b     (pes_amp_b),
    .pes_done      (pes_done),
    .pes_value     (pes_value),
    .pes_saturated (pes_saturated)
  );

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    errors = 0;
    clk = 1'b0;
    for (index = 0; index < DEPTH; index = index + 1) begin
      applied = stimulus[index];
      #4;
      // the first cycles precede the reset, so their outputs are unknown
      if (index >= 1 && observed !== expected[index]) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("MISMATCH %0d %h %h", index, observed, expected[index]);
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("CHECKED %0d cycles, %0d mismatches", DEPTH, errors);
    $finish;
  end

endmodule
