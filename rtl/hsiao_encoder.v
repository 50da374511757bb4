// Hsiao (39,32) encoder

module hsiao_encoder (
  input  wire [31:0] data,
  output wire [6:0]  check
);

  // XOR the data bits of each check row
  assign check[0] = ^(data & 32'h00001fff);
  assign check[1] = ^(data & 32'h007fe00f);
  assign check[2] = ^(data & 32'h1f81e0f0);
  assign check[3] = ^(data & 32'h638e2311);
  assign check[4] = ^(data & 32'hacb24d22);
  assign check[5] = ^(data & 32'hd5549644);
  assign check[6] = ^(data & 32'hfa691888);

endmodule
