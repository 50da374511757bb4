// Hsiao (39,32) decoder

module hsiao_decoder (
  input  wire [38:0] word,
  output wire [31:0] data,
  output wire        corrected,
  output wire        uncorrectable
);

  wire [6:0]  recomputed;
  wire [6:0]  syndrome;
  wire [31:0] flip;
  wire        check_error;

  hsiao_encoder u_encoder (
    .data  (word[31:0]),
    .check (recomputed)
  );

  assign syndrome = word[38:32] ^ recomputed;

  // Match the syndrome against each data column
  assign flip[0] = syndrome == 7'b0001011;
  assign flip[1] = syndrome == 7'b0010011;
  assign flip[2] = syndrome == 7'b0100011;
  assign flip[3] = syndrome == 7'b1000011;
  assign flip[4] = syndrome == 7'b0001101;
  assign flip[5] = syndrome == 7'b0010101;
  assign flip[6] = syndrome == 7'b0100101;
  assign flip[7] = syndrome == 7'b1000101;
  assign flip[8] = syndrome == 7'b0011001;
  assign flip[9] = syndrome == 7'b0101001;
  assign flip[10] = syndrome == 7'b0110001;
  assign flip[11] = syndrome == 7'b1010001;
  assign flip[12] = syndrome == 7'b1100001;
  assign flip[13] = syndrome == 7'b0001110;
  assign flip[14] = syndrome == 7'b0010110;
  assign flip[15] = syndrome == 7'b0100110;
  assign flip[16] = syndrome == 7'b1000110;
  assign flip[17] = syndrome == 7'b0011010;
  assign flip[18] = syndrome == 7'b0101010;
  assign flip[19] = syndrome == 7'b1001010;
  assign flip[20] = syndrome == 7'b0110010;
  assign flip[21] = syndrome == 7'b1010010;
  assign flip[22] = syndrome == 7'b1100010;
  assign flip[23] = syndrome == 7'b0011100;
  assign flip[24] = syndrome == 7'b0101100;
  assign flip[25] = syndrome == 7'b1001100;
  assign flip[26] = syndrome == 7'b0110100;
  assign flip[27] = syndrome == 7'b1010100;
  assign flip[28] = syndrome == 7'b1100100;
  assign flip[29] = syndrome == 7'b1011000;
  assign flip[30] = syndrome == 7'b1101000;
  assign flip[31] = syndrome == 7'b1110000;

  // Flag a weight-1 syndrome as a check-bit error
  assign check_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign data = word[31:0] ^ flip;
  assign corrected = (|flip) | check_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
