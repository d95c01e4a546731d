`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 8.7;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic [63:0] key_tdata = '0;
  logic        key_tvalid = 0;
  logic        key_tlast = 0;
  wire         key_tready;
  logic [63:0] ct_tdata = '0;
  logic        ct_tvalid = 0;
  logic        ct_tlast = 0;
  wire         ct_tready;
  wire  [63:0] err_tdata;
  wire         err_tvalid;
  wire         err_tlast;
  logic        err_tready = 1;
  wire         err_reject;
  logic        hclk = 0;
  logic        hresetn = 1;
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic        hready = 1;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        bist_start = 0;
  wire         bist_done;
  wire  [6:0]  bist_fail;

  mineola_dec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .key_tdata(key_tdata),
    .key_tvalid(key_tvalid),
    .key_tlast(key_tlast),
    .key_tready(key_tready),
    .ct_tdata(ct_tdata),
    .ct_tvalid(ct_tvalid),
    .ct_tlast(ct_tlast),
    .ct_tready(ct_tready),
    .err_tdata(err_tdata),
    .err_tvalid(err_tvalid),
    .err_tlast(err_tlast),
    .err_tready(err_tready),
    .err_reject(err_reject),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // the two clocks are unrelated, so hclk starts a third of a period late
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(HCLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  wire [15:0] controls = {key_tready, ct_tready, err_tvalid, err_tlast, err_reject,
                          hreadyout, hresp, irq, bist_done, bist_fail};
  string names [16] = '{"key_tready", "ct_tready", "err_tvalid", "err_tlast", "err_reject",
                        "hreadyout", "hresp", "irq", "bist_done", "bist_fail[6]", "bist_fail[5]",
                        "bist_fail[4]", "bist_fail[3]", "bist_fail[2]", "bist_fail[1]",
                        "bist_fail[0]"};

  bit checking = 0;
  int unknown_samples = 0;
  int samples = 0;
  bit [15:0] seen_unknown = '0;

  task automatic sample(string clock);
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if ($isunknown(controls[15 - bit_index])) begin
          unknown_samples++;
          if (!seen_unknown[bit_index]) begin
            $display("unknown: %s = %b at %t (%s)", names[bit_index], controls[15 - bit_index], $time, clock);
          end
          seen_unknown[bit_index] = 1;
        end
      end
    end
  endtask

  // sampled away from the edges that change the outputs
  always @(negedge core_clk) sample("core_clk");
  always @(negedge hclk) sample("hclk");

  // both resets from time zero, each held for its minimum
  initial begin
    $timeformat(-9, 1, " ns", 0);
    core_rst_n = 0;
    hresetn = 0;
    fork
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        hresetn <= 1;
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        join
        @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    $display("resets released at %t", $time);
    checking = 1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (samples == 0) begin
      $error("no samples taken");
    end
    if (unknown_samples != 0) begin
      $error("XPROP FAIL: %0d unknown samples over %0d control outputs", unknown_samples, $countones(seen_unknown));
    end else begin
      $display("XPROP PASS: 16 control output bits known in %0d samples over %0d core cycles", samples, IDLE_CYCLES);
    end
    $finish;
  end

endmodule
