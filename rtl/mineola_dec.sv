module mineola_dec #(
  parameter int HORNER_CELLS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] key_tdata,
  input  logic        key_tvalid,
  input  logic        key_tlast,
  output logic        key_tready,
  input  logic [63:0] ct_tdata,
  input  logic        ct_tvalid,
  input  logic        ct_tlast,
  output logic        ct_tready,
  output logic [63:0] err_tdata,
  output logic        err_tvalid,
  output logic        err_tlast,
  input  logic        err_tready,
  output logic        err_reject,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [6:0]  bist_fail
);

  import mineola_pkg::*;

  localparam int EVAL_CYCLES = ((POSITIONS + HORNER_CELLS - 1) / HORNER_CELLS) * LOCATOR_PAIRS + EVAL_FILL;
  localparam int II = EVAL_CYCLES + EVAL_HANDOFF;

  logic              rst_n;
  logic              test_en;

  // control
  logic              ct_beat;
  logic              ct_beat_last;
  logic              key_offer;
  logic              key_beat;
  logic              key_beat_last;
  logic              ct_half;
  logic              ct_malformed;
  logic              key_load_en;
  logic              key_loaded;
  logic              key_error;
  logic              syn_start;
  logic              syn_half;
  logic              syn_done;
  logic              keq_done;
  logic              eval_buf;
  logic              eval_malformed;
  logic              eval_done;
  logic              bist_request;
  logic              bist_go;
  logic              bist_busy;
  logic              bist_finish;
  logic              ev_decap_done;
  logic              ev_reject;
  logic              ev_key_loaded;
  logic              ev_key_error;
  logic              ev_bist_done;
  logic              st_key_valid;
  logic              st_busy;
  logic              st_bist_running;

  // key bank clients
  logic              e_req;
  logic [8:0]        e_addr;
  logic              e_gnt;
  logic              e_rvalid;
  logic              s_req;
  logic [8:0]        s_addr;
  logic              s_gnt;
  logic              s_rvalid;
  logic              k_req;
  logic [8:0]        k_addr;
  logic              k_gnt;
  logic              k_rvalid;
  logic [255:0]      key_rdata;
  logic              key_we;
  logic [10:0]       key_word;
  logic [63:0]       key_wdata;

  // ciphertext reads
  logic              ct_rd_req;
  logic [3:0]        ct_rd_word;
  logic              ct_rd_half;
  logic              ct_rd_gnt;
  logic              ct_rd_valid;
  logic [63:0]       ct_rd_data;

  // unit results
  logic [767:0]      power_sums;
  logic [791:0]      sigma;
  logic              res_valid;
  logic [9:0]        res_batch;
  logic [HORNER_CELLS-1:0] res_bits;
  logic              deg_ok;
  logic [1:0]        buf_free;
  logic              frame_sent;

  // macro functional ports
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
  logic [1:0]        err_men;
  logic [1:0]        err_wen;
  logic [1:0]        err_ren;
  logic [1:0][7:0]   err_addr;
  logic [1:0][15:0]  err_din;
  logic [1:0][15:0]  err_bm;
  logic [1:0][15:0]  err_dout_q;

  // macro BIST ports
  logic              bist_en;
  logic [6:0]        bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;

  // reset and test controls
  rst_sync u_rst_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n)
  );

  assign test_en = scan_en | test_mode;

  // the chains are stitched after the first global placement
  assign scan_out = '0;

  dec_ctrl #(
    .II(II)
  ) u_ctrl (
    .clk(core_clk),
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

  // input streams
  ct_in u_ct_in (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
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
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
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
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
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

  // decoding units
  syn_array u_syn (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .start(syn_start),
    .half(syn_half),
    .key_req(s_req),
    .key_addr(s_addr),
    .key_gnt(s_gnt),
    .key_rvalid(s_rvalid),
    .key_rdata(key_rdata),
    .ct_rd_req(ct_rd_req),
    .ct_rd_word(ct_rd_word),
    .ct_rd_half(ct_rd_half),
    .ct_rd_gnt(ct_rd_gnt),
    .ct_rd_valid(ct_rd_valid),
    .ct_rd_data(ct_rd_data),
    .done(syn_done),
    .power_sums(power_sums)
  );

  keyeq u_keyeq (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .start(syn_done),
    .power_sums(power_sums),
    .key_req(k_req),
    .key_addr(k_addr),
    .key_gnt(k_gnt),
    .key_rvalid(k_rvalid),
    .key_rdata(key_rdata),
    .done(keq_done),
    .sigma(sigma)
  );

  eval_array #(
    .HORNER_CELLS(HORNER_CELLS)
  ) u_eval (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .start(keq_done),
    .sigma(sigma),
    .key_req(e_req),
    .key_addr(e_addr),
    .key_gnt(e_gnt),
    .key_rvalid(e_rvalid),
    .key_rdata(key_rdata),
    .res_valid(res_valid),
    .res_batch(res_batch),
    .res_bits(res_bits),
    .deg_ok(deg_ok),
    .done(eval_done)
  );

  out_stage #(
    .HORNER_CELLS(HORNER_CELLS)
  ) u_out (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .eval_start(keq_done),
    .eval_buf(eval_buf),
    .eval_malformed(eval_malformed),
    .res_valid(res_valid),
    .res_batch(res_batch),
    .res_bits(res_bits),
    .deg_ok(deg_ok),
    .eval_done(eval_done),
    .buf0_men(err_men[0]),
    .buf0_wen(err_wen[0]),
    .buf0_ren(err_ren[0]),
    .buf0_addr(err_addr[0]),
    .buf0_din(err_din[0]),
    .buf0_bm(err_bm[0]),
    .buf0_dout_q(err_dout_q[0]),
    .buf1_men(err_men[1]),
    .buf1_wen(err_wen[1]),
    .buf1_ren(err_ren[1]),
    .buf1_addr(err_addr[1]),
    .buf1_din(err_din[1]),
    .buf1_bm(err_bm[1]),
    .buf1_dout_q(err_dout_q[1]),
    .err_tdata(err_tdata),
    .err_tvalid(err_tvalid),
    .err_tlast(err_tlast),
    .err_reject(err_reject),
    .err_tready(err_tready),
    .buf_free(buf_free),
    .frame_sent(frame_sent)
  );

  sram_bist u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_en(test_en),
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

  reg_if u_reg_if (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .core_clk(core_clk),
    .core_rst_n_sync(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .ev_decap_done(ev_decap_done),
    .ev_reject(ev_reject),
    .ev_key_loaded(ev_key_loaded),
    .ev_key_error(ev_key_error),
    .ev_bist_done(ev_bist_done),
    .st_key_valid(st_key_valid),
    .st_busy(st_busy),
    .st_bist_running(st_bist_running),
    .st_bist_done(bist_done),
    .st_bist_fail(bist_fail),
    .key_load_en(key_load_en)
  );

  // memories
  ram_key_bank u_key_bank0 (
    .clk(core_clk),
    .test_en(test_en),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(bank_din),
    .bm('1),
    .dout_q(bank_dout_q[0]),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  ram_key_bank u_key_bank1 (
    .clk(core_clk),
    .test_en(test_en),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(bank_din),
    .bm('1),
    .dout_q(bank_dout_q[1]),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  ram_key_bank u_key_bank2 (
    .clk(core_clk),
    .test_en(test_en),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(bank_din),
    .bm('1),
    .dout_q(bank_dout_q[2]),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  ram_key_bank u_key_bank3 (
    .clk(core_clk),
    .test_en(test_en),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(bank_din),
    .bm('1),
    .dout_q(bank_dout_q[3]),
    .bist_en(bist_en),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  ram_ct_buf u_ct_buf (
    .clk(core_clk),
    .test_en(test_en),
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

  ram_err_buf u_err_buf0 (
    .clk(core_clk),
    .test_en(test_en),
    .men(err_men[0]),
    .wen(err_wen[0]),
    .ren(err_ren[0]),
    .addr(err_addr[0]),
    .din(err_din[0]),
    .bm(err_bm[0]),
    .dout_q(err_dout_q[0]),
    .bist_en(bist_en),
    .bist_men(bist_men[5]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[15:0]),
    .bist_bm('1)
  );

  ram_err_buf u_err_buf1 (
    .clk(core_clk),
    .test_en(test_en),
    .men(err_men[1]),
    .wen(err_wen[1]),
    .ren(err_ren[1]),
    .addr(err_addr[1]),
    .din(err_din[1]),
    .bm(err_bm[1]),
    .dout_q(err_dout_q[1]),
    .bist_en(bist_en),
    .bist_men(bist_men[6]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[15:0]),
    .bist_bm('1)
  );

  // functional ports stay quiet around every BIST mode change
  always_ff @(posedge core_clk) begin
    if (rst_n && (bist_go || bist_busy)) begin
      assert (!(|bank_men) && !ct_buf_men && !(|err_men));
    end
  end

  // the output stage agrees with the admission bookkeeping
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (frame_sent == ev_decap_done);
      if (!st_busy) begin
        assert (buf_free == 2'b11);
      end
    end
  end

endmodule
