// Hsiao code unit testbench

`timescale 1ns/1ps

module hsiao_tb;

  parameter IN_WIDTH = 71;
  parameter OUT_WIDTH = 41;
  parameter DEPTH = 1;

  reg  [IN_WIDTH-1:0]  stimulus [0:DEPTH-1];
  reg  [OUT_WIDTH-1:0] expected [0:DEPTH-1];
  reg  [IN_WIDTH-1:0]  applied;

  wire [31:0] data;
  wire [38:0] word;
  wire [6:0]  check;
  wire [31:0] decoded;
  wire        corrected;
  wire        uncorrectable;
  wire [OUT_WIDTH-1:0] observed;

  integer index;
  integer errors;

  assign {data, word} = applied;
  assign observed = {check, decoded, corrected, uncorrectable};

  hsiao_encoder u_encoder (
    .data  (data),
    .check (check)
  );

  hsiao_decoder u_decoder (
    .word          (word),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    errors = 0;
    for (index = 0; index < DEPTH; index = index + 1) begin
      applied = stimulus[index];
      #1;
      if (observed !== expected[index]) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("MISMATCH %0d %h %h", index, observed, expected[index]);
      end
    end
    $display("CHECKED %0d words, %0d mismatches", DEPTH, errors);
    $finish;
  end

endmodule
