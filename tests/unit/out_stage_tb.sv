`timescale 1ns / 1ps

module out_stage_tb #(
  parameter int HORNER_CELLS = 8
);

  localparam int CODE_LENGTH = 3488;
  localparam int BATCHES = (CODE_LENGTH + HORNER_CELLS - 1) / HORNER_CELLS;
  localparam int BEATS = 55;
  localparam int FRAMES = 10;
  // eval done to the last beat with err_tready held high
  localparam int OUT_CYCLES = 226;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    eval_start = 1'b0;
  logic                    eval_buf = 1'b0;
  logic                    eval_malformed = 1'b0;
  logic                    res_valid = 1'b0;
  logic [9:0]              res_batch = '0;
  logic [HORNER_CELLS-1:0] res_bits = '0;
  logic                    deg_ok = 1'b0;
  logic                    eval_done = 1'b0;
  logic                    men [2];
  logic                    wen [2];
  logic                    ren [2];
  logic [7:0]              addr [2];
  logic [15:0]             din [2];
  logic [15:0]             bm [2];
  logic [15:0]             dout_q [2];
  logic [63:0]             err_tdata;
  logic                    err_tvalid;
  logic                    err_tlast;
  logic                    err_reject;
  logic                    err_tready = 1'b0;
  logic [1:0]              buf_free;
  logic                    frame_sent;

  logic [BEATS*64-1:0] vectors [FRAMES];
  logic                rejects [FRAMES];
  logic                malformed [FRAMES];
  logic                degree_ok [FRAMES];
  int                  modes [FRAMES];
  int                  done_cycle [FRAMES];
  logic                idle_at_done [FRAMES];

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int frames_done = 0;

  always #5 clk = ~clk;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  out_stage #(
    .HORNER_CELLS(HORNER_CELLS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .eval_start(eval_start),
    .eval_buf(eval_buf),
    .eval_malformed(eval_malformed),
    .res_valid(res_valid),
    .res_batch(res_batch),
    .res_bits(res_bits),
    .deg_ok(deg_ok),
    .eval_done(eval_done),
    .buf0_men(men[0]),
    .buf0_wen(wen[0]),
    .buf0_ren(ren[0]),
    .buf0_addr(addr[0]),
    .buf0_din(din[0]),
    .buf0_bm(bm[0]),
    .buf0_dout_q(dout_q[0]),
    .buf1_men(men[1]),
    .buf1_wen(wen[1]),
    .buf1_ren(ren[1]),
    .buf1_addr(addr[1]),
    .buf1_din(din[1]),
    .buf1_bm(bm[1]),
    .buf1_dout_q(dout_q[1]),
    .err_tdata(err_tdata),
    .err_tvalid(err_tvalid),
    .err_tlast(err_tlast),
    .err_reject(err_reject),
    .err_tready(err_tready),
    .buf_free(buf_free),
    .frame_sent(frame_sent)
  );

  // error buffers: 256 x 16 with bit mask, read data in dout_q two cycles after the request
  logic [15:0] memory [2][256];
  logic [15:0] raw [2];

  for (genvar x = 0; x < 2; x++) begin : g_buffer
    always @(posedge clk) begin
      if (men[x] && wen[x]) begin
        memory[x][addr[x]] <= (memory[x][addr[x]] & ~bm[x]) | (din[x] & bm[x]);
      end
      if (men[x] && ren[x]) begin
        raw[x] <= memory[x][addr[x]];
      end else begin
        raw[x] <= {$urandom}[15:0];
      end
      dout_q[x] <= raw[x];
    end
  end

  // frames: weight 64, weights either side of 64, malformed frames and a locator of the wrong degree
  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      int weight;
      int position;
      weight = f % 4 == 1 ? 63 + 2 * (f % 8 / 4) : 64;
      weight = f == 6 ? 0 : weight;
      vectors[f] = '0;
      // frame 3 uses the first and the last position
      if (f == 3) begin
        vectors[f][0] = 1'b1;
        vectors[f][CODE_LENGTH - 1] = 1'b1;
      end
      while ($countones(vectors[f]) < weight) begin
        position = $urandom_range(0, CODE_LENGTH - 1);
        vectors[f][position] = 1'b1;
      end
      malformed[f] = f == 2 || f == 7;
      degree_ok[f] = f != 8;
      rejects[f] = weight != 64 || malformed[f] || !degree_ok[f];
      modes[f] = f % 3;
    end
    modes[0] = 0;
    modes[4] = 0;
    modes[5] = 2;
  end

  // evaluation side, with results closer together than the array gives them
  initial begin
    int f;
    int spacing;
    logic overlap;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checks++;
    if (buf_free !== 2'b11) begin
      errors++;
      $display("buf_free %b after reset", buf_free);
    end

    f = 0;
    overlap = 1'b0;
    while (f < FRAMES) begin
      if (!overlap) begin
        while (!buf_free[f % 2]) begin
          @(negedge clk);
        end
        repeat ($urandom_range(0, 5)) @(negedge clk);
        eval_start = 1'b1;
        eval_buf = 1'(f % 2);
        eval_malformed = malformed[f];
        @(negedge clk);
      end
      // the degree check follows start by a cycle and holds until the next start
      deg_ok = degree_ok[f];
      eval_start = 1'b0;
      eval_done = 1'b0;
      eval_malformed = 1'b0;
      spacing = f == 4 ? 33 : 2;
      for (int b = 0; b < BATCHES; b++) begin
        res_valid = 1'b1;
        res_batch = 10'(b);
        res_bits = vectors[f][b * HORNER_CELLS +: HORNER_CELLS];
        @(negedge clk);
        res_valid = 1'b0;
        res_batch = 10'($urandom);
        res_bits = HORNER_CELLS'($urandom);
        repeat (spacing - 1 + $urandom_range(0, 2)) @(negedge clk);
      end
      eval_done = 1'b1;
      done_cycle[f] = cycle;
      idle_at_done[f] = frames_done == f;

      // the next frame may start in the cycle of done
      overlap = f + 1 < FRAMES && buf_free[(f + 1) % 2] && $urandom_range(0, 1) == 1;
      if (overlap) begin
        eval_start = 1'b1;
        eval_buf = 1'((f + 1) % 2);
        eval_malformed = malformed[f + 1];
      end
      @(negedge clk);
      eval_done = 1'b0;
      f++;
    end
  end

  // sink: checks every beat and the stream rules
  initial begin
    int beat;
    int frame;
    logic previous_valid;
    logic previous_ready;
    logic [63:0] previous_data;
    logic previous_last;
    logic previous_reject;
    logic sent_due;
    int stall;

    beat = 0;
    frame = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    previous_reject = 1'b0;
    sent_due = 1'b0;
    stall = 0;
    @(posedge rst_n);
    while (frame < FRAMES) begin
      @(negedge clk);
      if (cycle > 400000) begin
        $fatal(1, "stream stopped at frame %0d beat %0d", frame, beat);
      end

      checks++;
      if (previous_valid && !previous_ready && (!err_tvalid || err_tdata !== previous_data
          || err_tlast !== previous_last || err_reject !== previous_reject)) begin
        errors++;
        $display("frame %0d beat %0d: output changed while stalled", frame, beat);
      end
      checks++;
      if (frame_sent !== sent_due) begin
        errors++;
        $display("frame %0d: frame_sent %b, expected %b", frame, frame_sent, sent_due);
      end
      if (sent_due && buf_free[(frame - 1) % 2] !== 1'b1) begin
        errors++;
        $display("frame %0d: buffer not free after its last beat", frame - 1);
      end
      sent_due = 1'b0;

      case (modes[frame])
        0: err_tready = 1'b1;
        1: err_tready = $urandom_range(0, 9) < 6;
        default: begin
          if (beat == 10 && stall == 0) begin
            stall = 3000;
          end
          if (stall > 1) begin
            stall--;
          end
          err_tready = stall <= 1 && $urandom_range(0, 1) == 1;
        end
      endcase

      if (err_tvalid && err_tready) begin
        checks++;
        if (err_tdata !== vectors[frame][64 * beat +: 64] || err_tlast !== (beat == BEATS - 1)
            || err_reject !== rejects[frame]) begin
          errors++;
          $display("frame %0d beat %0d: data %016h last %b reject %b, expected %016h %b %b", frame, beat,
                   err_tdata, err_tlast, err_reject, vectors[frame][64 * beat +: 64], beat == BEATS - 1,
                   rejects[frame]);
        end
        beat++;
        if (beat == BEATS) begin
          $display("frame %0d: last beat %0d cycles after eval done, reject %b", frame,
                   cycle - done_cycle[frame], err_reject);
          if (modes[frame] == 0 && idle_at_done[frame]) begin
            checks++;
            if (cycle - done_cycle[frame] != OUT_CYCLES) begin
              errors++;
              $display("frame %0d: expected %0d cycles", frame, OUT_CYCLES);
            end
          end
          beat = 0;
          frame++;
          frames_done++;
          sent_due = 1'b1;
          stall = 0;
        end
      end
      previous_valid = err_tvalid;
      previous_ready = err_tready;
      previous_data = err_tdata;
      previous_last = err_tlast;
      previous_reject = err_reject;
    end

    repeat (300) begin
      @(negedge clk);
      checks++;
      if (err_tvalid || (frame_sent !== sent_due)) begin
        errors++;
        $display("output after the last frame");
      end
      sent_due = 1'b0;
    end
    $display("out_stage_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "out_stage_tb failed");
    end
    $finish;
  end

endmodule
