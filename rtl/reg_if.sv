module reg_if (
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
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        ev_decap_done,
  input  logic        ev_reject,
  input  logic        ev_key_loaded,
  input  logic        ev_key_error,
  input  logic        ev_bist_done,
  input  logic        st_key_valid,
  input  logic        st_busy,
  input  logic        st_bist_running,
  input  logic        st_bist_done,
  input  logic [6:0]  st_bist_fail,
  output logic        key_load_en
);

  logic [10:0] status_sync;
  logic        core_in_reset;
  logic        irq_level;
  logic        irq_level_sync;
  logic        ctrl_key_load_en;
  logic [4:0]  irq_mask;
  logic [4:0]  irq_mask_sync;
  logic        core_pending;
  logic [1:0]  core_select;
  logic        core_write;
  logic        core_done;
  logic        req;
  logic        ack;
  logic [1:0]  req_select;
  logic        req_write;
  logic [4:0]  req_wdata;
  logic        strobe;
  logic [31:0] core_rdata;
  logic [31:0] ack_rdata;

  // status levels into hclk
  sync_2ff #(
    .WIDTH(11)
  ) u_sync_status (
    .clk(hclk),
    .rst_n(hresetn),
    .d({st_bist_fail, st_bist_done, st_bist_running, st_busy, st_key_valid}),
    .q(status_sync)
  );

  // The raw core reset crosses inverted, so the synchronizer's reset value reads as a running core
  // and a core access in the first hclk cycle after hresetn rises is taken. A core that is still in
  // reset is seen two cycles later and ends that access with ERROR.
  sync_2ff #(
    .WIDTH(1)
  ) u_sync_core_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .d(~core_rst_n),
    .q(core_in_reset)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_sync_irq (
    .clk(hclk),
    .rst_n(hresetn),
    .d(irq_level),
    .q(irq_level_sync)
  );

  // control levels into core_clk
  sync_2ff #(
    .WIDTH(1)
  ) u_sync_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(ctrl_key_load_en),
    .q(key_load_en)
  );

  sync_2ff #(
    .WIDTH(5)
  ) u_sync_mask (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .d(irq_mask),
    .q(irq_mask_sync)
  );

  ahb_regs u_ahb_regs (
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
    .key_valid(status_sync[0]),
    .busy(status_sync[1]),
    .bist_running(status_sync[2]),
    .bist_done(status_sync[3]),
    .bist_fail(status_sync[10:4]),
    .core_in_reset(core_in_reset),
    .irq_level(irq_level_sync),
    .key_load_en(ctrl_key_load_en),
    .irq_mask(irq_mask),
    .core_pending(core_pending),
    .core_select(core_select),
    .core_write(core_write),
    .core_done(core_done),
    .core_rdata(ack_rdata)
  );

  // core access handshake
  hs_req u_hs_req (
    .clk(hclk),
    .rst_n(hresetn),
    .start(core_pending),
    .core_in_reset(core_in_reset),
    .select_in(core_select),
    .write_in(core_write),
    .wdata_in(hwdata[4:0]),
    .ack(ack),
    .req(req),
    .select(req_select),
    .write(req_write),
    .wdata(req_wdata),
    .done(core_done)
  );

  hs_ack u_hs_ack (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .req(req),
    .rdata_in(core_rdata),
    .ack(ack),
    .strobe(strobe),
    .rdata(ack_rdata)
  );

  regs_core u_regs_core (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .ev_decap_done(ev_decap_done),
    .ev_reject(ev_reject),
    .ev_key_loaded(ev_key_loaded),
    .ev_key_error(ev_key_error),
    .ev_bist_done(ev_bist_done),
    .irq_mask(irq_mask_sync),
    .strobe(strobe),
    .select(req_select),
    .write(req_write),
    .wdata(req_wdata),
    .rdata(core_rdata),
    .irq_level(irq_level)
  );

endmodule
