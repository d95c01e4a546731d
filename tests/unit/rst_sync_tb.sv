module rst_sync_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_sync;
  logic       enable = 1'b0;
  logic       test_en = 1'b0;
  logic       gclk;
  logic [3:0] d = '0;
  logic [3:0] q;
  int         errors = 0;
  int         gated_edges = 0;

  always #5 clk = ~clk;

  rst_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  clk_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_en(test_en),
    .gclk(gclk)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(d),
    .q(q)
  );

  always @(posedge gclk) gated_edges++;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    check(rst_n_sync === 1'b0, "reset not asserted");

    // release takes two rising edges, assertion none
    rst_n = 1'b1;
    @(negedge clk);
    check(rst_n_sync === 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_n_sync === 1'b1, "reset not released after two edges");
    #2 rst_n = 1'b0;
    #1 check(rst_n_sync === 1'b0, "reset not asserted at once");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // synchronizer: two edges of delay, cleared by reset
    d = 4'ha;
    @(negedge clk);
    check(q === 4'h0, "synchronizer passed data after one edge");
    @(negedge clk);
    check(q === 4'ha, "synchronizer did not pass data after two edges");

    // test mode passes the reset port straight through
    test_mode = 1'b1;
    #1 rst_n = 1'b0;
    #1 check(rst_n_sync === 1'b0 && q === 4'h0, "reset in test mode");
    #1 rst_n = 1'b1;
    #1 check(rst_n_sync === 1'b1, "release in test mode not immediate");
    test_mode = 1'b0;
    repeat (3) @(negedge clk);

    // clock gate: no edges while disabled, every edge while enabled or in test
    gated_edges = 0;
    repeat (5) @(negedge clk);
    check(gated_edges == 0, "gated clock ran while disabled");
    enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == 5, "gated clock missed edges while enabled");
    enable = 1'b0;
    test_en = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == 10, "gated clock missed edges in test");
    test_en = 1'b0;
    repeat (5) @(negedge clk);
    check(gated_edges == 10, "gated clock ran after the test enable dropped");

    if (errors != 0) begin
      $fatal(1, "rst_sync_tb FAILED with %0d errors", errors);
    end
    $display("rst_sync_tb PASSED");
    $finish;
  end

endmodule
