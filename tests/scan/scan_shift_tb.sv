`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;

  logic       clock = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  mineola_dec dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .key_tdata(64'd0),
    .key_tvalid(1'b0),
    .key_tlast(1'b0),
    .key_tready(),
    .ct_tdata(64'd0),
    .ct_tvalid(1'b0),
    .ct_tlast(1'b0),
    .ct_tready(),
    .err_tdata(),
    .err_tvalid(),
    .err_tlast(),
    .err_tready(1'b0),
    .err_reject(),
    .hclk(clock),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hready(1'b1),
    .hwdata(32'd0),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail()
  );

  // the tester drives both clocks from one 25 MHz source
  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  int longest = 0;
  int edges;
  bit pattern [CHAINS][$];
  int early [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      early[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // twice the longest chain, so that every flop passes a full pattern
    edges = 2 * longest + 16;
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    // data for edge k is set a quarter period after edge k - 1, when the output of edge k - 1 is read
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(bit'($urandom));
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index < length[chain]) begin
          // the chain still holds its unknown start state
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (scan_out[chain] !== pattern[chain][edge_index - length[chain]]) begin
          if (first_wrong[chain] < 0) begin
            first_wrong[chain] = edge_index;
          end
          wrong[chain]++;
        end
        pattern[chain].push_back(bit'($urandom));
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] != 0 || wrong[chain] != 0) begin
        $display("chain %0d: length %0d, %0d known bits before the first shifted bit, %0d wrong bits (first at edge %0d)",
                 chain, length[chain], early[chain], wrong[chain], first_wrong[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits out in order", chain, length[chain], edges - length[chain] + 1);
      end
    end
    if (early.sum() != 0 || wrong.sum() != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains over %0d edges", CHAINS, edges);
    end
    $finish;
  end

endmodule
