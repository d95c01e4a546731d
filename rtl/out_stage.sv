module out_stage #(
  parameter int HORNER_CELLS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    eval_start,
  input  logic                    eval_buf,
  input  logic                    eval_malformed,
  input  logic                    res_valid,
  input  logic [9:0]              res_batch,
  input  logic [HORNER_CELLS-1:0] res_bits,
  input  logic                    deg_ok,
  input  logic                    eval_done,
  output logic                    buf0_men,
  output logic                    buf0_wen,
  output logic                    buf0_ren,
  output logic [7:0]              buf0_addr,
  output logic [15:0]             buf0_din,
  output logic [15:0]             buf0_bm,
  input  logic [15:0]             buf0_dout_q,
  output logic                    buf1_men,
  output logic                    buf1_wen,
  output logic                    buf1_ren,
  output logic [7:0]              buf1_addr,
  output logic [15:0]             buf1_din,
  output logic [15:0]             buf1_bm,
  input  logic [15:0]             buf1_dout_q,
  output logic [63:0]             err_tdata,
  output logic                    err_tvalid,
  output logic                    err_tlast,
  output logic                    err_reject,
  input  logic                    err_tready,
  output logic [1:0]              buf_free,
  output logic                    frame_sent
);

  localparam int ERRORS = 64;
  // 218 words of error bits, then two zero words that pad the last beat
  localparam int DATA_WORDS = 218;
  localparam int FRAME_WORDS = 220;

  logic        fill_buf;
  logic        fill_malformed;
  logic [11:0] weight;
  logic [3:0]  count;

  logic [11:0] position;
  logic [31:0] spread;
  logic [31:0] mask;
  logic [2:0]  hi_pending;
  logic        hi_buf;
  logic [7:0]  hi_addr;
  logic [15:0] hi_din;
  logic [15:0] hi_bm;
  logic        wr_valid;
  logic        wr_buf;
  logic [7:0]  wr_addr;
  logic [15:0] wr_din;
  logic [15:0] wr_bm;

  logic        queued;
  logic        queued_buf;
  logic        queued_reject;
  logic        sending;
  logic        send_buf;
  logic        send_reject;
  logic [7:0]  send_word;
  logic [1:0]  credit;
  logic        rd_issue;
  logic        rd_access;
  logic        pipe_busy;
  logic        pipe_clk;

  logic [2:0]  pipe_valid;
  logic [1:0]  pipe_slot [3];
  logic [2:0]  pipe_zero;
  logic [2:0]  pipe_last;
  logic [2:0]  pipe_reject;
  logic [2:0]  pipe_buf;
  logic [15:0] word_data;
  logic [47:0] assembly;

  logic        push_valid;
  logic [63:0] push_data;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_reject;
  logic        hold_buf;
  logic        out_buf;
  logic        out_free;
  logic        out_load;
  logic        out_clk;
  logic        taken;

  logic        men [2];
  logic        wen [2];
  logic        ren [2];
  logic [7:0]  addr [2];
  logic [15:0] din [2];
  logic [15:0] bm [2];

  // frame under evaluation
  always_comb begin
    count = '0;
    for (int k = 0; k < HORNER_CELLS; k++) begin
      count = count + 4'(res_bits[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buf <= 1'b0;
      fill_malformed <= 1'b0;
      weight <= '0;
    end else if (eval_start) begin
      fill_buf <= eval_buf;
      fill_malformed <= eval_malformed;
      weight <= '0;
    end else if (res_valid) begin
      weight <= weight + 12'(count);
    end
  end

  // error buffer writes: a batch lands in one word or straddles two
  assign position = 12'(res_batch) * 12'(HORNER_CELLS);
  assign spread = 32'(res_bits) << position[3:0];
  assign mask = 32'((1 << HORNER_CELLS) - 1) << position[3:0];

  // The upper word is captured every cycle and used only in the cycle after a straddling batch.
  // hi_pending has one copy each for the address, data and mask selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hi_pending <= '0;
      hi_buf <= 1'b0;
      hi_addr <= '0;
      hi_din <= '0;
      hi_bm <= '0;
    end else begin
      hi_pending <= {3{res_valid && mask[31:16] != 16'd0}};
      hi_buf <= fill_buf;
      hi_addr <= position[11:4] + 8'd1;
      hi_din <= spread[31:16];
      hi_bm <= mask[31:16];
    end
  end

  assign wr_valid = res_valid || hi_pending[0];
  assign wr_buf = hi_pending[0] ? hi_buf : fill_buf;
  assign wr_addr = hi_pending[0] ? hi_addr : position[11:4];
  assign wr_din = hi_pending[1] ? hi_din : spread[15:0];
  assign wr_bm = hi_pending[2] ? hi_bm : mask[15:0];

  // frames waiting to be sent, at most one besides the one being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_buf <= 1'b0;
      queued_reject <= 1'b0;
    end else if (eval_done) begin
      queued <= 1'b1;
      queued_buf <= fill_buf;
      queued_reject <= weight != 12'(ERRORS) || fill_malformed || !deg_ok;
    end else if (queued && !sending) begin
      queued <= 1'b0;
    end
  end

  // Reader: four words a beat. The last word of a beat is read only with room for the beat
  // downstream; the first three wait in the assembly register, which keeps the credit loop
  // within two beats of four cycles.
  assign rd_issue = sending && (send_word[1:0] != 2'd3 || credit != 2'd0);
  assign rd_access = rd_issue && send_word < 8'(DATA_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_buf <= 1'b0;
      send_reject <= 1'b0;
      send_word <= '0;
      credit <= 2'd2;
    end else begin
      if (!sending && queued) begin
        sending <= 1'b1;
        send_buf <= queued_buf;
        send_reject <= queued_reject;
        send_word <= '0;
      end else if (rd_issue) begin
        send_word <= send_word + 8'd1;
        if (send_word == 8'(FRAME_WORDS - 1)) begin
          sending <= 1'b0;
        end
      end
      credit <= credit - 2'(rd_issue && send_word[1:0] == 2'd3) + 2'(taken);
    end
  end

  // Read pipeline: request on the pins, macro access, data in dout_q. It runs on a clock gated by
  // the frame being read, and its stages are read only with pipe_valid[2].
  assign pipe_busy = sending || pipe_valid != 3'd0;

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_busy | !rst_n),
    .test_en(test_en),
    .gclk(pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_zero <= '0;
      pipe_last <= '0;
      pipe_reject <= '0;
      pipe_buf <= '0;
      for (int s = 0; s < 3; s++) begin
        pipe_slot[s] <= '0;
      end
    end else begin
      pipe_valid <= {pipe_valid[1:0], rd_issue};
      pipe_zero <= {pipe_zero[1:0], !rd_access};
      pipe_last <= {pipe_last[1:0], send_word == 8'(FRAME_WORDS - 1)};
      pipe_reject <= {pipe_reject[1:0], send_reject};
      pipe_buf <= {pipe_buf[1:0], send_buf};
      pipe_slot[0] <= send_word[1:0];
      pipe_slot[1] <= pipe_slot[0];
      pipe_slot[2] <= pipe_slot[1];
    end
  end

  always_comb begin
    if (pipe_zero[2]) begin
      word_data = '0;
    end else if (pipe_buf[2]) begin
      word_data = buf1_dout_q;
    end else begin
      word_data = buf0_dout_q;
    end
  end

  assign push_valid = pipe_valid[2] && pipe_slot[2] == 2'd3;
  assign push_data = {word_data, assembly};

  // Constant slices: written back after synthesis, a variable part-select becomes a select at a
  // negative offset, which the simulator reads as offset zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      if (pipe_valid[2] && pipe_slot[2] == 2'd0) begin
        assembly[15:0] <= word_data;
      end
      if (pipe_valid[2] && pipe_slot[2] == 2'd1) begin
        assembly[31:16] <= word_data;
      end
      if (pipe_valid[2] && pipe_slot[2] == 2'd2) begin
        assembly[47:32] <= word_data;
      end
    end
  end

  // Two-entry output queue: every pushed beat enters the staging register, and the output
  // register takes the staging register whenever it is free.
  assign out_free = !err_tvalid || err_tready;
  assign taken = err_tvalid && err_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_last <= 1'b0;
      hold_reject <= 1'b0;
      hold_buf <= 1'b0;
    end else begin
      hold_valid <= push_valid || (hold_valid && !out_free);
      if (push_valid) begin
        hold_data <= push_data;
        hold_last <= pipe_last[2];
        hold_reject <= pipe_reject[2];
        hold_buf <= pipe_buf[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_tvalid <= 1'b0;
    end else if (out_free) begin
      err_tvalid <= hold_valid;
    end
  end

  // The rest of the output register runs on a clock gated by out_free. err_tready then reaches
  // the gate and a few control registers, not 67 register enables behind a 3.9 ns input delay.
  // The gate also waits for a beat in the staging register, since the output register already
  // holds the last one.
  assign out_load = out_free && hold_valid;

  clk_gate u_out_gate (
    .clk(clk),
    .enable(out_load | !rst_n),
    .test_en(test_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_tdata <= '0;
      err_tlast <= 1'b0;
      err_reject <= 1'b0;
      out_buf <= 1'b0;
    end else begin
      err_tdata <= hold_data;
      err_tlast <= hold_last;
      err_reject <= hold_reject;
      out_buf <= hold_buf;
    end
  end

  // buffer state for admission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_free <= 2'b11;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= taken && err_tlast;
      if (taken && err_tlast) begin
        buf_free[out_buf] <= 1'b1;
      end
      if (eval_start) begin
        buf_free[eval_buf] <= 1'b0;
      end
    end
  end

  // macro inputs, straight from registers
  for (genvar x = 0; x < 2; x++) begin : g_port
    logic write;
    logic read;

    assign write = wr_valid && wr_buf == 1'(x);
    assign read = rd_access && send_buf == 1'(x);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men[x] <= 1'b0;
        wen[x] <= 1'b0;
        ren[x] <= 1'b0;
        addr[x] <= '0;
      end else begin
        men[x] <= write || read;
        wen[x] <= write;
        ren[x] <= read;
        if (write) begin
          addr[x] <= wr_addr;
        end else if (read) begin
          addr[x] <= send_word;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        din[x] <= '0;
        bm[x] <= '0;
      end else if (write) begin
        din[x] <= wr_din;
        bm[x] <= wr_bm;
      end
    end

    // a frame is read only after its last write, and never while the next one fills it
    always_ff @(posedge clk) begin
      assert (!(write && read));
    end
  end

  always_ff @(posedge clk) begin
    assert (!(res_valid && hi_pending[0]));
    assert (!(eval_done && queued && sending));
    assert (!(push_valid && hold_valid && !out_free));
  end

  assign buf0_men = men[0];
  assign buf0_wen = wen[0];
  assign buf0_ren = ren[0];
  assign buf0_addr = addr[0];
  assign buf0_din = din[0];
  assign buf0_bm = bm[0];
  assign buf1_men = men[1];
  assign buf1_wen = wen[1];
  assign buf1_ren = ren[1];
  assign buf1_addr = addr[1];
  assign buf1_din = din[1];
  assign buf1_bm = bm[1];

endmodule
