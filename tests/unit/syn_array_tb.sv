`timescale 1ns / 1ps

module syn_array_tb;

  localparam int SYN_CYCLES = 6161;
  localparam int MAX_CASES = 32;
  localparam int KEY_WORDS = 1776;
  // longest grant delay that the arbiter and the ciphertext buffer may impose
  localparam int MAX_WAIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         half = 1'b0;
  logic         key_req;
  logic [8:0]   key_addr;
  logic         key_gnt;
  logic         key_rvalid;
  logic [255:0] key_rdata;
  logic         ct_rd_req;
  logic [3:0]   ct_rd_word;
  logic         ct_rd_half;
  logic         ct_rd_gnt;
  logic         ct_rd_valid;
  logic [63:0]  ct_rd_data;
  logic         done;
  logic [767:0] power_sums;

  logic [63:0] key_words [KEY_WORDS];
  logic [63:0] ct_words [MAX_CASES * 12];
  logic [11:0] expected [MAX_CASES * 64];
  logic [15:0] case_count [1];
  logic [63:0] ct_mem [64];

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  syn_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .start(start),
    .half(half),
    .key_req(key_req),
    .key_addr(key_addr),
    .key_gnt(key_gnt),
    .key_rvalid(key_rvalid),
    .key_rdata(key_rdata),
    .ct_rd_req(ct_rd_req),
    .ct_rd_word(ct_rd_word),
    .ct_rd_half(ct_rd_half),
    .ct_rd_gnt(ct_rd_gnt),
    .ct_rd_valid(ct_rd_valid),
    .ct_rd_data(ct_rd_data),
    .done(done),
    .power_sums(power_sums)
  );

  // key bank client with random lost slots
  logic       key_block = 1'b0;
  int         key_waited = 0;
  logic [2:0] key_pipe_valid = '0;
  logic [8:0] key_pipe_addr [3];

  assign key_gnt = key_req && !key_block;

  always @(negedge clk) begin
    key_block <= key_waited < MAX_WAIT && $urandom_range(0, 2) != 0;
  end

  always @(posedge clk) begin
    key_waited <= key_req && !key_gnt ? key_waited + 1 : 0;
    key_pipe_valid <= {key_pipe_valid[1:0], key_gnt};
    key_pipe_addr[0] <= key_addr;
    key_pipe_addr[1] <= key_pipe_addr[0];
    key_pipe_addr[2] <= key_pipe_addr[1];
  end

  assign key_rvalid = key_pipe_valid[2];
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign key_rdata[64 * b +: 64] = key_words[4 * key_pipe_addr[2] + b];
  end

  // ciphertext buffer read port, also with random delays
  logic       ct_block = 1'b0;
  int         ct_waited = 0;
  logic [2:0] ct_pipe_valid = '0;
  logic [5:0] ct_pipe_addr [3];

  assign ct_rd_gnt = ct_rd_req && !ct_block;

  always @(negedge clk) begin
    ct_block <= ct_waited < MAX_WAIT && $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    ct_waited <= ct_rd_req && !ct_rd_gnt ? ct_waited + 1 : 0;
    ct_pipe_valid <= {ct_pipe_valid[1:0], ct_rd_gnt};
    ct_pipe_addr[0] <= {ct_rd_half, 1'b0, ct_rd_word};
    ct_pipe_addr[1] <= ct_pipe_addr[0];
    ct_pipe_addr[2] <= ct_pipe_addr[1];
  end

  assign ct_rd_valid = ct_pipe_valid[2];
  assign ct_rd_data = ct_mem[ct_pipe_addr[2]];

  // cases
  initial begin
    string dir;
    int start_cycle;
    int gap;
    logic [767:0] held;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({dir, "/key.hex"}, key_words);
    $readmemh({dir, "/syn_ct.hex"}, ct_words);
    $readmemh({dir, "/syn_sums.hex"}, expected);
    $readmemh({dir, "/syn_count.hex"}, case_count);
    if (case_count[0] == 0 || case_count[0] > MAX_CASES) begin
      $fatal(1, "%0d cases", case_count[0]);
    end
    for (int w = 0; w < 64; w++) begin
      ct_mem[w] = {$urandom, $urandom};
    end

    // stimulus changes on the falling edge, clear of the gated clock
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < int'(case_count[0]); c++) begin
      for (int w = 0; w < 12; w++) begin
        ct_mem[32 * (c % 2) + w] = ct_words[12 * c + w];
      end
      half = 1'(c % 2);
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      half = 1'(c + 1);
      while (!done) begin
        @(negedge clk);
        if (cycle - start_cycle > SYN_CYCLES + 100) begin
          $fatal(1, "case %0d: no done", c);
        end
      end
      checks++;
      if (cycle - start_cycle != SYN_CYCLES) begin
        errors++;
        $display("case %0d: start to done %0d cycles, expected %0d", c, cycle - start_cycle, SYN_CYCLES);
      end
      $display("case %0d: start to done %0d cycles", c, cycle - start_cycle);
      for (int j = 0; j < 64; j++) begin
        checks++;
        if (power_sums[12 * j +: 12] !== expected[64 * c + j]) begin
          errors++;
          $display("case %0d: s_%0d = %03h, expected %03h", c, j, power_sums[12 * j +: 12], expected[64 * c + j]);
        end
      end

      // the sums must hold until the next start, whatever the other half holds
      held = power_sums;
      gap = $urandom_range(1, 40);
      for (int w = 0; w < 12; w++) begin
        ct_mem[32 * ((c + 1) % 2) + w] = {$urandom, $urandom};
      end
      repeat (gap) begin
        @(negedge clk);
        checks++;
        if (power_sums !== held || done) begin
          errors++;
          $display("case %0d: output changed before the next start", c);
        end
      end
    end

    $display("syn_array_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "syn_array_tb failed");
    end
    $finish;
  end

endmodule
