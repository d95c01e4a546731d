module syn_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  input  logic         half,
  output logic         key_req,
  output logic [8:0]   key_addr,
  input  logic         key_gnt,
  input  logic         key_rvalid,
  input  logic [255:0] key_rdata,
  output logic         ct_rd_req,
  output logic [3:0]   ct_rd_word,
  output logic         ct_rd_half,
  input  logic         ct_rd_gnt,
  input  logic         ct_rd_valid,
  input  logic [63:0]  ct_rd_data,
  output logic         done,
  output logic [767:0] power_sums
);

  localparam int CELLS = 8;
  localparam int POWERS = 64;
  localparam int BATCHES = 96;
  // batch m is loaded into the cells at the end of cycle FIRST_LOAD + 64m after start
  localparam int FIRST_LOAD = 16;
  localparam int LAST_STEP = FIRST_LOAD + BATCHES * POWERS;

  logic        busy;
  logic [12:0] tick;
  logic        accumulate;
  logic        fresh;
  logic        load_ahead;
  logic        is_load;
  logic [6:0]  batch;
  logic        cell_clk;
  logic        acc_clk;

  logic [1:0]  key_wait;
  logic [2*CELLS-1:0] take;
  logic [23:0] stage [CELLS];
  logic        stage_full;
  logic [63:0] ct_slot [2];
  logic [1:0]  ct_full;
  logic        ct_dest;

  logic [11:0] term [CELLS];
  logic [11:0] term_sum;
  logic [11:0] acc [POWERS];

  // schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tick <= '0;
      accumulate <= 1'b0;
      fresh <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && tick == 13'(LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        tick <= 13'd1;
        accumulate <= 1'b0;
        fresh <= 1'b1;
      end else if (busy) begin
        tick <= tick + 13'd1;
        if (tick == 13'(FIRST_LOAD)) begin
          accumulate <= 1'b1;
        end
        if (tick == 13'(FIRST_LOAD + POWERS)) begin
          fresh <= 1'b0;
        end
        if (tick == 13'(LAST_STEP)) begin
          accumulate <= 1'b0;
          busy <= 1'b0;
        end
      end
    end
  end

  assign batch = tick[12:6];
  assign load_ahead = busy && tick[5:0] == 6'(FIRST_LOAD - 1) && batch < 7'(BATCHES);
  assign is_load = busy && tick[5:0] == 6'(FIRST_LOAD) && batch < 7'(BATCHES);

  // key reads: batch 0 at start, batch m+1 as batch m is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_req <= 1'b0;
      key_addr <= '0;
    end else begin
      if (start) begin
        key_req <= 1'b1;
        key_addr <= '0;
      end else if (is_load && batch < 7'(BATCHES - 1)) begin
        key_req <= 1'b1;
        key_addr <= {2'b00, batch + 7'd1};
      end else if (key_gnt) begin
        key_req <= 1'b0;
      end
    end
  end

  // ciphertext reads: word 0 at start, word q+1 as batch 8q is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_rd_req <= 1'b0;
      ct_rd_word <= '0;
      ct_rd_half <= 1'b0;
      ct_dest <= 1'b0;
    end else begin
      if (start) begin
        ct_rd_req <= 1'b1;
        ct_rd_word <= '0;
        ct_rd_half <= half;
        ct_dest <= 1'b0;
      end else if (is_load && batch[2:0] == 3'd0 && batch[6:3] < 4'd11) begin
        ct_rd_req <= 1'b1;
        ct_rd_word <= batch[6:3] + 4'd1;
        ct_dest <= ~batch[3];
      end else if (ct_rd_gnt) begin
        ct_rd_req <= 1'b0;
      end
    end
  end

  // The read return is followed from the grant here, three cycles as the arbiter promises, so
  // that one copy of it loads each 12-bit half of a staging word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_wait <= '0;
      take <= '0;
    end else begin
      key_wait <= {key_wait[0], key_req & key_gnt};
      take <= {2 * CELLS{key_wait[1]}};
    end
  end

  // read data staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      ct_full <= '0;
      for (int k = 0; k < CELLS; k++) begin
        stage[k] <= '0;
      end
      ct_slot[0] <= '0;
      ct_slot[1] <= '0;
    end else begin
      if (start) begin
        stage_full <= 1'b0;
      end else if (key_rvalid) begin
        stage_full <= 1'b1;
      end else if (is_load) begin
        stage_full <= 1'b0;
      end
      for (int k = 0; k < CELLS; k++) begin
        if (take[2 * k]) begin
          stage[k][11:0] <= key_rdata[64 * (k / 2) + 32 * (k % 2) +: 12];
        end
        if (take[2 * k + 1]) begin
          stage[k][23:12] <= key_rdata[64 * (k / 2) + 32 * (k % 2) + 12 +: 12];
        end
      end

      if (start) begin
        ct_full <= '0;
      end else begin
        if (is_load && batch[2:0] == 3'd7) begin
          ct_full[batch[3]] <= 1'b0;
        end
        if (ct_rd_valid) begin
          ct_full[ct_dest] <= 1'b1;
        end
      end
      if (ct_rd_valid) begin
        ct_slot[ct_dest] <= ct_rd_data;
      end
    end
  end

  // every load must find its batch already staged, and the local copies agree with the arbiter
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (take[0] == key_rvalid);
    end
    if (is_load) begin
      assert (stage_full);
      assert (ct_full[batch[3]]);
    end
  end

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_cell_gate (
    .clk(clk),
    .enable((start | busy) | !rst_n),
    .test_en(test_en),
    .gclk(cell_clk)
  );

  // the accumulator turns only while batches are being folded, so its gate is its enable
  clk_gate u_acc_gate (
    .clk(clk),
    .enable(accumulate | !rst_n),
    .test_en(test_en),
    .gclk(acc_clk)
  );

  // cells
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    syn_cell u_cell (
      .clk(cell_clk),
      .rst_n(rst_n),
      .load_ahead(load_ahead),
      .point(stage[k][11:0]),
      .scale(stage[k][23:12]),
      .select(ct_slot[batch[3]][{batch[2:0], 3'(k)}]),
      .term(term[k])
    );
  end

  always_comb begin
    term_sum = '0;
    for (int k = 0; k < CELLS; k++) begin
      term_sum = term_sum ^ term[k];
    end
  end

  // Rotating accumulator, s_j sits in acc[j] whenever a batch is complete. The first batch
  // drops what rotates out instead of adding to it, which clears the sums without a 768-bit
  // clear on start, and the previous sums stay readable until the first batch.
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < POWERS; j++) begin
        acc[j] <= '0;
      end
    end else begin
      for (int j = 0; j < POWERS - 1; j++) begin
        acc[j] <= acc[j + 1];
      end
      acc[POWERS - 1] <= (fresh ? 12'd0 : acc[0]) ^ term_sum;
    end
  end

  for (genvar j = 0; j < POWERS; j++) begin : g_sum
    assign power_sums[12 * j +: 12] = acc[j];
  end

endmodule
