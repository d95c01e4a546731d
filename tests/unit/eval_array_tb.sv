`timescale 1ns / 1ps

module eval_array_tb #(
  parameter int HORNER_CELLS = 8
);

  localparam int CODE_LENGTH = 3488;
  localparam int BATCHES = (CODE_LENGTH + HORNER_CELLS - 1) / HORNER_CELLS;
  localparam int EVAL_CYCLES = 33 * BATCHES + 15;
  localparam int MAX_CASES = 16;
  localparam int KEY_WORDS = 1776;
  localparam int MAX_WAIT = 1;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    start = 1'b0;
  logic [791:0]            sigma = '0;
  logic                    key_req;
  logic [8:0]              key_addr;
  logic                    key_gnt;
  logic                    key_rvalid;
  logic [255:0]            key_rdata;
  logic                    res_valid;
  logic [9:0]              res_batch;
  logic [HORNER_CELLS-1:0] res_bits;
  logic                    deg_ok;
  logic                    done;

  logic [63:0] key_words [KEY_WORDS];
  logic [11:0] coefficients [MAX_CASES * 66];
  logic [63:0] error_words [MAX_CASES * 55];
  logic [15:0] outcomes [MAX_CASES];
  logic [15:0] case_count [1];

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  eval_array #(
    .HORNER_CELLS(HORNER_CELLS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .start(start),
    .sigma(sigma),
    .key_req(key_req),
    .key_addr(key_addr),
    .key_gnt(key_gnt),
    .key_rvalid(key_rvalid),
    .key_rdata(key_rdata),
    .res_valid(res_valid),
    .res_batch(res_batch),
    .res_bits(res_bits),
    .deg_ok(deg_ok),
    .done(done)
  );

  // client E: highest priority, so at most a short hold-off
  logic       key_block = 1'b0;
  int         key_waited = 0;
  logic [2:0] key_pipe_valid = '0;
  logic [8:0] key_pipe_addr [3];

  assign key_gnt = key_req && !key_block;

  always @(negedge clk) begin
    key_block <= key_waited < MAX_WAIT && $urandom_range(0, 3) == 0;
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

  // result collection, sampled between edges
  logic [CODE_LENGTH-1:0] found;
  int results;
  int last_result_cycle;

  task automatic collect();
    if (res_valid) begin
      checks++;
      if (int'(res_batch) != results) begin
        errors++;
        $display("result %0d carries batch %0d", results, res_batch);
      end
      for (int k = 0; k < HORNER_CELLS; k++) begin
        if (int'(res_batch) * HORNER_CELLS + k < CODE_LENGTH) begin
          found[int'(res_batch) * HORNER_CELLS + k] = res_bits[k];
        end else if (res_bits[k]) begin
          errors++;
          $display("position %0d past the code length is set", int'(res_batch) * HORNER_CELLS + k);
        end
      end
      results++;
      last_result_cycle = cycle;
    end
  endtask

  initial begin
    string dir;
    int start_cycle;
    int weight;
    int gap;

    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({dir, "/key.hex"}, key_words);
    $readmemh({dir, "/eval_sigma.hex"}, coefficients);
    $readmemh({dir, "/eval_errors.hex"}, error_words);
    $readmemh({dir, "/eval_results.hex"}, outcomes);
    $readmemh({dir, "/eval_count.hex"}, case_count);
    if (case_count[0] == 0 || case_count[0] > MAX_CASES) begin
      $fatal(1, "%0d cases", case_count[0]);
    end

    // stimulus changes on the falling edge, clear of the gated clocks
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < int'(case_count[0]); c++) begin
      for (int k = 0; k < 66; k++) begin
        sigma[12 * k +: 12] = coefficients[66 * c + k];
      end
      found = '0;
      results = 0;
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      // sigma is read up to three cycles after start and may change after that
      repeat (3) @(negedge clk);
      sigma = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      while (!done) begin
        collect();
        @(negedge clk);
        if (cycle - start_cycle > EVAL_CYCLES + 100) begin
          $fatal(1, "case %0d: no done", c);
        end
      end
      collect();

      checks++;
      if (cycle - start_cycle != EVAL_CYCLES || results != BATCHES || last_result_cycle >= cycle) begin
        errors++;
        $display("case %0d: done after %0d cycles and %0d results, last result in cycle %0d",
                 c, cycle - start_cycle, results, last_result_cycle - start_cycle);
      end
      $display("case %0d: start to done %0d cycles, last result %0d cycles after start",
               c, cycle - start_cycle, last_result_cycle - start_cycle);

      weight = 0;
      for (int i = 0; i < CODE_LENGTH; i++) begin
        checks++;
        weight += int'(found[i]);
        if (found[i] !== error_words[55 * c + i / 64][i % 64]) begin
          errors++;
          if (errors < 20) begin
            $display("case %0d: position %0d gives %b, expected %b", c, i, found[i], error_words[55 * c + i / 64][i % 64]);
          end
        end
      end
      checks++;
      if (weight != int'(outcomes[c][11:0]) || deg_ok !== outcomes[c][12]) begin
        errors++;
      end
      $display("case %0d: %0d roots and degree check %b, expected %0d and %b", c, weight, deg_ok,
               outcomes[c][11:0], outcomes[c][12]);

      // the next start may come in the cycle of done or later
      gap = c == 0 ? 0 : $urandom_range(1, 30);
      repeat (gap) begin
        @(negedge clk);
        checks++;
        if (res_valid || done) begin
          errors++;
          $display("case %0d: output after done", c);
        end
      end
    end

    $display("eval_array_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "eval_array_tb failed");
    end
    $finish;
  end

endmodule
