module ctrl_tb;

  localparam int II = 400;
  localparam int SYN_CYCLES = 120;
  localparam int KEQ_CYCLES = 150;
  localparam int EVAL_CYCLES = 380;
  localparam int KEY_WORDS = 1776;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5 clk = ~clk;

  // streams
  logic [63:0] ct_tdata = '0;
  logic        ct_tvalid = 1'b0;
  logic        ct_tlast = 1'b0;
  logic        ct_tready;
  logic [63:0] key_tdata = '0;
  logic        key_tvalid = 1'b0;
  logic        key_tlast = 1'b0;
  logic        key_tready;
  logic        key_load_en = 1'b0;
  logic        bist_start = 1'b0;
  logic        err_tvalid = 1'b0;
  logic        err_tlast = 1'b0;
  logic        err_reject = 1'b0;
  logic [63:0] err_tdata = '0;
  logic        err_tready = 1'b1;

  // control and units
  logic        ct_beat;
  logic        ct_beat_last;
  logic        key_offer;
  logic        key_beat;
  logic        key_beat_last;
  logic        ct_half;
  logic        ct_malformed;
  logic        key_loaded;
  logic        key_error;
  logic        syn_start;
  logic        syn_half;
  logic        syn_done = 1'b0;
  logic        keq_done = 1'b0;
  logic        eval_buf;
  logic        eval_malformed;
  logic        eval_done = 1'b0;
  logic        bist_request;
  logic        bist_go;
  logic        bist_busy;
  logic        bist_finish;
  logic        bist_done;
  logic [6:0]  bist_fail;
  logic        ev_decap_done;
  logic        ev_reject;
  logic        ev_key_loaded;
  logic        ev_key_error;
  logic        ev_bist_done;
  logic        st_key_valid;
  logic        st_busy;
  logic        st_bist_running;

  logic        e_req = 1'b0;
  logic [8:0]  e_addr = '0;
  logic        e_gnt;
  logic        e_rvalid;
  logic        s_req = 1'b0;
  logic [8:0]  s_addr = '0;
  logic        s_gnt;
  logic        s_rvalid;
  logic        k_req = 1'b0;
  logic [8:0]  k_addr = '0;
  logic        k_gnt;
  logic        k_rvalid;
  logic [255:0] key_rdata;
  logic        key_we;
  logic [10:0] key_word;
  logic [63:0] key_wdata;

  logic        ct_rd_req = 1'b0;
  logic [3:0]  ct_rd_word = '0;
  logic        ct_rd_half = 1'b0;
  logic        ct_rd_gnt;
  logic        ct_rd_valid;
  logic [63:0] ct_rd_data;

  logic [3:0]        bank_men;
  logic [3:0]        bank_wen;
  logic [3:0]        bank_ren;
  logic [3:0][8:0]   bank_addr;
  logic [63:0]       bank_din;
  logic [3:0][63:0]  bank_dout_q;
  logic              ct_buf_men;
  logic              ct_buf_wen;
  logic              ct_buf_ren;
  logic [5:0]        ct_buf_addr;
  logic [63:0]       ct_buf_din;
  logic [63:0]       ct_buf_dout_q;
  logic [1:0][15:0]  err_dout_q;
  logic              bist_en;
  logic [6:0]        bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;

  dec_ctrl #(
    .II(II)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .ct_tvalid(ct_tvalid),
    .ct_tlast(ct_tlast),
    .ct_tready(ct_tready),
    .ct_beat(ct_beat),
    .ct_beat_last(ct_beat_last),
    .ct_half(ct_half),
    .ct_malformed(ct_malformed),
    .key_tvalid(key_tvalid),
    .key_tlast(key_tlast),
    .key_tready(key_tready),
    .key_offer(key_offer),
    .key_beat(key_beat),
    .key_beat_last(key_beat_last),
    .key_load_en(key_load_en),
    .key_loaded(key_loaded),
    .key_error(key_error),
    .err_tvalid(err_tvalid),
    .err_tready(err_tready),
    .err_tlast(err_tlast),
    .err_reject(err_reject),
    .syn_start(syn_start),
    .syn_half(syn_half),
    .syn_done(syn_done),
    .keq_done(keq_done),
    .eval_buf(eval_buf),
    .eval_malformed(eval_malformed),
    .eval_done(eval_done),
    .bist_start(bist_start),
    .bist_request(bist_request),
    .bist_go(bist_go),
    .bist_busy(bist_busy),
    .bist_finish(bist_finish),
    .ev_decap_done(ev_decap_done),
    .ev_reject(ev_reject),
    .ev_key_loaded(ev_key_loaded),
    .ev_key_error(ev_key_error),
    .ev_bist_done(ev_bist_done),
    .st_key_valid(st_key_valid),
    .st_busy(st_busy),
    .st_bist_running(st_bist_running)
  );

  ct_in u_ct_in (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .ct_tdata(ct_tdata),
    .ct_tvalid(ct_tvalid),
    .ct_tlast(ct_tlast),
    .ct_tready(ct_tready),
    .half(ct_half),
    .beat(ct_beat),
    .beat_last(ct_beat_last),
    .malformed(ct_malformed),
    .rd_req(ct_rd_req),
    .rd_word(ct_rd_word),
    .rd_half(ct_rd_half),
    .rd_gnt(ct_rd_gnt),
    .rd_valid(ct_rd_valid),
    .rd_data(ct_rd_data),
    .buf_men(ct_buf_men),
    .buf_wen(ct_buf_wen),
    .buf_ren(ct_buf_ren),
    .buf_addr(ct_buf_addr),
    .buf_din(ct_buf_din),
    .buf_dout_q(ct_buf_dout_q)
  );

  key_loader u_key_loader (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .key_tdata(key_tdata),
    .key_tvalid(key_tvalid),
    .key_tlast(key_tlast),
    .key_tready(key_tready),
    .offer(key_offer),
    .beat(key_beat),
    .beat_last(key_beat_last),
    .we(key_we),
    .word(key_word),
    .wdata(key_wdata),
    .loaded(key_loaded),
    .error(key_error)
  );

  bank_arb u_bank_arb (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .e_req(e_req),
    .e_addr(e_addr),
    .e_gnt(e_gnt),
    .e_rvalid(e_rvalid),
    .s_req(s_req),
    .s_addr(s_addr),
    .s_gnt(s_gnt),
    .s_rvalid(s_rvalid),
    .k_req(k_req),
    .k_addr(k_addr),
    .k_gnt(k_gnt),
    .k_rvalid(k_rvalid),
    .rdata(key_rdata),
    .we(key_we),
    .word(key_word),
    .wdata(key_wdata),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_din(bank_din),
    .bank_dout_q(bank_dout_q)
  );

  sram_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .request(bist_request),
    .start(bist_go),
    .busy(bist_busy),
    .finish(bist_finish),
    .done(bist_done),
    .fail(bist_fail),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .key_dout_q(bank_dout_q),
    .ct_dout_q(ct_buf_dout_q),
    .err_dout_q(err_dout_q)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ram_key_bank u_bank (
      .clk(clk),
      .test_en(1'b0),
      .men(bank_men[b]),
      .wen(bank_wen[b]),
      .ren(bank_ren[b]),
      .addr(bank_addr[b]),
      .din(bank_din),
      .bm('1),
      .dout_q(bank_dout_q[b]),
      .bist_en(bist_en),
      .bist_men(bist_men[b]),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din),
      .bist_bm('1)
    );
  end

  ram_ct_buf u_ct_buf (
    .clk(clk),
    .test_en(1'b0),
    .men(ct_buf_men),
    .wen(ct_buf_wen),
    .ren(ct_buf_ren),
    .addr(ct_buf_addr),
    .din(ct_buf_din),
    .bm('1),
    .dout_q(ct_buf_dout_q),
    .bist_en(bist_en),
    .bist_men(bist_men[4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  for (genvar b = 0; b < 2; b++) begin : g_err
    ram_err_buf u_err (
      .clk(clk),
      .test_en(1'b0),
      .men(1'b0),
      .wen(1'b0),
      .ren(1'b0),
      .addr('0),
      .din('0),
      .bm('0),
      .dout_q(err_dout_q[b]),
      .bist_en(bist_en),
      .bist_men(bist_men[5 + b]),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr[7:0]),
      .bist_din(bist_din[15:0]),
      .bist_bm('1)
    );
  end

  // ------------------------------------------------------------------
  // bookkeeping

  int unsigned cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [63:0] key_value(int unsigned seed, int unsigned w);
    return {seed[15:0], w[15:0], ~w[15:0], seed[15:0] ^ w[15:0]};
  endfunction

  function automatic logic [63:0] ct_value(int unsigned frame, int unsigned beat);
    return {frame[31:0], 16'hc0de, beat[15:0]};
  endfunction

  int unsigned key_seed = 0;
  logic        stall_mode = 1'b0;

  int unsigned frame_beats [int unsigned];
  int unsigned frame_tlast [int unsigned];
  int unsigned frame_sent [int unsigned];
  int unsigned next_frame = 0;
  int unsigned driving_frame = 0;
  int unsigned tlast_frame [$];
  int unsigned syn_frame [$];
  int unsigned keq_frame [$];
  int unsigned eval_frame [$];
  int unsigned ready_frame [$];
  int unsigned latency = 0;
  int unsigned last_tlast_cycle = 0;
  logic        any_tlast = 1'b0;
  int unsigned decoded = 0;
  logic        expect_buf = 1'b0;
  int unsigned first_key_beat = 0;
  int unsigned key_tlast_cycle = 0;
  int unsigned bist_go_cycle = 0;
  int unsigned bist_finish_cycle = 0;
  int unsigned bist_runs = 0;

  // ciphertext handshake monitor
  logic ct_open = 1'b0;
  always @(posedge clk) begin
    if (rst_n && ct_tvalid && ct_tready) begin
      if (!ct_open) begin
        if (any_tlast && cycle - last_tlast_cycle < II) begin
          $error("first beat %0d cycles after the previous TLAST", cycle - last_tlast_cycle);
          errors++;
        end
        if (!st_key_valid) begin
          $error("first beat taken without a valid key");
          errors++;
        end
      end
      ct_open <= !ct_tlast;
      if (ct_tlast) begin
        last_tlast_cycle <= cycle;
        any_tlast <= 1'b1;
        frame_tlast[driving_frame] = cycle;
        tlast_frame.push_back(driving_frame);
      end
    end
  end

  // key handshake and BIST monitor
  logic key_open = 1'b0;
  always @(posedge clk) begin
    if (rst_n && key_tvalid && key_tready) begin
      if (!key_open) begin
        first_key_beat <= cycle;
      end
      key_open <= !key_tlast;
      if (key_tlast) begin
        key_tlast_cycle <= cycle;
      end
    end
    if (rst_n && key_tready && (ct_open || st_busy)) begin
      $error("key_tready with a ciphertext frame in flight");
      errors++;
    end
    if (rst_n && (key_tready || ct_tready) && (bist_busy || bist_go)) begin
      $error("stream ready during BIST");
      errors++;
    end
    if (rst_n && bist_go) begin
      bist_go_cycle <= cycle;
      if (key_open || ct_open || st_busy) begin
        $error("BIST started with a frame open or in flight");
        errors++;
      end
    end
    if (rst_n && bist_finish) begin
      bist_finish_cycle <= cycle;
      bist_runs++;
    end
  end

  // functional macro enables stay low for a cycle on each side of every A_BIST_EN change
  logic prev_bist_en = 1'b0;
  logic prev_func_men = 1'b0;
  logic func_men;
  assign func_men = g_bank[0].u_bank.u_macro.A_MEN | g_bank[1].u_bank.u_macro.A_MEN | g_bank[2].u_bank.u_macro.A_MEN
                  | g_bank[3].u_bank.u_macro.A_MEN | u_ct_buf.u_macro.A_MEN;
  always @(negedge clk) begin
    if (g_bank[0].u_bank.u_macro.A_BIST_EN != prev_bist_en && (func_men || prev_func_men)) begin
      $error("functional A_MEN high next to an A_BIST_EN change");
      errors++;
    end
    if (g_bank[0].u_bank.u_macro.A_BIST_EN && func_men) begin
      $error("functional A_MEN high in BIST mode");
      errors++;
    end
    prev_bist_en = g_bank[0].u_bank.u_macro.A_BIST_EN;
    prev_func_men = func_men;
  end

  // fixed read priority: evaluation, syndrome, key equation
  always @(posedge clk) begin
    if (rst_n && !key_we) begin
      if (e_req && !e_gnt || s_req && !s_gnt && !e_req || k_req && !k_gnt && !e_req && !s_req) begin
        $error("request not granted with higher clients idle");
        errors++;
      end
      if (e_req && (s_gnt || k_gnt) || s_req && k_gnt) begin
        $error("grant against the priority order");
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------
  // unit models with fixed durations

  int unsigned syn_count = 0;
  int unsigned keq_count = 0;
  int unsigned eval_count = 0;

  always @(posedge clk) begin
    syn_done <= 1'b0;
    keq_done <= 1'b0;
    eval_done <= 1'b0;
    if (syn_start) begin
      syn_count <= SYN_CYCLES;
    end else if (syn_count != 0) begin
      syn_count <= syn_count - 1;
      if (syn_count == 1) begin
        syn_done <= 1'b1;
      end
    end
    if (syn_done) begin
      keq_count <= KEQ_CYCLES;
    end else if (keq_count != 0) begin
      keq_count <= keq_count - 1;
      if (keq_count == 1) begin
        keq_done <= 1'b1;
      end
    end
    if (keq_done) begin
      eval_count <= EVAL_CYCLES;
    end else if (eval_count != 0) begin
      eval_count <= eval_count - 1;
      if (eval_count == 1) begin
        eval_done <= 1'b1;
      end
    end
  end

  // syndrome model: read the twelve words of its half and compare
  task automatic syn_read(input logic half, input int unsigned frame);
    logic [63:0] expect_word;
    for (int w = 0; w < 12; w++) begin
      @(negedge clk);
      ct_rd_req = 1'b1;
      ct_rd_word = 4'(w);
      ct_rd_half = half;
      while (!ct_rd_gnt) @(negedge clk);
      @(negedge clk);
      ct_rd_req = 1'b0;
      @(negedge clk);
      @(negedge clk);
      if (!ct_rd_valid) begin
        $error("ciphertext read not valid three cycles after the grant");
        errors++;
      end
      expect_word = w < frame_beats[frame] ? ct_value(frame, w) : 64'd0;
      if (ct_rd_data !== expect_word) begin
        $error("frame %0d word %0d read %h expected %h", frame, w, ct_rd_data, expect_word);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (syn_start) begin
      automatic int unsigned frame = tlast_frame.pop_front();
      automatic logic half = syn_half;
      syn_frame.push_back(frame);
      fork
        syn_read(half, frame);
      join_none
    end
    if (syn_done) begin
      keq_frame.push_back(syn_frame.pop_front());
    end
    if (keq_done) begin
      automatic int unsigned frame = keq_frame.pop_front();
      automatic logic malformed = frame_beats[frame] != 12;
      eval_frame.push_back(frame);
      if (eval_buf !== expect_buf) begin
        $error("frame %0d error buffer %0d expected %0d", frame, eval_buf, expect_buf);
        errors++;
      end
      expect_buf <= ~expect_buf;
      if (eval_malformed !== malformed) begin
        $error("frame %0d malformed flag %0d expected %0d", frame, eval_malformed, malformed);
        errors++;
      end
      // the buffer this frame fills must have been sent two frames ago
      if (frame >= 2 && !frame_sent.exists(frame - 2) && frame_beats.exists(frame - 2)) begin
        $error("frame %0d fills an error buffer before frame %0d was sent", frame, frame - 2);
        errors++;
      end
    end
    if (eval_done) begin
      ready_frame.push_back(eval_frame.pop_front());
    end
  end

  // evaluation client: keeps the key banks busy and checks what it reads
  logic [8:0] e_expect [$];
  always @(negedge clk) begin
    if (eval_count != 0 && !e_req && eval_count % 3 == 0) begin
      e_req = 1'b1;
      e_addr = 9'($urandom_range(0, 443));
    end else if (e_req && e_gnt) begin
      e_req = 1'b0;
    end
  end
  always @(posedge clk) begin
    if (e_req && e_gnt) begin
      e_expect.push_back(e_addr);
    end
    if (e_rvalid) begin
      automatic logic [8:0] a = e_expect.pop_front();
      for (int b = 0; b < 4; b++) begin
        if (key_rdata[64 * b +: 64] !== key_value(key_seed, 4 * a + b)) begin
          $error("evaluation read of address %0d bank %0d wrong", a, b);
          errors++;
        end
      end
    end
  end

  // syndrome client, lower priority, same check
  logic [8:0] s_expect [$];
  always @(negedge clk) begin
    if (syn_count != 0 && !s_req && syn_count % 2 == 0) begin
      s_req = 1'b1;
      s_addr = 9'($urandom_range(0, 443));
    end else if (s_req && s_gnt) begin
      s_req = 1'b0;
    end
  end
  always @(posedge clk) begin
    if (s_req && s_gnt) begin
      s_expect.push_back(s_addr);
    end
    if (s_rvalid) begin
      automatic logic [8:0] a = s_expect.pop_front();
      for (int b = 0; b < 4; b++) begin
        if (key_rdata[64 * b +: 64] !== key_value(key_seed, 4 * a + b)) begin
          $error("syndrome read of address %0d bank %0d wrong", a, b);
          errors++;
        end
      end
    end
  end

  // output model: 55 beats per frame, frames sent in order
  int unsigned out_beat = 0;
  int unsigned out_frame = 0;
  always @(posedge clk) begin
    if (!err_tvalid && ready_frame.size() != 0) begin
      out_frame <= ready_frame.pop_front();
      err_tvalid <= 1'b1;
      out_beat <= 0;
      err_tlast <= 1'b0;
    end else if (err_tvalid && err_tready) begin
      if (err_tlast) begin
        err_tvalid <= 1'b0;
        err_tlast <= 1'b0;
        frame_sent[out_frame] = cycle;
        if (!stall_mode) begin
          if (latency != 0 && cycle - frame_tlast[out_frame] != latency) begin
            $error("frame %0d latency %0d, earlier frames %0d", out_frame, cycle - frame_tlast[out_frame], latency);
            errors++;
          end
          latency <= cycle - frame_tlast[out_frame];
        end
        decoded++;
      end else begin
        out_beat <= out_beat + 1;
        err_tlast <= out_beat == 53;
      end
    end
  end
  assign err_reject = out_frame[0];

  always @(negedge clk) begin
    if (stall_mode) begin
      err_tready = $urandom_range(0, 99) < 2;
    end else begin
      err_tready = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // stream drivers, all at the falling edge

  task automatic send_ct(input int unsigned beats, input int unsigned pause_at = 0, input int unsigned pause = 0);
    automatic int unsigned frame = next_frame;
    next_frame++;
    frame_beats[frame] = beats;
    driving_frame = frame;
    for (int unsigned b = 0; b < beats; b++) begin
      if (pause != 0 && b == pause_at) begin
        ct_tvalid = 1'b0;
        repeat (pause) @(negedge clk);
      end
      ct_tdata = ct_value(frame, b);
      ct_tvalid = 1'b1;
      ct_tlast = b == beats - 1;
      while (!ct_tready) @(negedge clk);
      @(negedge clk);
    end
    ct_tvalid = 1'b0;
    ct_tlast = 1'b0;
  endtask

  task automatic send_key(input int unsigned words, input int unsigned seed, input int unsigned pause_at = 0,
                          input int unsigned pause = 0);
    for (int unsigned w = 0; w < words; w++) begin
      if (pause != 0 && w == pause_at) begin
        key_tvalid = 1'b0;
        repeat (pause) @(negedge clk);
      end
      key_tdata = key_value(seed, w);
      key_tvalid = 1'b1;
      key_tlast = w == words - 1;
      while (!key_tready) @(negedge clk);
      @(negedge clk);
    end
    key_tvalid = 1'b0;
    key_tlast = 1'b0;
    if (words == KEY_WORDS) begin
      key_seed = seed;
    end
  endtask

  task automatic wait_idle();
    while (st_busy || ct_open || ready_frame.size() != 0 || err_tvalid) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // key read back through the lowest-priority client
  task automatic read_key_back();
    for (int a = 0; a < 444; a++) begin
      k_req = 1'b1;
      k_addr = 9'(a);
      while (!k_gnt) @(negedge clk);
      @(negedge clk);
      k_req = 1'b0;
      @(negedge clk);
      @(negedge clk);
      check(k_rvalid, "key read not valid three cycles after the grant");
      for (int b = 0; b < 4; b++) begin
        check(key_rdata[64 * b +: 64] === key_value(key_seed, 4 * a + b), "key read back wrong");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // scenarios

  int unsigned mark;
  int unsigned count_before;

  initial begin
    // Reset falls after time zero instead of starting low, because in simulation an asynchronous reset
    // acts only on its edge, and the BIST registers behind the closed clock gate would keep their start values.
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check(!ct_tready && !key_tready && !st_key_valid, "ready or key valid out of reset");

    // key load disabled: key_tready stays low
    key_tvalid = 1'b1;
    repeat (50) @(negedge clk);
    check(!key_tready, "key_tready with loading disabled");
    key_tvalid = 1'b0;

    // first key
    key_load_en = 1'b1;
    send_key(KEY_WORDS, 1);
    repeat (4) @(negedge clk);
    check(st_key_valid, "key not valid after a full frame");
    read_key_back();

    // back-to-back frames at the admission spacing
    for (int f = 0; f < 4; f++) begin
      send_ct(12);
    end
    wait_idle();
    check(decoded == 4, "four frames not decoded");
    $display("latency %0d cycles", latency);

    // malformed frames decode at the same latency
    send_ct(1);
    send_ct(11);
    send_ct(13);
    send_ct(16);
    send_ct(12, 4, 37);
    wait_idle();
    check(decoded == 9, "malformed frames not decoded");

    // key frame while a ciphertext frame is only partly received
    fork
      send_ct(12, 5, 300);
      begin
        repeat (100) @(negedge clk);
        send_key(KEY_WORDS, 2);
      end
    join
    check(first_key_beat > frame_sent[next_frame - 1], "key loading started before the open frame was sent");
    repeat (4) @(negedge clk);
    check(st_key_valid, "key 2 not valid");
    read_key_back();
    send_ct(12);
    wait_idle();

    // short and long key frames leave the key invalid and admission closed
    count_before = decoded;
    send_key(KEY_WORDS - 1, 3);
    repeat (4) @(negedge clk);
    check(!st_key_valid, "key valid after a short frame");
    fork
      send_ct(12);
      begin
        repeat (600) @(negedge clk);
        check(decoded == count_before && !ct_open, "ciphertext taken with an invalid key");
        send_key(KEY_WORDS + 1, 4);
        repeat (4) @(negedge clk);
        check(!st_key_valid, "key valid after a long frame");
        repeat (600) @(negedge clk);
        check(!ct_open, "ciphertext taken with an invalid key");
        send_key(KEY_WORDS, 5);
      end
    join
    wait_idle();
    check(decoded == count_before + 1, "frame after key reload not decoded");

    // BIST requested during traffic waits for the frames in flight
    fork
      for (int f = 0; f < 3; f++) begin
        send_ct(12);
      end
      begin
        repeat (300) @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        check(!bist_done, "bist_done not cleared by the request");
      end
    join_any
    while (!bist_done) @(negedge clk);
    bist_start = 1'b0;
    check(bist_fail == '0, "BIST failed on good macros");
    check(!st_key_valid, "key valid after BIST");
    check(ct_tvalid, "ciphertext frame not held off by BIST");
    key_seed = 0;
    send_key(KEY_WORDS, 6);
    wait fork;
    wait_idle();
    read_key_back();

    // key frame and BIST both pending: BIST first
    fork
      send_ct(12, 6, 200);
      begin
        repeat (50) @(negedge clk);
        key_tdata = key_value(7, 0);
        key_tvalid = 1'b1;
        repeat (20) @(negedge clk);
        bist_start = 1'b1;
        repeat (3) @(negedge clk);
        bist_start = 1'b0;
        send_key(KEY_WORDS, 7);
      end
    join
    check(bist_finish_cycle < first_key_beat, "key frame started before the pending BIST");
    check(bist_go_cycle > frame_sent[next_frame - 1], "BIST started before the frame in flight was sent");
    repeat (4) @(negedge clk);
    check(st_key_valid, "key 7 not valid");

    // BIST request during a started key frame waits for its end
    fork
      send_key(KEY_WORDS, 8, 500, 400);
      begin
        repeat (700) @(negedge clk);
        bist_start = 1'b1;
        repeat (3) @(negedge clk);
        bist_start = 1'b0;
      end
    join
    mark = bist_runs;
    while (bist_runs == mark) @(negedge clk);
    check(bist_go_cycle > key_tlast_cycle, "BIST started inside a key frame");
    check(!st_key_valid, "key valid after BIST");
    key_seed = 0;
    send_key(KEY_WORDS, 9);
    send_ct(12);
    wait_idle();

    // loading disabled in the middle of a key frame: the frame stalls and BIST still waits for it
    fork
      send_key(KEY_WORDS, 10);
      begin
        repeat (300) @(negedge clk);
        key_load_en = 1'b0;
        repeat (5) @(negedge clk);
        check(!key_tready, "key_tready with loading disabled in a frame");
        bist_start = 1'b1;
        repeat (400) @(negedge clk);
        check(!bist_busy && !bist_done, "BIST started inside a stalled key frame");
        bist_start = 1'b0;
        key_load_en = 1'b1;
      end
    join
    mark = bist_runs;
    while (bist_runs == mark) @(negedge clk);
    check(bist_go_cycle > key_tlast_cycle, "BIST started inside a key frame");
    key_seed = 0;
    send_key(KEY_WORDS, 11);
    send_ct(12);
    wait_idle();

    // a stalled sink holds admission through the error buffers
    stall_mode = 1'b1;
    for (int f = 0; f < 5; f++) begin
      send_ct(12);
    end
    wait_idle();
    stall_mode = 1'b0;
    send_ct(12);
    wait_idle();

    // core reset in the middle of a ciphertext frame, with a key frame and a BIST waiting
    fork
      begin
        fork
          send_ct(12, 6, 100000);
        join_none
        repeat (40) @(negedge clk);
        key_tdata = key_value(12, 0);
        key_tvalid = 1'b1;
        bist_start = 1'b1;
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
        disable fork;
      end
    join
    ct_tvalid = 1'b0;
    ct_tlast = 1'b0;
    key_tvalid = 1'b0;
    bist_start = 1'b0;
    frame_beats.delete(next_frame - 1);
    ct_open = 1'b0;
    any_tlast = 1'b0;
    key_open = 1'b0;
    expect_buf = 1'b0;
    repeat (8) @(negedge clk);
    check(!ct_tready && !key_tready && !st_key_valid && !st_busy && !st_bist_running && !bist_busy, "state left by the core reset");
    rst_n = 1'b1;
    repeat (200) @(negedge clk);
    check(!ct_tready && !key_tready && !st_key_valid && !bist_busy && !bist_done, "state after the core reset");
    key_seed = 0;
    send_key(KEY_WORDS, 13);
    repeat (4) @(negedge clk);
    check(st_key_valid, "key 13 not valid");
    send_ct(12);
    send_ct(12);
    wait_idle();

    $display("decoded %0d frames, %0d BIST runs, latency %0d", decoded, bist_runs, latency);
    if (errors != 0) begin
      $fatal(1, "ctrl_tb FAILED with %0d errors", errors);
    end
    $display("ctrl_tb PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ctrl_tb timed out");
  end

endmodule
