module gf_sqrt (
  input  logic [11:0] a,
  output logic [11:0] root
);

  // a^(2^11), linear over GF(2)
  assign root[0] = a[0] ^ a[3];
  assign root[1] = a[2] ^ a[5];
  assign root[2] = a[1] ^ a[4] ^ a[7];
  assign root[3] = a[6] ^ a[9];
  assign root[4] = a[8] ^ a[11];
  assign root[5] = a[1] ^ a[10];
  assign root[6] = a[3];
  assign root[7] = a[5];
  assign root[8] = a[7];
  assign root[9] = a[9];
  assign root[10] = a[11];
  assign root[11] = a[1];

endmodule
