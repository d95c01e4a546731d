module horner_cell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        root_run,
  input  logic [23:0] root_pair,
  input  logic        root_first,
  input  logic        root_load,
  input  logic [11:0] point,
  input  logic        point_live,
  output logic        hit
);

  logic        run;
  logic        gclk;
  logic [23:0] pair;
  logic [1:0]  first;
  logic [1:0]  load;
  logic [1:0]  first_acc;
  logic [11:0] a;
  logic [11:0] a2;
  logic [11:0] a_square;
  logic [22:0] spread;
  logic [11:0] bracket;
  logic [11:0] bracket_next;
  logic [11:0] high_term;
  logic [11:0] acc;
  logic [11:0] acc_term;
  logic        live;
  logic        live_acc;
  logic        live_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= root_run;
    end
  end

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_gate (
    .clk(clk),
    .enable(run | !rst_n),
    .test_en(test_en),
    .gclk(gclk)
  );

  // Second level of the broadcast tree. An enable takes both polarities of its control, so each
  // copy of load and first serves six bits of a point register.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      first <= '0;
      load <= '0;
    end else begin
      pair <= root_pair;
      first <= {2{root_first}};
      load <= {2{root_load}};
    end
  end

  // a^2 by spreading the bits and reducing with x^12 = x^3 + 1
  always_comb begin
    spread = '0;
    for (int i = 0; i < 12; i++) begin
      spread[2 * i] = a[i];
    end
    for (int i = 22; i >= 12; i--) begin
      if (spread[i]) begin
        spread = spread ^ (23'h1009 << (i - 12));
      end
    end
    a_square = spread[11:0];
  end

  // point registers: a feeds the bracket stage, a2 the accumulator a cycle later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a <= '0;
      live <= 1'b0;
      a2 <= '0;
      live_acc <= 1'b0;
    end else begin
      if (load[0]) begin
        a[5:0] <= point[5:0];
      end
      if (load[1]) begin
        a[11:6] <= point[11:6];
        live <= point_live;
      end
      if (first[0]) begin
        a2[5:0] <= a_square[5:0];
        live_acc <= live;
      end
      if (first[1]) begin
        a2[11:6] <= a_square[11:6];
      end
    end
  end

  // feed-forward stage: c_hi * a + c_lo
  gf_mul u_bracket (
    .a(pair[23:12]),
    .b(a),
    .p(high_term)
  );

  assign bracket_next = high_term ^ pair[11:0];

  // loop: acc * a^2 + bracket
  gf_mul u_acc (
    .a(acc),
    .b(a2),
    .p(acc_term)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bracket <= '0;
      first_acc <= '0;
      acc <= '0;
      hit <= 1'b0;
      live_hit <= 1'b0;
    end else begin
      bracket <= bracket_next;
      first_acc <= {2{first[1]}};
      if (first_acc[0]) begin
        acc[5:0] <= bracket[5:0];
        hit <= acc == 12'd0 && live_hit;
      end else begin
        acc[5:0] <= acc_term[5:0] ^ bracket[5:0];
      end
      if (first_acc[1]) begin
        acc[11:6] <= bracket[11:6];
        live_hit <= live_acc;
      end else begin
        acc[11:6] <= acc_term[11:6] ^ bracket[11:6];
      end
    end
  end

endmodule
