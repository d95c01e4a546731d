module gf_mul (
  input  logic [11:0] a,
  input  logic [11:0] b,
  output logic [11:0] p
);

  // b x^i mod x^12 + x^3 + 1 depends on b alone, so a register on b keeps
  // the reduction network off the path from a
  logic [11:0] shifted [12];

  always_comb begin
    shifted[0] = b;
    for (int i = 1; i < 12; i++) begin
      shifted[i] = {shifted[i - 1][10:0], 1'b0} ^ {8'b0, shifted[i - 1][11], 2'b0, shifted[i - 1][11]};
    end
  end

  always_comb begin
    p = '0;
    for (int i = 0; i < 12; i++) begin
      p = p ^ (shifted[i] & {12{a[i]}});
    end
  end

endmodule
