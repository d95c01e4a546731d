module hs_req (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       core_in_reset,
  input  logic [1:0] select_in,
  input  logic       write_in,
  input  logic [4:0] wdata_in,
  input  logic       ack,
  output logic       req,
  output logic [1:0] select,
  output logic       write,
  output logic [4:0] wdata,
  output logic       done
);

  logic ack_sync;
  logic launch;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // a new request waits for the previous acknowledge to fall, also one left over from a core reset
  assign launch = start & ~req & ~ack_sync & ~core_in_reset;
  assign done = req & ack_sync & ~core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (done | core_in_reset) begin
      req <= 1'b0;
    end
  end

  // request bundle
  // These flops have no reset, so an hclk reset cannot change the bundle while the core may still sample it.
  always_ff @(posedge clk) begin
    if (launch) begin
      select <= select_in;
      write <= write_in;
      wdata <= wdata_in;
    end
  end

endmodule
