module ram_err_buf (
  input  logic        clk,
  input  logic        test_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] dout_q,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm
);

  logic [15:0] dout;
  logic        read_q;
  logic        dout_clk;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // the macro output changes only after a read, so the register loads only in the cycle after one
  always_ff @(posedge clk) begin
    read_q <= (men & ren) | (bist_men & bist_ren);
  end

  clk_gate u_dout_gate (
    .clk(clk),
    .enable(read_q),
    .test_en(test_en),
    .gclk(dout_clk)
  );

  // the macro's clock-to-output leaves no room for logic before this register
  always_ff @(posedge dout_clk) begin
    dout_q <= dout;
  end

endmodule
