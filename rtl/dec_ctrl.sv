module dec_ctrl #(
  parameter int II = 14400
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ct_tvalid,
  input  logic ct_tlast,
  output logic ct_tready,
  input  logic ct_beat,
  input  logic ct_beat_last,
  output logic ct_half,
  input  logic ct_malformed,
  input  logic key_tvalid,
  input  logic key_tlast,
  output logic key_tready,
  input  logic key_offer,
  input  logic key_beat,
  input  logic key_beat_last,
  input  logic key_load_en,
  input  logic key_loaded,
  input  logic key_error,
  input  logic err_tvalid,
  input  logic err_tready,
  input  logic err_tlast,
  input  logic err_reject,
  output logic syn_start,
  output logic syn_half,
  input  logic syn_done,
  input  logic keq_done,
  output logic eval_buf,
  output logic eval_malformed,
  input  logic eval_done,
  input  logic bist_start,
  output logic bist_request,
  output logic bist_go,
  input  logic bist_busy,
  input  logic bist_finish,
  output logic ev_decap_done,
  output logic ev_reject,
  output logic ev_key_loaded,
  output logic ev_key_error,
  output logic ev_bist_done,
  output logic st_key_valid,
  output logic st_busy,
  output logic st_bist_running
);

  localparam int GAP_BITS = $clog2(II);
  localparam int QUIET_CYCLES = 3;

  // ciphertext frames
  logic                ct_first;
  logic                ct_open;
  logic                ct_open_next;
  logic                parity;
  logic                parity_next;
  logic [GAP_BITS-1:0] gap;
  logic [GAP_BITS-1:0] gap_next;
  logic                admit_next;

  // frames in flight, one per error buffer
  logic                sent;
  logic                sent_reject;
  logic                send_parity;
  logic [1:0]          buf_busy;
  logic [1:0]          buf_busy_next;
  logic                in_flight_next;

  // key frames
  logic                key_admit;
  logic                key_pending;
  logic                key_pending_next;
  logic                key_active;
  logic                key_active_next;
  logic                key_valid;
  logic                key_valid_next;

  // BIST requests
  logic                bist_sample;
  logic                bist_sample_q;
  logic                bist_pending;
  logic                bist_pending_next;
  logic                quiet;
  logic [1:0]          quiet_count;

  // frame tags along the schedule
  logic                syn_malformed;
  logic                syn_busy;
  logic                keq_busy;
  logic                eval_busy;

  // The frame state follows the beats of the port registers, a cycle behind the port. Only the
  // ready registers look at the port itself, so that ready still falls right after TLAST.
  assign ct_first = ct_beat & ~ct_open;
  assign ct_open_next = (ct_open | ct_beat) & ~ct_beat_last;
  assign parity_next = parity ^ ct_beat_last;

  // the count starts a cycle after TLAST, so it is one short to keep the spacing at II
  always_comb begin
    if (ct_beat_last) begin
      gap_next = GAP_BITS'(II - 2);
    end else if (gap != '0) begin
      gap_next = gap - GAP_BITS'(1);
    end else begin
      gap_next = '0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_buf
    assign buf_busy_next[p] = (buf_busy[p] | (ct_first & parity == 1'(p))) & ~(sent & send_parity == 1'(p));
  end
  assign in_flight_next = |buf_busy_next;

  // key interlock
  assign key_active_next = (key_active | key_beat) & ~key_beat_last;

  always_comb begin
    if (key_beat || !key_load_en) begin
      key_pending_next = 1'b0;
    end else if (key_offer && !key_active) begin
      key_pending_next = 1'b1;
    end else begin
      key_pending_next = key_pending;
    end
  end

  assign key_valid_next = (key_valid | key_loaded) & ~key_pending_next & ~key_active_next & ~bist_go;

  // BIST request on a rising edge of the sampled port
  assign bist_request = bist_sample & ~bist_sample_q;
  assign bist_pending_next = (bist_pending & ~bist_go) | bist_request;

  // admission of a first beat
  assign admit_next = key_valid_next & ~key_pending_next & ~key_active_next & ~bist_pending_next & ~bist_go
                    & ~bist_busy & gap_next == '0 & ~buf_busy_next[parity_next];

  // A key frame is let in only when ct_tready was low, because a first ciphertext beat taken
  // in this cycle is not yet in the frame state.
  assign key_admit = key_pending_next & ~bist_pending_next & ~bist_go & ~bist_busy & ~in_flight_next & ~ct_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_tready <= 1'b0;
      ct_open <= 1'b0;
      parity <= 1'b0;
      gap <= '0;
      sent <= 1'b0;
      sent_reject <= 1'b0;
      send_parity <= 1'b0;
      buf_busy <= '0;
      key_tready <= 1'b0;
      key_pending <= 1'b0;
      key_active <= 1'b0;
      key_valid <= 1'b0;
      bist_sample <= 1'b0;
      bist_sample_q <= 1'b0;
      bist_pending <= 1'b0;
      bist_go <= 1'b0;
      quiet_count <= '0;
    end else begin
      // a beat in this cycle keeps ready up unless it carries TLAST
      if (ct_tready && ct_tvalid) begin
        ct_tready <= ~ct_tlast;
      end else begin
        ct_tready <= ct_open_next | admit_next;
      end
      ct_open <= ct_open_next;
      parity <= parity_next;
      gap <= gap_next;

      sent <= err_tvalid & err_tready & err_tlast;
      sent_reject <= err_tvalid & err_tready & err_tlast & err_reject;
      send_parity <= send_parity ^ sent;
      buf_busy <= buf_busy_next;

      if (key_tready && key_tvalid) begin
        key_tready <= key_load_en & ~key_tlast;
      end else begin
        key_tready <= key_load_en & (key_active_next | key_admit);
      end
      key_pending <= key_pending_next;
      key_active <= key_active_next;
      key_valid <= key_valid_next;

      bist_sample <= bist_start;
      bist_sample_q <= bist_sample;
      bist_pending <= bist_pending_next;
      if (quiet) begin
        if (quiet_count != 2'(QUIET_CYCLES)) begin
          quiet_count <= quiet_count + 2'd1;
        end
      end else begin
        quiet_count <= '0;
      end
      bist_go <= bist_pending & ~bist_go & quiet & quiet_count == 2'(QUIET_CYCLES);
    end
  end

  // BIST waits until the key and ciphertext paths have been idle for a few cycles, so that no
  // functional macro access sits next to the change of A_BIST_EN
  assign quiet = bist_pending & ~bist_busy & ~in_flight_next & ~key_active_next & ~key_tready & ~ct_tready;

  // schedule start and frame tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_start <= 1'b0;
      syn_half <= 1'b0;
      syn_malformed <= 1'b0;
      eval_buf <= 1'b0;
      eval_malformed <= 1'b0;
    end else begin
      syn_start <= ct_beat_last;
      if (ct_beat_last) begin
        syn_half <= parity;
      end
      if (syn_start) begin
        syn_malformed <= ct_malformed;
      end
      if (syn_done) begin
        eval_buf <= syn_half;
        eval_malformed <= syn_malformed;
      end
    end
  end

  assign ct_half = parity;

  // events and status for the register interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_busy <= 1'b0;
      st_bist_running <= 1'b0;
    end else begin
      st_busy <= in_flight_next;
      st_bist_running <= bist_pending | bist_go | bist_busy;
    end
  end

  assign st_key_valid = key_valid;
  assign ev_decap_done = sent;
  assign ev_reject = sent_reject;
  assign ev_key_loaded = key_loaded;
  assign ev_key_error = key_error;
  assign ev_bist_done = bist_finish;

  // unit occupancy, checked against the admission spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_busy <= 1'b0;
      keq_busy <= 1'b0;
      eval_busy <= 1'b0;
    end else begin
      syn_busy <= (syn_busy & ~syn_done) | syn_start;
      keq_busy <= (keq_busy & ~keq_done) | syn_done;
      eval_busy <= (eval_busy & ~eval_done) | keq_done;
    end
  end

  // interlock invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ct_tready & key_tready));
      if (ct_tready && !ct_open && !ct_beat) begin
        assert (key_valid & ~key_pending & ~key_active & ~bist_pending & ~bist_busy);
        assert (gap == '0 && !buf_busy[parity]);
      end
      if (key_tready && !key_active && !key_beat) begin
        assert (~bist_pending & ~bist_busy & ~(|buf_busy));
      end
      if (bist_busy) begin
        assert (~(|buf_busy) & ~ct_tready & ~key_tready & ~key_active & ~key_valid);
      end
      if (key_valid) begin
        assert (~key_pending & ~key_active & ~bist_busy);
      end
      assert (!(syn_start & syn_busy));
      assert (!(syn_done & keq_busy));
      assert (!(keq_done & eval_busy));
    end
  end

endmodule
