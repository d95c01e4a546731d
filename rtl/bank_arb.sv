module bank_arb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              e_req,
  input  logic [8:0]        e_addr,
  output logic              e_gnt,
  output logic              e_rvalid,
  input  logic              s_req,
  input  logic [8:0]        s_addr,
  output logic              s_gnt,
  output logic              s_rvalid,
  input  logic              k_req,
  input  logic [8:0]        k_addr,
  output logic              k_gnt,
  output logic              k_rvalid,
  output logic [255:0]      rdata,
  input  logic              we,
  input  logic [10:0]       word,
  input  logic [63:0]       wdata,
  output logic [3:0]        bank_men,
  output logic [3:0]        bank_wen,
  output logic [3:0]        bank_ren,
  output logic [3:0][8:0]   bank_addr,
  output logic [63:0]       bank_din,
  input  logic [3:0][63:0]  bank_dout_q
);

  logic       read;
  logic       access;
  logic [8:0] access_addr;
  logic [2:0] e_pipe;
  logic [2:0] s_pipe;
  logic [2:0] k_pipe;
  logic       din_clk;

  // fixed priority, the key loader only writes while no client reads
  assign e_gnt = e_req & ~we;
  assign s_gnt = s_req & ~e_req & ~we;
  assign k_gnt = k_req & ~s_req & ~e_req & ~we;
  assign read = e_gnt | s_gnt | k_gnt;
  assign access = we | read;

  // one address for all banks, chosen once
  always_comb begin
    if (we) begin
      access_addr = word[10:2];
    end else if (e_req) begin
      access_addr = e_addr;
    end else if (s_req) begin
      access_addr = s_addr;
    end else begin
      access_addr = k_addr;
    end
  end

  // macro inputs, one register set per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b] <= 1'b0;
        bank_wen[b] <= 1'b0;
        bank_ren[b] <= 1'b0;
        bank_addr[b] <= '0;
      end else begin
        bank_men[b] <= read | (we & word[1:0] == 2'(b));
        bank_wen[b] <= we & word[1:0] == 2'(b);
        bank_ren[b] <= read;
        if (access) begin
          bank_addr[b] <= access_addr;
        end
      end
    end
  end

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  // The write data loads with a key write and is qualified by A_WEN.
  clk_gate u_din_gate (
    .clk(clk),
    .enable(we | !rst_n),
    .test_en(test_en),
    .gclk(din_clk)
  );

  always_ff @(posedge din_clk) begin
    bank_din <= wdata;
  end

  // read return three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_pipe <= '0;
      s_pipe <= '0;
      k_pipe <= '0;
    end else begin
      e_pipe <= {e_pipe[1:0], e_gnt};
      s_pipe <= {s_pipe[1:0], s_gnt};
      k_pipe <= {k_pipe[1:0], k_gnt};
    end
  end

  assign e_rvalid = e_pipe[2];
  assign s_rvalid = s_pipe[2];
  assign k_rvalid = k_pipe[2];
  assign rdata = bank_dout_q;

  // a key write never meets a read request
  always_ff @(posedge clk) begin
    if (rst_n && we) begin
      assert (!(e_req | s_req | k_req));
    end
  end

endmodule
