module hs_ack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic [31:0] rdata_in,
  output logic        ack,
  output logic        strobe,
  output logic [31:0] rdata
);

  logic req_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  // one access per rising request
  assign strobe = req_sync & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // response
  // No reset here, so a core reset cannot change the word while hclk may still capture it.
  always_ff @(posedge clk) begin
    if (strobe) begin
      rdata <= rdata_in;
    end
  end

endmodule
