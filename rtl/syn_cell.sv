module syn_cell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_ahead,
  input  logic [11:0] point,
  input  logic [11:0] scale,
  input  logic        select,
  output logic [11:0] term
);

  logic        load_term;
  logic        load_point;
  logic [11:0] point_q;
  logic [11:0] product;

  // local copies of the load strobe, one per register group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_term <= 1'b0;
      load_point <= 1'b0;
    end else begin
      load_term <= load_ahead;
      load_point <= load_ahead;
    end
  end

  gf_mul u_mul (
    .a(term),
    .b(point_q),
    .p(product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_q <= '0;
      term <= '0;
    end else begin
      if (load_point) begin
        point_q <= point;
      end
      if (load_term) begin
        term <= select ? scale : 12'd0;
      end else begin
        term <= product;
      end
    end
  end

endmodule
