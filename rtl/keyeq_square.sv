module keyeq_square (
  input  logic [11:0] a,
  output logic [11:0] square
);

  assign square[0] = a[0] ^ a[6];
  assign square[1] = a[11];
  assign square[2] = a[1] ^ a[7];
  assign square[3] = a[6];
  assign square[4] = a[2] ^ a[8] ^ a[11];
  assign square[5] = a[7];
  assign square[6] = a[3] ^ a[9];
  assign square[7] = a[8];
  assign square[8] = a[4] ^ a[10];
  assign square[9] = a[9];
  assign square[10] = a[5] ^ a[11];
  assign square[11] = a[10];

endmodule
