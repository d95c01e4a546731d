`timescale 1ns/1ps

module keyeq_tb;

  localparam int CYCLES = 7437;
  localparam int RECORD = 64 * 3 + 66;
  localparam int MAX_RECORDS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [767:0] power_sums = '0;
  logic         key_req;
  logic [8:0]   key_addr;
  logic         key_gnt;
  logic         key_rvalid;
  logic [255:0] key_rdata;
  logic         done;
  logic [791:0] sigma;

  keyeq dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .start(start),
    .power_sums(power_sums),
    .key_req(key_req),
    .key_addr(key_addr),
    .key_gnt(key_gnt),
    .key_rvalid(key_rvalid),
    .key_rdata(key_rdata),
    .done(done),
    .sigma(sigma)
  );

  always #4.35 clk = ~clk;

  // key bank client model: lowest priority, so a request waits 0..max_wait cycles
  logic [11:0]  vectors [1 + MAX_RECORDS * RECORD];
  logic [255:0] bank [436:443];
  logic [3:0]   wait_left;
  logic         waiting;
  logic [255:0] read_pipe [3];
  logic [2:0]   valid_pipe;
  int           max_wait = 4;

  logic [3:0]   next_wait;

  // the wait of the next request is drawn ahead, so a grant can come in the cycle the request rises
  assign key_gnt = key_req & (waiting ? wait_left == 0 : next_wait == 0);

  always_ff @(posedge clk) begin
    if (key_gnt) begin
      waiting <= 1'b0;
      next_wait <= 4'($urandom_range(0, max_wait));
    end else if (key_req && !waiting) begin
      waiting <= 1'b1;
      wait_left <= next_wait - 4'd1;
    end else if (waiting) begin
      wait_left <= wait_left - 4'd1;
    end
    valid_pipe <= {valid_pipe[1:0], key_gnt};
    read_pipe[0] <= key_gnt ? bank[key_addr] : {8{$urandom()}};
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign key_rvalid = valid_pipe[2];
  assign key_rdata = read_pipe[2];

  initial begin
    waiting = 1'b0;
    next_wait = '0;
    valid_pipe = '0;
  end

  int failures = 0;
  int cycles;
  logic [791:0] expected;

  task automatic load_record(input int index);
    int base;
    base = 1 + index * RECORD;
    for (int j = 0; j < 64; j++) begin
      power_sums[12 * j +: 12] = vectors[base + j];
    end
    for (int a = 436; a <= 443; a++) begin
      bank[a] = '0;
      for (int m = 0; m < 16; m++) begin
        bank[a][16 * m +: 16] = {4'($urandom()), vectors[base + 64 * (a < 440 ? 1 : 2) + 16 * ((a - 436) % 4) + m]};
      end
    end
    for (int k = 0; k < 66; k++) begin
      expected[12 * k +: 12] = vectors[base + 192 + k];
    end
  endtask

  task automatic run_record(input int index);
    load_record(index);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * CYCLES) begin
        break;
      end
    end
    if (!done || cycles != CYCLES) begin
      $display("record %0d: done after %0d cycles, expected %0d", index, cycles, CYCLES);
      failures++;
    end
    if (sigma !== expected) begin
      $display("record %0d: sigma differs", index);
      for (int k = 0; k < 66; k++) begin
        if (sigma[12 * k +: 12] !== expected[12 * k +: 12]) begin
          $display("  sigma_%0d = %03h, expected %03h", k, sigma[12 * k +: 12], expected[12 * k +: 12]);
        end
      end
      failures++;
    end

    // sigma holds until the next start, whatever the inputs do
    expected = sigma;
    power_sums = {24{$urandom()}};
    repeat ($urandom_range(1, 40)) begin
      @(negedge clk);
      if (sigma !== expected) begin
        $display("record %0d: sigma changed after done", index);
        failures++;
        break;
      end
    end
  endtask

  initial begin
    int records;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file given");
    end
    void'($value$plusargs("max_wait=%d", max_wait));
    $readmemh(path, vectors);
    records = int'(vectors[0]);
    if (records == 0 || records > MAX_RECORDS) begin
      $fatal(1, "vector file %s holds %0d records", path, records);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int i = 0; i < records; i++) begin
      run_record(i);
    end

    // a reset in mid-run, then the first record again
    load_record(0);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(100, 5000)) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (done || key_req) begin
      $display("done or key_req set after reset");
      failures++;
    end
    repeat (20) @(negedge clk);
    run_record(0);

    $display("FIGURE keyeq_cycles %0d", CYCLES);
    if (failures == 0) begin
      $display("keyeq_tb PASSED, %0d records", records + 1);
    end else begin
      $display("keyeq_tb FAILED, %0d errors", failures);
    end
    $finish;
  end

endmodule
