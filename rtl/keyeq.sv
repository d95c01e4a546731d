module keyeq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  input  logic [767:0] power_sums,
  output logic         key_req,
  output logic [8:0]   key_addr,
  input  logic         key_gnt,
  input  logic         key_rvalid,
  input  logic [255:0] key_rdata,
  output logic         done,
  output logic [791:0] sigma
);

  // every pass moves the 33 two-coefficient beats of each register once around
  // its ring: 31 slots plus two pipeline stages.  Beat b is at the head in
  // cycle b of a pass and is written back to slot 30 at the end of cycle b+2.
  localparam int SLOTS = 31;
  localparam int LAST_BEAT = 32;
  localparam int PRE_BEAT = 22;

  // pass numbers
  localparam int PRE = 0;
  localparam int LOAD = 1;
  localparam int CONV_FIRST = 2;
  localparam int CONV_LAST = 17;
  localparam int INV_FIRST = 18;
  localparam int INV_LAST = 144;
  localparam int SCALE = 145;
  localparam int ROOT_FIRST = 146;
  localparam int ROOT_LAST = 161;
  localparam int LOC_FIRST = 162;
  localparam int LOC_LAST = 225;
  localparam int FINISH = 226;

  localparam logic [8:0] G_ADDR = 9'd439;
  localparam logic [8:0] SQRT_X_ADDR = 9'd443;

  // sequencer
  logic       busy;
  logic [7:0] pass;
  logic [5:0] beat;
  logic       busy_next;
  logic [7:0] pass_next;
  logic [7:0] pass_before;
  logic [5:0] beat_next;

  always_comb begin
    busy_next = busy;
    pass_next = pass;
    beat_next = beat;
    if (start) begin
      busy_next = 1'b1;
      pass_next = 8'(PRE);
      beat_next = 6'(PRE_BEAT);
    end else if (busy) begin
      if (pass == 8'(FINISH)) begin
        busy_next = 1'b0;
      end else if (beat == 6'(LAST_BEAT)) begin
        beat_next = '0;
        pass_next = pass + 8'd1;
      end else begin
        beat_next = beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= 8'(PRE);
      beat <= '0;
      done <= 1'b0;
    end else begin
      busy <= busy_next;
      pass <= pass_next;
      beat <= beat_next;
      done <= busy & ~start & pass == 8'(LOC_LAST) & beat == 6'(LAST_BEAT);
    end
  end

  // pass kinds of the next cycle
  logic n_load;
  logic n_conv;
  logic n_conv_last;
  logic n_inv;
  logic n_inv_last;
  logic n_scale;
  logic n_root;
  logic n_root_last;
  logic n_loc;
  logic n_loc_last;
  logic n_div;
  logic n_run;
  logic p_conv;
  logic p_div;
  logic p_root;

  assign pass_before = pass_next - 8'd1;
  assign n_load = busy_next & pass_next == 8'(LOAD);
  assign n_conv = busy_next & pass_next >= 8'(CONV_FIRST) & pass_next <= 8'(CONV_LAST);
  assign n_conv_last = busy_next & pass_next == 8'(CONV_LAST);
  assign n_inv = busy_next & pass_next >= 8'(INV_FIRST) & pass_next <= 8'(INV_LAST);
  assign n_inv_last = busy_next & pass_next == 8'(INV_LAST);
  assign n_scale = busy_next & pass_next == 8'(SCALE);
  assign n_root = busy_next & pass_next >= 8'(ROOT_FIRST) & pass_next <= 8'(ROOT_LAST);
  assign n_root_last = busy_next & pass_next == 8'(ROOT_LAST);
  assign n_loc = busy_next & pass_next >= 8'(LOC_FIRST) & pass_next <= 8'(LOC_LAST);
  assign n_loc_last = busy_next & pass_next == 8'(LOC_LAST);
  assign n_div = n_inv | n_loc;
  assign n_run = busy_next & pass_next >= 8'(LOAD) & pass_next <= 8'(LOC_LAST);

  // the G write-back trails the head by two beats, so beat 0 of a pass still
  // writes the previous pass's last real beat
  assign p_conv = busy_next & pass_before >= 8'(CONV_FIRST) & pass_before <= 8'(CONV_LAST);
  assign p_div = busy_next & ((pass_before >= 8'(INV_FIRST) & pass_before < 8'(INV_LAST))
                 | (pass_before >= 8'(LOC_FIRST) & pass_before <= 8'(LOC_LAST)));
  assign p_root = busy_next & pass_before >= 8'(ROOT_FIRST) & pass_before <= 8'(ROOT_LAST);

  // Datapath controls, one registered copy per lane or per 12-bit group. A 2:1 select or an
  // enable takes both polarities of its control, so those get one copy per six bits.
  logic        ring_enable;
  logic        g_enable;
  logic        r_enable;
  logic        coef_enable;
  logic        control_enable;
  logic [3:0]  token_enable;
  logic        control_clk;
  logic [3:0]  token_clk;
  logic [1:0]  sel_a_div;
  logic [1:0]  sel_a_conv;
  logic [1:0]  sel_a_root;
  logic [1:0]  sel_b_conv;
  logic [1:0]  sel_b_head;
  logic [1:0]  sel_c_alt;
  logic [1:0]  sel_c_head;
  logic [1:0]  sel_wide;
  logic [1:0]  sel_extra;
  logic [1:0]  sel_f_load;
  logic [1:0]  sel_f_square;
  logic [1:0]  sel_f_pass;
  logic [1:0]  sel_v_sums;
  logic [1:0]  sel_v_four;
  logic [1:0]  sel_v_shift;
  logic [1:0]  sel_v_square;
  logic [1:0]  sel_v_load;
  logic [1:0]  sel_v_pass;
  logic [1:0]  sel_r_sum;
  logic [1:0]  sel_r_pass;
  logic        sel_r_one;
  logic [1:0]  sel_g_div;
  logic [1:0]  sel_g_root;
  logic [1:0]  sel_g_conv;
  logic [3:0]  tap_clear;
  logic [31:0] load_coef;
  logic [1:0]  load_swap;
  logic [3:0]  load_extra;
  // each group of eight tokens has a clock of its own, so the vectors have several drivers
  /* verilator lint_off MULTIDRIVEN */
  logic [32:0] token_low;
  logic [32:0] token_high;
  /* verilator lint_on MULTIDRIVEN */
  logic        g_keep;
  logic        g_keep_before;

  assign g_keep = beat_next != 6'd0 & beat_next != 6'd1;
  assign g_keep_before = beat_next == 6'd0;

  // clock enables, one cycle ahead. R holds its 1 through the conversion and G its zeros through
  // the scaling pass, and neither is read there, so each stops for those passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable <= 1'b0;
      g_enable <= 1'b0;
      r_enable <= 1'b0;
      coef_enable <= 1'b0;
    end else begin
      ring_enable <= n_run;
      g_enable <= n_run & ~n_scale;
      r_enable <= n_run & ~n_conv;
      coef_enable <= n_run & beat_next == 6'(LAST_BEAT);
    end
  end

  // The controls change only around a pass boundary, and a token only as the beat passes through
  // its group of eight. Both enables are set by reset, so that the first clock after it clears
  // what the reset left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      token_enable <= '1;
    end else begin
      control_enable <= busy_next & (beat_next == 6'(LAST_BEAT - 1) | beat_next == 6'(LAST_BEAT)
                                     | beat_next <= 6'd1);
      token_enable[0] <= busy_next & (beat_next <= 6'd7 | beat_next == 6'(LAST_BEAT));
      token_enable[1] <= busy_next & beat_next >= 6'd7 & beat_next <= 6'd15;
      token_enable[2] <= busy_next & beat_next >= 6'd15 & beat_next <= 6'd23;
      token_enable[3] <= busy_next & beat_next >= 6'd23;
    end
  end

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_control_gate (
    .clk(clk),
    .enable(control_enable | !rst_n),
    .test_en(test_en),
    .gclk(control_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_token_gate
    clk_gate u_gate (
      .clk(clk),
      .enable(token_enable[k] | !rst_n),
      .test_en(test_en),
      .gclk(token_clk[k])
    );
  end

  always_ff @(posedge control_clk) begin
    sel_a_div <= {2{n_div}};
    sel_a_conv <= {2{n_conv}};
    sel_a_root <= {2{n_root}};
    sel_b_conv <= {2{n_conv}};
    sel_b_head <= {2{~n_conv}};
    sel_c_alt <= {2{n_conv | n_root}};
    sel_c_head <= {2{~(n_conv | n_root)}};
    sel_wide <= {2{n_conv | n_root}};
    sel_extra <= {2{n_root & beat_next == 6'(LAST_BEAT)}};
    sel_f_load <= {2{n_load | n_inv_last}};
    sel_f_square <= {2{n_loc_last}};
    sel_f_pass <= {2{n_run & ~n_load & ~n_inv_last & ~n_loc_last}};
    sel_v_sums <= {2{n_load}};
    sel_v_four <= {2{n_conv & ~n_conv_last}};
    sel_v_shift <= {2{n_div & ~n_loc_last}};
    sel_v_square <= {2{n_loc_last}};
    sel_v_load <= {2{n_scale}};
    sel_v_pass <= {2{n_root & ~n_root_last}};
    sel_r_sum <= {2{n_div | n_scale}};
    sel_r_pass <= {2{n_conv | (n_root & ~n_root_last)}};
    sel_r_one <= (n_load | n_root_last) & beat_next == 6'd0;
    sel_g_div <= {2{(g_keep & n_div & ~n_inv_last) | (g_keep_before & p_div)}};
    sel_g_root <= {2{(g_keep & n_root) | (g_keep_before & p_root)}};
    sel_g_conv <= {2{(g_keep & n_conv) | (g_keep_before & p_conv)}};
    tap_clear <= {4{beat_next == 6'(LAST_BEAT)}};
    load_coef <= {32{beat_next == 6'(LAST_BEAT)}};
    load_swap <= {2{beat_next == 6'(LAST_BEAT)}};
    load_extra <= {4{beat_next == 6'(LAST_BEAT)}};
  end

  // start sets the token of the first beat, which no registered enable can foresee
  always_ff @(posedge clk) begin
    token_low[PRE_BEAT] <= busy_next & beat_next == 6'(PRE_BEAT);
    token_high[PRE_BEAT] <= busy_next & beat_next == 6'(PRE_BEAT);
  end

  for (genvar b = 0; b <= LAST_BEAT; b++) begin : g_token
    localparam int GROUP = b < 24 ? b / 8 : 3;

    if (b != PRE_BEAT) begin : g_gated
      always_ff @(posedge token_clk[GROUP]) begin
        token_low[b] <= busy_next & beat_next == 6'(b);
        token_high[b] <= busy_next & beat_next == 6'(b);
      end
    end
  end

  // key bank reads: four chunks per load, issued 11 and 3 beats before the
  // pass that loads and at beats 5 and 13 of it
  logic       issue;
  logic [8:0] issue_addr;
  logic       issue_early;
  logic       issue_late;
  logic       issue_root;
  logic [1:0] chunk_index;
  logic       first_use;

  assign issue_early = (beat_next == 6'd22 | beat_next == 6'd30)
                     & (pass_next == 8'(PRE) | pass_next == 8'(INV_LAST - 1) | pass_next == 8'(INV_LAST));
  assign issue_late = (beat_next == 6'd5 | beat_next == 6'd13)
                    & (pass_next == 8'(LOAD) | pass_next == 8'(INV_LAST) | pass_next == 8'(SCALE));
  assign issue_root = (pass_next == 8'(INV_LAST) & beat_next >= 6'd22) | pass_next == 8'(SCALE);
  assign chunk_index = {issue_late, beat_next == 6'd30 | beat_next == 6'd13};
  assign issue_addr = (issue_root ? SQRT_X_ADDR : G_ADDR) - 9'(chunk_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= busy_next & (issue_early | issue_late);
    end
  end

  logic [8:0] issue_addr_q;

  always_ff @(posedge clk) begin
    issue_addr_q <= issue_addr;
  end

  assign first_use = (pass == 8'(LOAD) | pass == 8'(INV_LAST) | pass == 8'(SCALE))
                   & (beat == 6'd0 | beat == 6'd8 | beat == 6'd16 | beat == 6'd24);

  logic [11:0] load_low;
  logic [11:0] load_high;

  keyeq_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .start(start),
    .issue(issue),
    .issue_addr(issue_addr_q),
    .first_use(first_use),
    .key_req(key_req),
    .key_addr(key_addr),
    .key_gnt(key_gnt),
    .key_rvalid(key_rvalid),
    .key_rdata(key_rdata),
    .token_low(token_low),
    .token_high(token_high),
    .data_low(load_low),
    .data_high(load_high)
  );

  // rings and lane pipeline
  logic        ring_clk;
  logic        g_clk;
  logic        r_clk;
  logic        coef_clk;
  logic [23:0] f_ring [SLOTS];
  logic [23:0] g_ring [SLOTS];
  logic [23:0] v_ring [SLOTS];
  logic [23:0] r_ring [SLOTS];
  logic [23:0] f_stage1;
  logic [23:0] f_stage2;
  logic [23:0] v_stage1;
  logic [23:0] v_stage2;
  logic [23:0] r_stage1;
  logic [23:0] r_stage2;
  logic [23:0] g_sum;
  logic [11:0] g_sum_low_delayed;
  logic [11:0] g_sum_high_delayed;
  logic [23:0] v_prev;
  logic [23:0] v_prev2;
  logic [11:0] f_prev_high;
  logic [11:0] coef_a [2][2];
  logic [11:0] coef_b [2][2];
  logic [11:0] coef_c [2][2];
  logic [11:0] coef_d [2][2];
  logic [7:0]  swap;
  logic [23:0] extra;

  clk_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable | !rst_n),
    .test_en(test_en),
    .gclk(ring_clk)
  );

  clk_gate u_g_gate (
    .clk(clk),
    .enable(g_enable | !rst_n),
    .test_en(test_en),
    .gclk(g_clk)
  );

  clk_gate u_r_gate (
    .clk(clk),
    .enable(r_enable | !rst_n),
    .test_en(test_en),
    .gclk(r_clk)
  );

  clk_gate u_coef_gate (
    .clk(clk),
    .enable(coef_enable | !rst_n),
    .test_en(test_en),
    .gclk(coef_clk)
  );

  logic [23:0] f_head;
  logic [23:0] g_head;
  logic [23:0] v_head;
  logic [23:0] r_head;
  logic [23:0] f_swapped;
  logic [23:0] v_swapped;
  logic [23:0] v_shifted;
  logic [23:0] a_conv_source;
  logic [23:0] a_root_source;
  logic [23:0] b_conv_source;
  logic [23:0] c_alt_source;
  logic [23:0] operand_a;
  logic [23:0] operand_b;
  logic [23:0] operand_c;
  logic [23:0] product_a;
  logic [23:0] product_b;
  logic [23:0] product_c;
  logic [23:0] product_d;
  logic [23:0] g_sum_next;
  logic [23:0] r_sum_next;
  logic [23:0] g_tail;
  logic [23:0] f_tail_next;
  logic [23:0] v_tail_next;
  logic [23:0] r_tail_next;
  logic [23:0] f_squared;
  logic [23:0] v_squared;
  logic [23:0] sums_beat;
  logic [23:0] f_load_beat;
  logic [23:0] v_load_beat;

  assign f_head = f_ring[0];
  assign g_head = g_ring[0];
  assign v_head = v_ring[0];
  assign r_head = r_ring[0];

  // operand taps
  assign v_shifted = {v_swapped[11:0], v_prev[23:12]};
  assign a_conv_source = v_prev;
  assign a_root_source = {f_head[11:0], f_prev_high};
  assign b_conv_source = {v_prev[11:0], v_prev2[23:12]};
  assign c_alt_source = {v_head[11:0], v_prev[23:12]};

  // power sums and key loads, one beat per cycle
  always_comb begin
    sums_beat = '0;
    for (int b = 0; b < LAST_BEAT; b++) begin
      sums_beat[11:0] = sums_beat[11:0] | (power_sums[24 * b +: 12] & {12{token_low[b]}});
      sums_beat[23:12] = sums_beat[23:12] | (power_sums[24 * b + 12 +: 12] & {12{token_high[b]}});
    end
  end

  // g is monic, so the reversed load of g starts with a 1
  assign f_load_beat = {load_high, load_low[11:1], load_low[0] | token_low[0]};
  assign v_load_beat = {load_high, load_low};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [11:0] z;
    logic [11:0] part_a [2];
    logic [11:0] part_b [2];
    logic [11:0] part_c [2];
    logic [11:0] part_d [2];

    for (genvar h = 0; h < 2; h++) begin : g_swap
      localparam int BASE = 12 * l + 6 * h;

      assign f_swapped[BASE +: 6] = swap[2 * l + h] ? g_head[BASE +: 6] : f_head[BASE +: 6];
      assign v_swapped[BASE +: 6] = swap[4 + 2 * l + h] ? r_head[BASE +: 6] : v_head[BASE +: 6];
    end

    assign operand_a[12 * l +: 12] = (g_head[12 * l +: 12] & {12{sel_a_div[l]}})
                                   | (a_conv_source[12 * l +: 12] & {12{sel_a_conv[l]}})
                                   | (a_root_source[12 * l +: 12] & {12{sel_a_root[l]}});
    assign operand_b[12 * l +: 12] = (b_conv_source[12 * l +: 12] & {12{sel_b_conv[l]}})
                                   | (f_head[12 * l +: 12] & {12{sel_b_head[l]}});
    assign operand_c[12 * l +: 12] = (c_alt_source[12 * l +: 12] & {12{sel_c_alt[l]}})
                                   | (r_head[12 * l +: 12] & {12{sel_c_head[l]}});

    // One constant bit fans out to some 16 gates of a whole multiplier, so each multiplier is
    // built as two halves, one per six operand bits, and each half reads its own copy.
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam logic [11:0] HALF = h == 0 ? 12'h03f : 12'hfc0;

      gf_mul u_mul_a (
        .a(operand_a[12 * l +: 12] & HALF),
        .b(coef_a[l][h]),
        .p(part_a[h])
      );

      gf_mul u_mul_b (
        .a(operand_b[12 * l +: 12] & HALF),
        .b(coef_b[l][h]),
        .p(part_b[h])
      );

      gf_mul u_mul_c (
        .a(operand_c[12 * l +: 12] & HALF),
        .b(coef_c[l][h]),
        .p(part_c[h])
      );

      gf_mul u_mul_d (
        .a(v_head[12 * l +: 12] & HALF),
        .b(coef_d[l][h]),
        .p(part_d[h])
      );
    end

    assign product_a[12 * l +: 12] = part_a[0] ^ part_a[1];
    assign product_b[12 * l +: 12] = part_b[0] ^ part_b[1];
    assign product_c[12 * l +: 12] = part_c[0] ^ part_c[1];
    assign product_d[12 * l +: 12] = part_d[0] ^ part_d[1];

    // sums
    assign z = g_head[12 * l +: 12] ^ (extra[12 * l +: 12] & {12{sel_extra[l]}});
    assign g_sum_next[12 * l +: 12] = product_a[12 * l +: 12] ^ product_b[12 * l +: 12]
                                    ^ ((product_c[12 * l +: 12] ^ product_d[12 * l +: 12] ^ z) & {12{sel_wide[l]}});
    assign r_sum_next[12 * l +: 12] = product_c[12 * l +: 12] ^ product_d[12 * l +: 12];

    keyeq_square u_square_f (
      .a(f_swapped[12 * l +: 12]),
      .square(f_squared[12 * l +: 12])
    );

    keyeq_square u_square_v (
      .a(v_shifted[12 * l +: 12]),
      .square(v_squared[12 * l +: 12])
    );

    // write-back
    assign f_tail_next[12 * l +: 12] = (f_load_beat[12 * l +: 12] & {12{sel_f_load[l]}})
                                     | (f_squared[12 * l +: 12] & {12{sel_f_square[l]}})
                                     | (f_swapped[12 * l +: 12] & {12{sel_f_pass[l]}});
    assign v_tail_next[12 * l +: 12] = (sums_beat[12 * l +: 12] & {12{sel_v_sums[l]}})
                                     | (v_prev2[12 * l +: 12] & {12{sel_v_four[l]}})
                                     | (v_shifted[12 * l +: 12] & {12{sel_v_shift[l]}})
                                     | (v_squared[12 * l +: 12] & {12{sel_v_square[l]}})
                                     | (v_load_beat[12 * l +: 12] & {12{sel_v_load[l]}})
                                     | (v_head[12 * l +: 12] & {12{sel_v_pass[l]}});
  end

  assign r_tail_next[11:0] = (r_sum_next[11:0] & {12{sel_r_sum[0]}})
                           | (r_head[11:0] & {12{sel_r_pass[0]}})
                           | {11'b0, sel_r_one};
  assign r_tail_next[23:12] = (r_sum_next[23:12] & {12{sel_r_sum[1]}})
                            | (r_head[23:12] & {12{sel_r_pass[1]}});

  // G write-back: the division step moves G down by one coefficient, the
  // square-root step by two, the conversion keeps it in place
  assign g_tail[11:0] = (g_sum_high_delayed & {12{sel_g_div[0]}})
                      | (g_sum[11:0] & {12{sel_g_root[0]}})
                      | (g_sum_low_delayed & {12{sel_g_conv[0]}});
  assign g_tail[23:12] = (g_sum[11:0] & {12{sel_g_div[1]}})
                       | (g_sum[23:12] & {12{sel_g_root[1]}})
                       | (g_sum_high_delayed & {12{sel_g_conv[1]}});

  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      f_ring[k] <= f_ring[k + 1];
      v_ring[k] <= v_ring[k + 1];
    end
    f_ring[SLOTS - 1] <= f_stage2;
    v_ring[SLOTS - 1] <= v_stage2;
    f_stage1 <= f_tail_next;
    f_stage2 <= f_stage1;
    v_stage1 <= v_tail_next;
    v_stage2 <= v_stage1;
    f_prev_high <= f_head[23:12];
  end

  // The sums stop with G. Their stale values reach no register, because G takes zeros until
  // beat 2 of the first square-root pass.
  always_ff @(posedge g_clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      g_ring[k] <= g_ring[k + 1];
    end
    g_ring[SLOTS - 1] <= g_tail;
    g_sum <= g_sum_next;
    g_sum_low_delayed <= g_sum[11:0];
    g_sum_high_delayed <= g_sum[23:12];
  end

  // 31 slots and two stages make a loop of exactly one pass, so R stopped for whole passes
  // resumes where the turning ring would be
  always_ff @(posedge r_clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      r_ring[k] <= r_ring[k + 1];
    end
    r_ring[SLOTS - 1] <= r_stage2;
    r_stage1 <= r_tail_next;
    r_stage2 <= r_stage1;
  end

  // taps read zero at the first beats of a pass
  always_ff @(posedge ring_clk) begin
    v_prev[11:0] <= v_swapped[11:0] & {12{~tap_clear[0]}};
    v_prev[23:12] <= v_swapped[23:12] & {12{~tap_clear[1]}};
    v_prev2[11:0] <= v_prev[11:0] & {12{~tap_clear[2]}};
    v_prev2[23:12] <= v_prev[23:12] & {12{~tap_clear[3]}};
  end

  // per-pass constants: captured into stage registers during a pass, copied
  // to one register per multiplier at its last beat
  logic [11:0] stage_a;
  logic [11:0] stage_b;
  logic [11:0] stage_c;
  logic [11:0] stage_d;
  logic        stage_swap;
  logic        stage_swap_copy;
  logic [23:0] stage_extra;
  logic [11:0] stage_y1;
  logic [8:0]  delta;
  logic [11:0] g_top;
  logic [11:0] sqrt_x_top;
  logic [11:0] constant;
  logic [11:0] power;
  logic [11:0] constant_inverse;

  always_ff @(posedge coef_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int h = 0; h < 2; h++) begin
        for (int q = 0; q < 2; q++) begin
          if (load_coef[4 * l + 2 * h + q]) begin
            coef_a[l][h][6 * q +: 6] <= stage_a[6 * q +: 6];
          end
          if (load_coef[8 + 4 * l + 2 * h + q]) begin
            coef_b[l][h][6 * q +: 6] <= stage_b[6 * q +: 6];
          end
          if (load_coef[16 + 4 * l + 2 * h + q]) begin
            coef_c[l][h][6 * q +: 6] <= stage_c[6 * q +: 6];
          end
          if (load_coef[24 + 4 * l + 2 * h + q]) begin
            coef_d[l][h][6 * q +: 6] <= stage_d[6 * q +: 6];
          end
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (load_swap[k]) begin
        swap[4 * k +: 4] <= {4{stage_swap}};
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (load_extra[k]) begin
        extra[6 * k +: 6] <= stage_extra[6 * k +: 6];
      end
    end
  end

  // capture windows, decoded a cycle ahead
  logic [3:0]  round_next;
  logic [5:0]  conv_beat_next;
  logic [5:0]  root_beat_next;
  logic        conv_next;
  logic        root_next;
  logic        step_next;
  logic        inversion_next;
  logic        take_conv_low;
  logic        take_conv_high;
  logic [1:0]  conv_from_stage;
  logic        take_d1;
  logic [1:0]  take_e1_d2;
  logic        take_e2;
  logic        take_y;
  logic [1:0]  take_top;
  logic        take_c2;
  logic [1:0]  root_from_stage;
  logic        add_x;
  logic        take_step;
  logic        decide_swap;
  logic        update_delta;
  logic        reset_delta;
  logic [1:0]  inversion;
  logic        inversion_load;
  logic        inversion_step;
  logic        inversion_end;
  logic        scale_load;
  logic        clear_swap;
  logic        capture_enable;
  logic        capture_clk;
  logic [23:0] conv_source;
  logic [23:0] root_source;
  logic [11:0] root_low;
  logic [11:0] root_high;
  logic [11:0] power_squared;
  logic [11:0] aux_x;
  logic [11:0] aux_y;

  assign round_next = pass_next[3:0] - 4'd2;
  assign conv_next = busy_next & pass_next >= 8'(LOAD) & pass_next < 8'(CONV_LAST);
  assign conv_beat_next = pass_next == 8'(LOAD) ? 6'd2 : {1'b0, round_next, 1'b0};
  assign root_next = busy_next & pass_next >= 8'(SCALE) & pass_next < 8'(ROOT_LAST);
  assign root_beat_next = pass_next == 8'(SCALE) ? 6'd2 : {1'b0, round_next, 1'b0};
  assign step_next = busy_next & (pass_next == 8'(CONV_LAST)
                   | (pass_next >= 8'(INV_FIRST) & pass_next < 8'(INV_LAST))
                   | pass_next == 8'(ROOT_LAST)
                   | (pass_next >= 8'(LOC_FIRST) & pass_next < 8'(LOC_LAST)));
  assign inversion_next = busy_next & pass_next == 8'(INV_LAST - 1);

  always_ff @(posedge clk) begin
    take_conv_low <= conv_next & beat_next == conv_beat_next;
    take_conv_high <= conv_next & beat_next == conv_beat_next + 6'd1;
    conv_from_stage <= {2{pass_next == 8'(LOAD)}};
    take_d1 <= root_next & beat_next == root_beat_next;
    take_e1_d2 <= {2{root_next & beat_next == root_beat_next + 6'd1}};
    take_e2 <= root_next & beat_next == root_beat_next + 6'd2;
    take_y <= root_next & beat_next == 6'd2;
    take_top <= {2{busy_next & pass_next == 8'(SCALE) & beat_next == 6'd2}};
    take_c2 <= root_next & beat_next == 6'd31;
    root_from_stage <= {2{pass_next == 8'(SCALE)}};
    add_x <= busy_next & pass_next == 8'(ROOT_LAST - 1) & beat_next == root_beat_next + 6'd1;
    take_step <= step_next & beat_next == 6'd2;
    decide_swap <= step_next & beat_next == 6'd3;
    update_delta <= step_next & beat_next == 6'd4;
    reset_delta <= busy_next & (pass_next == 8'(CONV_LAST) | pass_next == 8'(ROOT_LAST)) & beat_next == 6'd0;
    inversion <= {2{inversion_next}};
    inversion_load <= inversion_next & beat_next == 6'd4;
    inversion_step <= inversion_next & beat_next >= 6'd5 & beat_next <= 6'd14;
    inversion_end <= inversion_next & beat_next == 6'd15;
    scale_load <= busy_next & pass_next == 8'(INV_LAST) & beat_next == 6'd4;
    clear_swap <= beat_next == 6'd0;
  end

  // the captured registers below take a clock only in a capture window
  always_ff @(posedge clk) begin
    capture_enable <= (conv_next & (beat_next == conv_beat_next | beat_next == conv_beat_next + 6'd1))
                    | (root_next & (beat_next == root_beat_next | beat_next == root_beat_next + 6'd1
                                    | beat_next == root_beat_next + 6'd2))
                    | (root_next & (beat_next == 6'd2 | beat_next == 6'd31))
                    | (step_next & (beat_next == 6'd2 | beat_next == 6'd4))
                    | (busy_next & pass_next == 8'(CONV_LAST) & beat_next == 6'd0)
                    | (busy_next & pass_next == 8'(ROOT_LAST) & beat_next == 6'd0)
                    | (inversion_next & beat_next >= 6'd4 & beat_next <= 6'd15)
                    | (busy_next & pass_next == 8'(INV_LAST) & beat_next == 6'd4);
  end

  clk_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable | !rst_n),
    .test_en(test_en),
    .gclk(capture_clk)
  );

  assign conv_source[11:0] = conv_from_stage[0] ? f_stage2[11:0] : f_ring[2][11:0];
  assign conv_source[23:12] = conv_from_stage[1] ? f_stage2[23:12] : f_ring[2][23:12];
  assign root_source[11:0] = root_from_stage[0] ? r_stage2[11:0] : r_ring[2][11:0];
  assign root_source[23:12] = root_from_stage[1] ? r_stage2[23:12] : r_ring[2][23:12];

  gf_sqrt u_root_low (
    .a(root_source[11:0]),
    .root(root_low)
  );

  // T_1 carries the added x
  gf_sqrt u_root_high (
    .a(root_source[23:12] ^ {11'b0, add_x}),
    .root(root_high)
  );

  keyeq_square u_power_square (
    .a(power),
    .square(power_squared)
  );

  gf_mul u_aux_x (
    .a(inversion[0] ? power_squared : stage_b),
    .b(inversion[1] ? constant : g_top),
    .p(aux_x)
  );

  gf_mul u_aux_y (
    .a(stage_d),
    .b(sqrt_x_top),
    .p(aux_y)
  );

  // swap of the next step
  always_ff @(posedge clk) begin
    if (clear_swap) begin
      stage_swap <= 1'b0;
      stage_swap_copy <= 1'b0;
    end
    if (decide_swap) begin
      stage_swap <= ~delta[8] & delta != '0 & stage_b != '0;
      stage_swap_copy <= ~delta[8] & delta != '0 & stage_b != '0;
    end
  end

  always_ff @(posedge capture_clk) begin
    // conversion: F_4p .. F_4p+3 for the next pass
    if (take_conv_low) begin
      stage_d <= conv_source[11:0];
      stage_c <= conv_source[23:12];
    end
    if (take_conv_high) begin
      stage_a <= conv_source[11:0];
      stage_b <= conv_source[23:12];
    end

    // division steps: leading coefficients
    if (take_step) begin
      stage_a <= f_stage2[11:0];
      stage_c <= f_stage2[11:0];
      stage_b <= g_tail[11:0];
      stage_d <= g_tail[11:0];
    end
    if (reset_delta) begin
      delta <= 9'd1;
    end else if (update_delta) begin
      delta <= stage_swap ? 9'd1 - delta : delta + 9'd1;
    end

    // c^4094 as c^(2^11 - 1) squared, during the last but one inversion pass
    if (inversion_load) begin
      constant <= stage_swap_copy ? stage_b : stage_a;
      power <= stage_swap_copy ? stage_b : stage_a;
    end
    if (inversion_step) begin
      power <= aux_x;
    end
    if (inversion_end) begin
      constant_inverse <= power_squared;
    end
    if (scale_load) begin
      stage_a <= '0;
      stage_b <= '0;
      stage_c <= '0;
      stage_d <= constant_inverse;
    end

    // square root: two Horner steps per pass, D and E from the scaled inverse
    if (take_d1) begin
      stage_d <= root_high;
    end
    if (take_e1_d2[0]) begin
      stage_extra[11:0] <= root_low;
    end
    if (take_e1_d2[1]) begin
      stage_c <= root_high;
    end
    if (take_e2) begin
      stage_extra[23:12] <= root_low;
    end
    if (take_y) begin
      stage_b <= g_tail[11:0];
      stage_y1 <= g_tail[23:12];
    end
    if (take_top[0]) begin
      g_top <= f_stage2[23:12];
    end
    if (take_top[1]) begin
      sqrt_x_top <= v_stage2[23:12];
    end
    if (take_c2) begin
      stage_a <= stage_y1 ^ aux_x ^ aux_y;
    end
  end

  // locator: F_0..F_32 and V_1..V_33 rest in slots 0..16, already squared
  for (genvar i = 0; i <= 32; i++) begin : g_sigma
    assign sigma[24 * i +: 12] = f_ring[(32 - i) / 2][12 * ((32 - i) % 2) +: 12];
    assign sigma[24 * i + 12 +: 12] = v_ring[(33 - i) / 2][12 * ((33 - i) % 2) +: 12];
  end

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (!busy || pass == 8'(FINISH));
    end
  end

endmodule
