module bist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5 clk = ~clk;

  logic              request = 1'b0;
  logic              start = 1'b0;
  logic              busy;
  logic              finish;
  logic              done;
  logic [6:0]        fail;
  logic              bist_en;
  logic [6:0]        bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;
  logic [3:0][63:0]  key_dout_q;
  logic [63:0]       ct_dout_q;
  logic [1:0][15:0]  err_dout_q;

  sram_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .request(request),
    .start(start),
    .busy(busy),
    .finish(finish),
    .done(done),
    .fail(fail),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .key_dout_q(key_dout_q),
    .ct_dout_q(ct_dout_q),
    .err_dout_q(err_dout_q)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ram_key_bank u_bank (
      .clk(clk),
      .test_en(1'b0),
      .men(1'b0),
      .wen(1'b0),
      .ren(1'b0),
      .addr('0),
      .din('0),
      .bm('0),
      .dout_q(key_dout_q[b]),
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
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('0),
    .dout_q(ct_dout_q),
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

  int errors = 0;

  // guard cycles around every change of A_BIST_EN, seen at the macro pins
  logic prev_en = 1'b0;
  logic [6:0] prev_men = '0;
  logic prev_func_men = 1'b0;
  logic [6:0] pin_bist_men;
  logic [6:0] pin_men;
  logic [6:0] pin_en;

  assign pin_en = {g_err[1].u_err.u_macro.A_BIST_EN, g_err[0].u_err.u_macro.A_BIST_EN, u_ct_buf.u_macro.A_BIST_EN,
                   g_bank[3].u_bank.u_macro.A_BIST_EN, g_bank[2].u_bank.u_macro.A_BIST_EN,
                   g_bank[1].u_bank.u_macro.A_BIST_EN, g_bank[0].u_bank.u_macro.A_BIST_EN};
  assign pin_bist_men = {g_err[1].u_err.u_macro.A_BIST_MEN, g_err[0].u_err.u_macro.A_BIST_MEN, u_ct_buf.u_macro.A_BIST_MEN,
                         g_bank[3].u_bank.u_macro.A_BIST_MEN, g_bank[2].u_bank.u_macro.A_BIST_MEN,
                         g_bank[1].u_bank.u_macro.A_BIST_MEN, g_bank[0].u_bank.u_macro.A_BIST_MEN};
  assign pin_men = {g_err[1].u_err.u_macro.A_MEN, g_err[0].u_err.u_macro.A_MEN, u_ct_buf.u_macro.A_MEN,
                    g_bank[3].u_bank.u_macro.A_MEN, g_bank[2].u_bank.u_macro.A_MEN,
                    g_bank[1].u_bank.u_macro.A_MEN, g_bank[0].u_bank.u_macro.A_MEN};

  int unsigned en_changes = 0;
  always @(negedge clk) begin
    if (pin_en != {7{pin_en[0]}}) begin
      $error("A_BIST_EN differs between macros");
      errors++;
    end
    if (pin_en[0] != prev_en) begin
      en_changes++;
      if (prev_men != '0 || pin_bist_men != '0 || pin_men != '0 || prev_func_men) begin
        $error("A_MEN or A_BIST_MEN high next to an A_BIST_EN change");
        errors++;
      end
    end
    if ($countones(pin_bist_men) > 1) begin
      $error("more than one macro enabled by the BIST");
      errors++;
    end
    if (pin_bist_men != '0 && !pin_en[0]) begin
      $error("A_BIST_MEN high outside BIST mode");
      errors++;
    end
    prev_en = pin_en[0];
    prev_men = pin_bist_men;
    prev_func_men = |pin_men;
  end

  // remaining BIST pins of every macro
  logic [6:0]  pin_clk;
  logic [6:0]  pin_wen;
  logic [6:0]  pin_ren;
  logic [8:0]  pin_addr [7];
  logic [63:0] pin_din [7];

  assign pin_clk = {g_err[1].u_err.u_macro.A_BIST_CLK, g_err[0].u_err.u_macro.A_BIST_CLK, u_ct_buf.u_macro.A_BIST_CLK,
                    g_bank[3].u_bank.u_macro.A_BIST_CLK, g_bank[2].u_bank.u_macro.A_BIST_CLK,
                    g_bank[1].u_bank.u_macro.A_BIST_CLK, g_bank[0].u_bank.u_macro.A_BIST_CLK};
  assign pin_wen = {g_err[1].u_err.u_macro.A_BIST_WEN, g_err[0].u_err.u_macro.A_BIST_WEN, u_ct_buf.u_macro.A_BIST_WEN,
                    g_bank[3].u_bank.u_macro.A_BIST_WEN, g_bank[2].u_bank.u_macro.A_BIST_WEN,
                    g_bank[1].u_bank.u_macro.A_BIST_WEN, g_bank[0].u_bank.u_macro.A_BIST_WEN};
  assign pin_ren = {g_err[1].u_err.u_macro.A_BIST_REN, g_err[0].u_err.u_macro.A_BIST_REN, u_ct_buf.u_macro.A_BIST_REN,
                    g_bank[3].u_bank.u_macro.A_BIST_REN, g_bank[2].u_bank.u_macro.A_BIST_REN,
                    g_bank[1].u_bank.u_macro.A_BIST_REN, g_bank[0].u_bank.u_macro.A_BIST_REN};
  assign pin_addr[0] = g_bank[0].u_bank.u_macro.A_BIST_ADDR;
  assign pin_addr[1] = g_bank[1].u_bank.u_macro.A_BIST_ADDR;
  assign pin_addr[2] = g_bank[2].u_bank.u_macro.A_BIST_ADDR;
  assign pin_addr[3] = g_bank[3].u_bank.u_macro.A_BIST_ADDR;
  assign pin_addr[4] = 9'(u_ct_buf.u_macro.A_BIST_ADDR);
  assign pin_addr[5] = 9'(g_err[0].u_err.u_macro.A_BIST_ADDR);
  assign pin_addr[6] = 9'(g_err[1].u_err.u_macro.A_BIST_ADDR);
  assign pin_din[0] = g_bank[0].u_bank.u_macro.A_BIST_DIN;
  assign pin_din[1] = g_bank[1].u_bank.u_macro.A_BIST_DIN;
  assign pin_din[2] = g_bank[2].u_bank.u_macro.A_BIST_DIN;
  assign pin_din[3] = g_bank[3].u_bank.u_macro.A_BIST_DIN;
  assign pin_din[4] = u_ct_buf.u_macro.A_BIST_DIN;
  assign pin_din[5] = 64'(g_err[0].u_err.u_macro.A_BIST_DIN);
  assign pin_din[6] = 64'(g_err[1].u_err.u_macro.A_BIST_DIN);

  function automatic int unsigned depth_of(input int m);
    return m < 4 ? 512 : (m == 4 ? 64 : 256);
  endfunction

  function automatic int unsigned width_of(input int m);
    return m < 5 ? 64 : 16;
  endfunction

  // one step of March C-, solid background first: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic void march_step(input int unsigned depth, input int unsigned step, output int unsigned address,
                                     output bit write, output logic [63:0] word);
    int unsigned rest = step % (10 * depth);
    int unsigned element;
    int unsigned offset;
    bit value;
    bit checkerboard = step >= 10 * depth;
    if (rest < depth) begin
      address = rest;
      write = 1'b1;
      value = 1'b0;
    end else if (rest >= 9 * depth) begin
      address = rest - 9 * depth;
      write = 1'b0;
      value = 1'b0;
    end else begin
      element = 1 + (rest - depth) / (2 * depth);
      offset = (rest - depth) % (2 * depth);
      address = element <= 2 ? offset / 2 : depth - 1 - offset / 2;
      write = offset % 2 == 1;
      value = element % 2 == 1 ? write : !write;
    end
    word = {32{value ^ checkerboard, value}};
  endfunction

  // every operation at the BIST pins in march order, and each march complete when A_BIST_EN falls
  int unsigned march_position [7] = '{default: 0};
  int unsigned marches [7] = '{default: 0};
  logic [6:0] march_en = '0;
  always @(negedge clk) begin
    for (int m = 0; m < 7; m++) begin
      automatic int unsigned address;
      automatic bit write;
      automatic logic [63:0] word;
      automatic logic [63:0] mask = width_of(m) == 64 ? '1 : 64'hffff;
      if (pin_en[m] && pin_bist_men[m]) begin
        if (march_position[m] >= 20 * depth_of(m)) begin
          $error("macro %0d: operation at A_BIST_ADDR %0d after the end of the march", m, pin_addr[m]);
          errors++;
        end else begin
          march_step(depth_of(m), march_position[m], address, write, word);
          if (pin_addr[m] !== 9'(address) || pin_wen[m] !== write || pin_ren[m] !== !write) begin
            $error("macro %0d: step %0d of the march has A_BIST_ADDR %0d, A_BIST_WEN %b, A_BIST_REN %b, expected %0d, %b, %b",
                   m, march_position[m], pin_addr[m], pin_wen[m], pin_ren[m], address, write, !write);
            errors++;
          end else if (write && (pin_din[m] & mask) !== (word & mask)) begin
            $error("macro %0d: step %0d of the march writes A_BIST_DIN %h, expected %h", m, march_position[m],
                   pin_din[m] & mask, word & mask);
            errors++;
          end
        end
        march_position[m]++;
      end
      if (march_en[m] && !pin_en[m]) begin
        if (march_position[m] != 20 * depth_of(m)) begin
          $error("macro %0d: A_BIST_EN fell after %0d of %0d march steps", m, march_position[m], 20 * depth_of(m));
          errors++;
        end
        marches[m]++;
      end
      if (!pin_en[m]) begin
        march_position[m] = 0;
      end
    end
    march_en = pin_en;
  end

  // A_BIST_CLK of every macro is the core clock, compared 2 ns after each edge
  int unsigned clock_samples = 0;
  always @(clk) begin
    #2;
    clock_samples++;
    for (int m = 0; m < 7; m++) begin
      if (pin_clk[m] !== clk) begin
        $error("macro %0d: A_BIST_CLK is %b while the core clock is %b", m, pin_clk[m], clk);
        errors++;
      end
    end
  end

  // count the operations per macro to see that every word is visited
  int unsigned reads [7];
  int unsigned writes [7];
  always @(posedge clk) begin
    for (int m = 0; m < 7; m++) begin
      if (pin_en[m] && pin_bist_men[m]) begin
        if (bist_ren) reads[m]++;
        if (bist_wen) writes[m]++;
      end
    end
  end

  // a stuck-at-one cell in the top word of one macro
  int fault_macro = -1;
  always @(negedge clk) begin
    case (fault_macro)
      0: g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][40] = 1'b1;
      1: g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][3] = 1'b1;
      2: g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][63] = 1'b1;
      3: g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][0] = 1'b1;
      4: u_ct_buf.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[63][17] = 1'b1;
      5: g_err[0].u_err.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][15] = 1'b1;
      6: g_err[1].u_err.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][8] = 1'b1;
      default: ;
    endcase
  end

  task automatic run_bist(input logic [6:0] expect_fail);
    int unsigned cycles = 0;
    @(negedge clk);
    request = 1'b1;
    @(negedge clk);
    request = 1'b0;
    if (done || fail != '0) begin
      $error("request did not clear the result");
      errors++;
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    if (busy) begin
      $error("done while busy");
      errors++;
    end
    if (fail !== expect_fail) begin
      $error("fault in macro %0d: fail %b expected %b", fault_macro, fail, expect_fail);
      errors++;
    end
    $display("BIST with fault in macro %0d: %0d cycles, fail %b", fault_macro, cycles, fail);
  endtask

  initial begin
    // Reset falls after time zero instead of starting low, because in simulation an asynchronous reset
    // acts only on its edge, and the registers behind the closed clock gate would keep their start values.
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_bist('0);
    for (int m = 0; m < 7; m++) begin
      // five reads and five writes per word for each of the two backgrounds
      automatic int unsigned depth = m < 4 ? 512 : (m == 4 ? 64 : 256);
      if (reads[m] != 2 * 5 * depth || writes[m] != 2 * 5 * depth) begin
        $error("macro %0d saw %0d reads and %0d writes, expected %0d each", m, reads[m], writes[m], 10 * depth);
        errors++;
      end
    end
    if (en_changes != 2) begin
      $error("A_BIST_EN changed %0d times in one run", en_changes);
      errors++;
    end

    for (int m = 0; m < 7; m++) begin
      fault_macro = m;
      run_bist(7'(1) << m);
    end
    fault_macro = -1;
    run_bist('0);

    // the monitors above saw every run
    for (int m = 0; m < 7; m++) begin
      if (marches[m] != 9) begin
        $error("macro %0d: %0d complete marches seen in 9 runs", m, marches[m]);
        errors++;
      end
    end
    if (clock_samples == 0) begin
      $error("A_BIST_CLK never compared");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "bist_tb FAILED with %0d errors", errors);
    end
    $display("bist_tb PASSED");
    $finish;
  end

endmodule
