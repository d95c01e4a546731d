module keyeq_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  input  logic         issue,
  input  logic [8:0]   issue_addr,
  input  logic         first_use,
  output logic         key_req,
  output logic [8:0]   key_addr,
  input  logic         key_gnt,
  input  logic         key_rvalid,
  input  logic [255:0] key_rdata,
  input  logic [32:0]  token_low,
  input  logic [32:0]  token_high,
  output logic [11:0]  data_low,
  output logic [11:0]  data_high
);

  logic        write_select;
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_clk;
  logic [11:0] chunk [2][16];
  logic [3:0]  returned;
  logic [3:0]  used;

  // read request, held until granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_req <= 1'b0;
      key_addr <= '0;
    end else if (issue) begin
      key_req <= 1'b1;
      key_addr <= issue_addr;
    end else if (key_gnt) begin
      key_req <= 1'b0;
    end
  end

  // returns alternate between the two chunk buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
    end else if (start) begin
      write_select <= 1'b0;
    end else if (key_rvalid) begin
      write_select <= ~write_select;
    end
  end

  assign buffer_enable[0] = key_rvalid & ~write_select;
  assign buffer_enable[1] = key_rvalid & write_select;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic [191:0] held;

    // Every gate here is open while the reset is asserted, so that the reset also reaches the
    // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
    clk_gate u_gate (
      .clk(clk),
      .enable(buffer_enable[k] | !rst_n),
      .test_en(test_en),
      .gclk(buffer_clk[k])
    );

    for (genvar m = 0; m < 16; m++) begin : g_coefficient
      always_ff @(posedge buffer_clk[k]) begin
        held[12 * m +: 12] <= key_rdata[16 * m +: 12];
      end

      assign chunk[k][m] = held[12 * m +: 12];
    end
  end

  // beat b of a reversed load holds coefficients 64-2b (low) and 63-2b (high);
  // chunk c feeds the high lanes of beats 8c..8c+7 and the low lanes of beats 8c+1..8c+8
  always_comb begin
    data_low = '0;
    data_high = '0;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 8; t++) begin
        data_high = data_high | (chunk[k][15 - 2 * t] & {12{token_high[8 * k + t] | token_high[8 * k + 16 + t]}});
        data_low = data_low | (chunk[k][(14 - 2 * t) % 16] & {12{token_low[8 * k + t + 1] | token_low[8 * k + 17 + t]}});
      end
    end
  end

  // a chunk must have returned before its first beat is used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
      used <= '0;
    end else if (start) begin
      returned <= '0;
      used <= '0;
    end else begin
      if (key_rvalid) begin
        returned <= returned + 4'd1;
      end
      if (first_use) begin
        used <= used + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && first_use) begin
      assert (returned > used);
    end
    if (rst_n && issue) begin
      assert (!key_req);
    end
  end

endmodule
