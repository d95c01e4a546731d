module reg_if_tb;

  localparam real HCLK_HALF = 10.0;
  localparam real CORE_HALF = 4.35;
  // minimum reset lengths in ns, core_rst_n from 8 core_clk and 4 hclk cycles
  real core_reset_length = 80.0;
  real hclk_reset_length = 80.0;

  initial begin
    if ($value$plusargs("core_reset_ns=%f", core_reset_length)) begin
      $display("core reset length %0.1f ns", core_reset_length);
    end
    if ($value$plusargs("hclk_reset_ns=%f", hclk_reset_length)) begin
      $display("hclk reset length %0.1f ns", hclk_reset_length);
    end
  end

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h010;
  localparam logic [11:0] ADDR_DECAP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_REJECT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_KEY_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h020;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum int {
    RESP_OKAY,
    RESP_ERROR,
    RESP_ABORTED
  } resp_t;

  // clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  int   core_phase_ps;

  always #(HCLK_HALF) hclk = ~hclk;

  initial begin
    if (!$value$plusargs("core_phase_ps=%d", core_phase_ps)) begin
      core_phase_ps = 3100;
    end
    #(real'(core_phase_ps) / 1000.0);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // resets, with the core reset released through two flops as at the top level
  logic       hresetn = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [1:0] core_rst_pipe;
  logic       core_rst_n_sync;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_rst_pipe <= 2'b00;
    end else begin
      core_rst_pipe <= {core_rst_pipe[0], 1'b1};
    end
  end

  assign core_rst_n_sync = core_rst_pipe[1];

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        key_load_en;

  // core-domain stimulus
  logic [4:0] events = '0;
  logic       st_key_valid = 1'b0;
  logic       st_busy = 1'b0;
  logic       st_bist_running = 1'b0;
  logic       st_bist_done = 1'b0;
  logic [6:0] st_bist_fail = '0;

  reg_if dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .core_clk(core_clk),
    .core_rst_n_sync(core_rst_n_sync),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .ev_decap_done(events[0]),
    .ev_reject(events[1]),
    .ev_key_loaded(events[2]),
    .ev_key_error(events[3]),
    .ev_bist_done(events[4]),
    .st_key_valid(st_key_valid),
    .st_busy(st_busy),
    .st_bist_running(st_bist_running),
    .st_bist_done(st_bist_done),
    .st_bist_fail(st_bist_fail),
    .key_load_en(key_load_en)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // event generator
  // Forced bits go out in the core cycle whose edge the handshake strobe is predicted to hit.
  int         event_rate = 0;
  logic [4:0] pulse_bits = '0;
  logic [4:0] collide_bits = '0;
  logic       will_strobe;

  assign will_strobe = dut.u_hs_ack.u_sync_req.meta & ~dut.u_hs_ack.req_sync & core_rst_n_sync;

  always @(posedge core_clk) begin
    logic [4:0] next;
    next = '0;
    for (int i = 0; i < 5; i++) begin
      if ($urandom_range(99) < event_rate) begin
        next[i] = 1'b1;
      end
    end
    next = next | pulse_bits;
    pulse_bits = '0;
    if (will_strobe && collide_bits != 0) begin
      next = next | collide_bits;
      collide_bits = '0;
    end
    events <= next;
  end

  // reference model of the core registers
  logic [4:0]  model_status;
  logic [31:0] model_decap;
  logic [31:0] model_reject;
  logic [15:0] model_key_error;
  int          strobe_count = 0;
  int          collide_hits = 0;
  logic [31:0] strobe_value;

  always @(posedge core_clk or negedge core_rst_n_sync) begin
    logic [4:0] clear;
    if (!core_rst_n_sync) begin
      model_status = '0;
      model_decap = '0;
      model_reject = '0;
      model_key_error = '0;
    end else begin
      clear = '0;
      if (dut.strobe) begin
        strobe_count++;
        case (dut.req_select)
          2'd0: strobe_value = {27'd0, model_status};
          2'd1: strobe_value = model_decap;
          2'd2: strobe_value = model_reject;
          default: strobe_value = {16'd0, model_key_error};
        endcase
        if (dut.req_write && dut.req_select == 2'd0) begin
          clear = dut.req_wdata;
        end
        if ((clear & events) != 0 || (dut.req_select == 2'd1 && events[0])) begin
          collide_hits++;
        end
      end
      model_status = (model_status & ~clear) | events;
      if (events[0]) begin
        model_decap++;
      end
      if (events[1]) begin
        model_reject++;
      end
      if (events[3]) begin
        model_key_error++;
      end
    end
  end

  // protocol monitor, sampled mid-cycle
  // A reset that starts in the very time step of the sample is skipped, because the order of the
  // two within that step is free.
  logic error_first_seen = 1'b0;
  realtime hresetn_fall_time = 0.0;

  always @(negedge hresetn) begin
    hresetn_fall_time = $realtime;
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      if ($realtime > hresetn_fall_time && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
        fail($sformatf("outputs not at reset values during hresetn: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      end
      error_first_seen <= 1'b0;
    end else begin
      if (hreadyout === 1'bx || hresp === 1'bx || irq === 1'bx) begin
        fail("unknown bus output");
      end
      if (error_first_seen && !(hresp && hreadyout)) begin
        fail("first ERROR cycle not followed by the second");
      end
      if (!error_first_seen && hresp && hreadyout) begin
        fail("second ERROR cycle without the first");
      end
      error_first_seen <= hresp & ~hreadyout;
    end
  end

  // bus functional model
  logic hreset_seen = 1'b0;

  always @(negedge hresetn) begin
    hreset_seen = 1'b1;
  end

  task automatic tick();
    @(posedge hclk);
    #1;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Called at posedge + 1 ns. The address phase is driven at once, so two calls in a row overlap
  // the second address phase with the first data phase.
  task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [1:0] trans, input logic [31:0] wdata,
                              output logic [31:0] rdata, output resp_t resp, output int waits);
    resp = RESP_OKAY;
    waits = 0;
    rdata = '0;
    hreset_seen = 1'b0;
    hsel = 1'b1;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      tick();
    end
    tick();
    bus_idle();
    hwdata = wdata;
    if (hreset_seen || !hresetn) begin
      resp = RESP_ABORTED;
      return;
    end
    while (!hreadyout && !hresp) begin
      waits++;
      tick();
      if (hreset_seen || !hresetn) begin
        resp = RESP_ABORTED;
        return;
      end
    end
    if (hresp) begin
      if (hreadyout) begin
        fail("ERROR response without its first cycle");
      end
      tick();
      if (hreset_seen || !hresetn) begin
        resp = RESP_ABORTED;
        return;
      end
      if (!(hresp && hreadyout)) begin
        fail("second ERROR cycle missing");
      end
      resp = RESP_ERROR;
    end
    rdata = hrdata;
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] rdata, output resp_t resp);
    int waits;
    ahb_transfer(1'b0, addr, SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] wdata, output resp_t resp);
    int          waits;
    logic [31:0] rdata;
    ahb_transfer(1'b1, addr, SIZE_WORD, TRANS_NONSEQ, wdata, rdata, resp, waits);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    resp_t       resp;
    read_word(addr, rdata, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: read of 0x%03h gave %s", name, addr, resp.name()));
    end else if (rdata !== expected) begin
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", name, addr, rdata, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input resp_t expected,
                              input string name);
    resp_t resp;
    write_word(addr, wdata, resp);
    if (resp != expected) begin
      fail($sformatf("%s: write of 0x%03h gave %s", name, addr, resp.name()));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input string name);
    logic [31:0] rdata;
    resp_t       resp;
    int          waits;
    int          strobes;
    strobes = strobe_count;
    ahb_transfer(write, addr, size, TRANS_NONSEQ, 32'hFFFF_FFFF, rdata, resp, waits);
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s: 0x%03h size %0d gave %s, expected ERROR", name, addr, size, resp.name()));
    end
    repeat (6) tick();
    if (strobe_count != strobes) begin
      fail($sformatf("%s: an ERROR access reached the core", name));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) tick();
  endtask

  // Reads the three counters and the sticky bits with the events stopped, and checks each read
  // against the model and against exactly one core access.
  logic [4:0] mask_value = '0;
  logic       ctrl_value = 1'b0;

  task automatic check_model(input string name);
    logic [31:0] rdata;
    resp_t       resp;
    int          strobes;
    logic [11:0] addresses[4];
    logic [31:0] expected[4];
    event_rate = 0;
    idle_cycles(4);
    addresses = '{ADDR_DECAP_COUNT, ADDR_REJECT_COUNT, ADDR_KEY_ERROR_COUNT, ADDR_IRQ_STATUS};
    expected = '{model_decap, model_reject, {16'd0, model_key_error}, {27'd0, model_status}};
    foreach (addresses[i]) begin
      strobes = strobe_count;
      read_word(addresses[i], rdata, resp);
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s: read of 0x%03h gave %s", name, addresses[i], resp.name()));
      end else if (rdata !== expected[i]) begin
        fail($sformatf("%s: 0x%03h = 0x%08h, model 0x%08h", name, addresses[i], rdata, expected[i]));
      end
      if (strobe_count != strobes + 1) begin
        fail($sformatf("%s: read of 0x%03h made %0d core accesses", name, addresses[i],
                       strobe_count - strobes));
      end
    end
    idle_cycles(8);
    if (irq !== |(model_status & mask_value)) begin
      fail($sformatf("%s: irq %b, status %05b mask %05b", name, irq, model_status, mask_value));
    end
  endtask

  task automatic set_mask(input logic [4:0] value);
    mask_value = value;
    expect_write(ADDR_IRQ_MASK, {27'h7FF_FFFF, value}, RESP_OKAY, "mask");
  endtask

  task automatic set_ctrl(input logic value);
    ctrl_value = value;
    expect_write(ADDR_CTRL, {31'h7FFF_FFFF, value}, RESP_OKAY, "ctrl");
  endtask

  task automatic pulse_events(input logic [4:0] bits);
    pulse_bits = bits;
    repeat (3) @(posedge core_clk);
  endtask

  // releases hresetn just after an hclk edge, as the fabric does
  task automatic release_hresetn();
    tick();
    hresetn = 1'b1;
  endtask

  task automatic hclk_reset_pulse();
    tick();
    hresetn = 1'b0;
    bus_idle();
    #(hclk_reset_length);
    release_hresetn();
    mask_value = '0;
    ctrl_value = 1'b0;
  endtask

  // register access
  task automatic test_registers();
    logic [31:0] rdata;
    resp_t       resp;
    int          strobes;
    $display("test: registers");
    expect_read(ADDR_ID, 32'h4D43_4445, "id");
    set_ctrl(1'b1);
    expect_read(ADDR_CTRL, 32'd1, "ctrl set");
    repeat (4) @(posedge core_clk);
    if (key_load_en !== 1'b1) begin
      fail("key_load_en did not follow CTRL");
    end
    tick();
    set_ctrl(1'b0);
    expect_read(ADDR_CTRL, 32'd0, "ctrl clear");
    repeat (4) @(posedge core_clk);
    if (key_load_en !== 1'b0) begin
      fail("key_load_en did not drop");
    end
    tick();
    set_mask(5'h1F);
    expect_read(ADDR_IRQ_MASK, 32'h1F, "mask all");
    set_mask(5'h0A);
    expect_read(ADDR_IRQ_MASK, 32'h0A, "mask some");

    // back to back, the read in the data phase of the write
    set_ctrl(1'b1);
    expect_read(ADDR_CTRL, 32'd1, "ctrl forwarded");
    set_mask(5'h15);
    expect_read(ADDR_IRQ_MASK, 32'h15, "mask forwarded");
    expect_read(ADDR_CTRL, 32'd1, "ctrl kept");

    // status levels
    for (int i = 0; i < 16; i++) begin
      @(posedge core_clk);
      st_key_valid = 1'($urandom);
      st_busy = 1'($urandom);
      st_bist_running = 1'($urandom);
      st_bist_done = 1'($urandom);
      st_bist_fail = 7'($urandom);
      @(posedge core_clk);
      idle_cycles(4);
      expect_read(ADDR_STATUS, {27'd0, 1'b0, st_bist_done, st_bist_running, st_busy, st_key_valid}, "status");
      expect_read(ADDR_BIST_RESULT, {23'd0, st_bist_done, 1'b0, st_bist_fail}, "bist result");
    end

    // read-only and unmapped words
    strobes = strobe_count;
    expect_write(ADDR_ID, 32'h0, RESP_OKAY, "id write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "status write");
    expect_write(ADDR_BIST_RESULT, 32'hFFFF_FFFF, RESP_OKAY, "bist result write");
    expect_write(ADDR_DECAP_COUNT, 32'hFFFF_FFFF, RESP_OKAY, "counter write");
    expect_write(ADDR_REJECT_COUNT, 32'hFFFF_FFFF, RESP_OKAY, "counter write");
    expect_write(ADDR_KEY_ERROR_COUNT, 32'hFFFF_FFFF, RESP_OKAY, "counter write");
    expect_write(12'h024, 32'hFFFF_FFFF, RESP_OKAY, "unmapped write");
    expect_write(12'hFFC, 32'hFFFF_FFFF, RESP_OKAY, "unmapped write");
    expect_read(12'h024, 32'd0, "unmapped read");
    expect_read(12'h800, 32'd0, "unmapped read");
    expect_read(12'hFFC, 32'd0, "unmapped read");
    expect_read(ADDR_ID, 32'h4D43_4445, "id kept");
    expect_read(ADDR_CTRL, 32'd1, "ctrl kept");
    expect_read(ADDR_IRQ_MASK, 32'h15, "mask kept");
    if (strobe_count != strobes) begin
      fail("a local or ignored access reached the core");
    end

    // transfers that are not taken
    for (int i = 0; i < 3; i++) begin
      int          waits;
      logic [1:0]  trans;
      trans = (i == 0) ? TRANS_IDLE : TRANS_BUSY;
      ahb_transfer(1'b1, ADDR_CTRL, SIZE_WORD, trans, 32'd0, rdata, resp, waits);
      if (resp != RESP_OKAY || waits != 0) begin
        fail("IDLE or BUSY transfer not answered OKAY at once");
      end
    end
    hsel = 1'b0;
    haddr = ADDR_CTRL;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    tick();
    bus_idle();
    hwdata = '0;
    tick();
    expect_read(ADDR_CTRL, 32'd1, "ctrl after unselected and idle writes");
    tick();
  endtask

  task automatic test_errors();
    $display("test: ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size != SIZE_WORD) begin
        expect_error(1'b1, ADDR_CTRL, 3'(size), "bad size write");
        expect_error(1'b0, ADDR_ID, 3'(size), "bad size read");
        expect_error(1'b0, ADDR_DECAP_COUNT, 3'(size), "bad size core read");
        expect_error(1'b1, ADDR_IRQ_STATUS, 3'(size), "bad size core write");
        expect_error(1'b0, 12'h100, 3'(size), "bad size unmapped");
      end
    end
    expect_read(ADDR_CTRL, 32'd1, "ctrl after bad writes");

    // next transfer in the second ERROR cycle
    begin
      logic [31:0] rdata;
      resp_t       resp;
      int          waits;
      ahb_transfer(1'b1, ADDR_CTRL, 3'b001, TRANS_NONSEQ, 32'd0, rdata, resp, waits);
      if (resp != RESP_ERROR) begin
        fail("halfword write not ERROR");
      end
      expect_read(ADDR_ID, 32'h4D43_4445, "read in second ERROR cycle");
      ahb_transfer(1'b0, ADDR_IRQ_STATUS, 3'b000, TRANS_SEQ, 32'd0, rdata, resp, waits);
      if (resp != RESP_ERROR) begin
        fail("SEQ byte read not ERROR");
      end
      expect_read(ADDR_CTRL, 32'd1, "ctrl unchanged");
    end
    tick();
  endtask

  task automatic test_wait_states();
    logic [31:0] rdata;
    resp_t       resp;
    int          waits;
    int          least;
    int          most;
    $display("test: wait states");
    least = 1000;
    most = 0;
    event_rate = 25;
    for (int i = 0; i < 200; i++) begin
      int strobes;
      strobes = strobe_count;
      ahb_transfer(1'b0, ADDR_DECAP_COUNT + 12'(4 * (i % 3)), SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
      if (resp != RESP_OKAY) begin
        fail("core read not OKAY");
      end
      if (strobe_count != strobes + 1) begin
        fail("core read not exactly one core access");
      end else if (rdata !== strobe_value) begin
        fail($sformatf("core read 0x%08h, model at the access 0x%08h", rdata, strobe_value));
      end
      least = (waits < least) ? waits : least;
      most = (waits > most) ? waits : most;
      if (i % 7 == 0) begin
        idle_cycles(i % 5);
      end
    end
    event_rate = 0;
    if (least < 1) begin
      fail("core read without wait states");
    end
    $display("FIGURE core_read_wait_states min %0d max %0d", least, most);
    check_model("wait states");
    tick();
  endtask

  task automatic test_counters();
    resp_t resp;
    $display("test: counters and sticky bits");
    event_rate = 30;
    repeat (3000) @(posedge core_clk);
    tick();
    check_model("counters");
    expect_write(ADDR_IRQ_STATUS, 32'h0000_0005, RESP_OKAY, "w1c some");
    check_model("w1c some");
    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "w1c all");
    check_model("w1c all");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "sticky cleared");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_events(5'(1 << bit_index));
      tick();
      expect_read(ADDR_IRQ_STATUS, 32'(1 << bit_index), "sticky single");
      expect_write(ADDR_IRQ_STATUS, 32'(1 << bit_index), RESP_OKAY, "w1c single");
      expect_read(ADDR_IRQ_STATUS, 32'd0, "sticky single cleared");
    end
    check_model("single bits");
    tick();
  endtask

  task automatic test_collisions();
    int          hits;
    logic [31:0] previous_count;
    logic [31:0] rdata;
    resp_t       resp;
    $display("test: same-cycle collisions");
    event_rate = 0;
    pulse_events(5'h1F);
    tick();
    check_model("collision setup");

    // clear against a new event of the same bit
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      hits = collide_hits;
      collide_bits = 5'(1 << bit_index);
      expect_write(ADDR_IRQ_STATUS, 32'h1F, RESP_OKAY, "w1c collision");
      if (collide_hits != hits + 1) begin
        fail("collision not placed in the strobe cycle");
      end
      expect_read(ADDR_IRQ_STATUS, 32'(1 << bit_index), "set wins over clear");
      pulse_events(5'h1F);
      tick();
    end

    // counter read in the cycle it increments
    read_word(ADDR_DECAP_COUNT, previous_count, resp);
    hits = collide_hits;
    collide_bits = 5'b00001;
    read_word(ADDR_DECAP_COUNT, rdata, resp);
    if (collide_hits != hits + 1) begin
      fail("counter collision not placed in the strobe cycle");
    end
    if (resp != RESP_OKAY || rdata !== previous_count) begin
      fail($sformatf("counter read in its increment cycle 0x%08h, expected 0x%08h", rdata, previous_count));
    end
    expect_read(ADDR_DECAP_COUNT, previous_count + 1, "counter after collision");
    check_model("collisions");
    tick();
  endtask

  task automatic test_irq();
    $display("test: interrupt masking");
    event_rate = 0;
    expect_write(ADDR_IRQ_STATUS, 32'h1F, RESP_OKAY, "irq clear");
    set_mask(5'h00);
    pulse_events(5'h1F);
    tick();
    check_model("mask none");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      set_mask(5'(1 << bit_index));
      check_model("mask one");
      if (irq !== 1'b1) begin
        fail("irq not raised by its masked-in bit");
      end
      expect_write(ADDR_IRQ_STATUS, 32'(1 << bit_index), RESP_OKAY, "irq w1c");
      tick();
      if (irq !== 1'b0) begin
        fail("irq still high one cycle after the W1C response");
      end
      check_model("mask one cleared");
      if (irq !== 1'b0) begin
        fail("irq not dropped by W1C");
      end
      set_mask(5'h1F & ~5'(1 << bit_index));
      check_model("mask others");
      set_mask(5'(1 << bit_index));
      pulse_events(5'(1 << bit_index));
      tick();
      check_model("mask one again");
      set_mask(5'h00);
      check_model("mask none again");
    end
    expect_write(ADDR_IRQ_STATUS, 32'h1F, RESP_OKAY, "irq clear");
    check_model("irq end");
    tick();
  endtask

  // core reset alone, with a core read already waiting when it starts
  task automatic test_core_reset();
    logic [31:0] rdata;
    resp_t       resp;
    int          waits;
    int          strobes;
    $display("test: core reset");
    set_ctrl(1'b1);
    set_mask(5'h1B);
    pulse_events(5'h1F);
    tick();
    for (int attempt = 0; attempt < 8; attempt++) begin
      event_rate = 20;
      idle_cycles(attempt % 3);
      fork
        begin
          wait (dut.core_pending === 1'b1);
          #(real'(attempt) * 1.3);
          core_rst_n = 1'b0;
        end
      join_none
      strobes = strobe_count;
      ahb_transfer(1'b0, ADDR_DECAP_COUNT, SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
      if (resp != RESP_ERROR) begin
        fail($sformatf("waiting core read ended %s in a core reset", resp.name()));
      end

      // what answers during the reset
      expect_read(ADDR_ID, 32'h4D43_4445, "id in core reset");
      expect_read(ADDR_CTRL, 32'd1, "ctrl in core reset");
      expect_read(ADDR_IRQ_MASK, 32'h1B, "mask in core reset");
      expect_read(ADDR_STATUS, {27'd0, 1'b1, st_bist_done, st_bist_running, st_busy, st_key_valid}, "status in core reset");
      expect_read(ADDR_BIST_RESULT, {23'd0, st_bist_done, 1'b0, st_bist_fail}, "bist result in core reset");
      expect_error(1'b0, ADDR_IRQ_STATUS, SIZE_WORD, "sticky read in core reset");
      expect_error(1'b1, ADDR_IRQ_STATUS, SIZE_WORD, "w1c in core reset");
      expect_error(1'b0, ADDR_DECAP_COUNT, SIZE_WORD, "counter read in core reset");
      expect_error(1'b0, ADDR_REJECT_COUNT, SIZE_WORD, "counter read in core reset");
      expect_error(1'b0, ADDR_KEY_ERROR_COUNT, SIZE_WORD, "counter read in core reset");
      expect_write(ADDR_DECAP_COUNT, 32'd0, RESP_OKAY, "counter write in core reset");
      expect_write(ADDR_CTRL, 32'd1, RESP_OKAY, "ctrl write in core reset");
      if (strobe_count > strobes + 1) begin
        fail("core reset: more than one core access");
      end
      core_rst_n = 1'b1;
      event_rate = 0;
      idle_cycles(6);
      expect_read(ADDR_STATUS, {27'd0, 1'b0, st_bist_done, st_bist_running, st_busy, st_key_valid}, "status after core reset");
      check_model("after core reset");
      if (key_load_en !== 1'b1) begin
        fail("key_load_en not restored after core reset");
      end
      pulse_events(5'h1F);
      tick();
    end
    check_model("core reset end");
  endtask

  // hclk reset alone, and transfers in the first cycle after hresetn rises
  task automatic test_hclk_reset();
    logic [31:0] rdata;
    resp_t       resp;
    int          waits;
    $display("test: hclk reset and first-cycle transfers");
    set_ctrl(1'b1);
    set_mask(5'h1F);
    pulse_events(5'h1F);
    tick();
    check_model("before hclk reset");
    if (irq !== 1'b1) begin
      fail("irq not set before hclk reset");
    end
    for (int kind = 0; kind < 4; kind++) begin
      event_rate = 20;
      tick();
      hresetn = 1'b0;
      bus_idle();
      #(hclk_reset_length);
      tick();
      hresetn = 1'b1;
      mask_value = '0;
      ctrl_value = 1'b0;
      case (kind)
        0: begin
          expect_write(ADDR_CTRL, 32'd1, RESP_OKAY, "first-cycle ctrl write");
          expect_read(ADDR_CTRL, 32'd1, "ctrl after first-cycle write");
          ctrl_value = 1'b1;
        end
        1: begin
          ahb_transfer(1'b0, ADDR_DECAP_COUNT, SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
          if (resp != RESP_OKAY || rdata !== strobe_value) begin
            fail($sformatf("first-cycle core read %s 0x%08h, model 0x%08h", resp.name(), rdata, strobe_value));
          end
        end
        2: begin
          expect_write(ADDR_IRQ_STATUS, 32'h0000_0001, RESP_OKAY, "first-cycle w1c");
        end
        default: begin
          expect_read(ADDR_ID, 32'h4D43_4445, "first-cycle id read");
          expect_read(ADDR_IRQ_MASK, 32'd0, "mask after hclk reset");
          expect_read(ADDR_CTRL, 32'd0, "ctrl after hclk reset");
        end
      endcase
      event_rate = 0;
      check_model("after hclk reset");
      repeat (4) @(posedge core_clk);
      if (key_load_en !== ctrl_value) begin
        fail("key_load_en does not follow CTRL after hclk reset");
      end
      tick();
    end
  endtask

  // reset sweep over one core access
  // The reset starts at an offset from the address phase that steps through every phase of both
  // clocks and every step of the handshake. The model checks the counts afterwards.
  int step_hits[3][6];
  int outcomes[3][3];
  int applied[3][3];

  task automatic sweep_trial(input int which, input int kind, input real offset);
    logic [31:0] rdata;
    resp_t       resp;
    int          waits;
    int          strobes;
    int          strobes_done;
    logic [31:0] value_at_strobe;
    logic [4:0]  clear_mask;
    int          strobes_at_reset;
    bit          reset_started;
    bit          reset_over;
    logic [4:0]  trial_mask;
    logic        trial_ctrl;

    trial_mask = 5'($urandom);
    trial_ctrl = 1'($urandom);
    if (mask_value != trial_mask) begin
      set_mask(trial_mask);
    end
    if (ctrl_value != trial_ctrl) begin
      set_ctrl(trial_ctrl);
    end
    clear_mask = 5'($urandom);
    event_rate = 20;
    idle_cycles($urandom_range(2));
    reset_started = 1'b0;
    reset_over = 1'b0;
    strobes = strobe_count;
    fork
      begin
        int bin;
        #(offset);
        if (!dut.core_pending && !dut.req && strobe_count == strobes) begin
          bin = 0;
        end else if (dut.core_pending && !dut.req) begin
          bin = 1;
        end else if (dut.req && strobe_count == strobes) begin
          bin = 2;
        end else if (dut.req) begin
          bin = 3;
        end else if (dut.ack) begin
          bin = 4;
        end else begin
          bin = 5;
        end
        step_hits[which][bin]++;
        strobes_at_reset = strobe_count;
        reset_started = 1'b1;
        if (which != 1) begin
          hresetn = 1'b0;
        end
        if (which != 0) begin
          core_rst_n = 1'b0;
        end
        if (which == 1) begin
          #(core_reset_length);
          core_rst_n = 1'b1;
        end else begin
          #(hclk_reset_length);
          core_rst_n = 1'b1;
          if (hclk) begin
            @(negedge hclk);
          end
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
        reset_over = 1'b1;
      end
    join_none

    if (kind == 0) begin
      ahb_transfer(1'b0, ADDR_DECAP_COUNT, SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
    end else begin
      ahb_transfer(1'b1, ADDR_IRQ_STATUS, SIZE_WORD, TRANS_NONSEQ, {27'd0, clear_mask}, rdata, resp, waits);
    end
    strobes_done = strobe_count - strobes;
    value_at_strobe = strobe_value;
    outcomes[which][resp]++;
    applied[which][resp] += strobes_done;

    // outcome of the interrupted access
    case (resp)
      RESP_OKAY: begin
        if (strobes_done != 1) begin
          fail($sformatf("sweep %0d/%0d at %0.1f: OKAY after %0d core accesses", which, kind, offset, strobes_done));
        end else if (kind == 0 && rdata !== value_at_strobe) begin
          fail($sformatf("sweep %0d/%0d at %0.1f: read 0x%08h, model 0x%08h", which, kind, offset, rdata, value_at_strobe));
        end
      end
      RESP_ERROR: begin
        if (which == 0) begin
          fail($sformatf("sweep %0d/%0d at %0.1f: ERROR in an hclk reset", which, kind, offset));
        end
      end
      default: begin
        if (which == 1) begin
          fail($sformatf("sweep %0d/%0d at %0.1f: transfer lost in a core reset", which, kind, offset));
        end
      end
    endcase

    // the first transfer after hresetn rises is a core read
    if (which != 1) begin
      wait (reset_started);
      wait (hresetn === 1'b1);
      if (strobe_count - strobes > 1) begin
        fail($sformatf("sweep %0d/%0d at %0.1f: interrupted access applied twice", which, kind, offset));
      end
      mask_value = '0;
      ctrl_value = 1'b0;
      strobes = strobe_count;
      ahb_transfer(1'b0, ADDR_REJECT_COUNT, SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
      if (resp != RESP_OKAY || strobe_count != strobes + 1 || rdata !== strobe_value) begin
        fail($sformatf("sweep %0d/%0d at %0.1f: first-cycle read %s 0x%08h, model 0x%08h", which, kind,
                       offset, resp.name(), rdata, strobe_value));
      end
    end
    wait (reset_over);

    // a core-only reset: retry until the register interface sees the core running
    if (which == 1) begin
      int attempts;
      attempts = 0;
      tick();
      do begin
        strobes = strobe_count;
        ahb_transfer(1'b0, ADDR_REJECT_COUNT, SIZE_WORD, TRANS_NONSEQ, '0, rdata, resp, waits);
        attempts++;
        if (resp == RESP_OKAY && (strobe_count != strobes + 1 || rdata !== strobe_value)) begin
          fail($sformatf("sweep %0d/%0d at %0.1f: read after core reset 0x%08h, model 0x%08h", which, kind,
                         offset, rdata, strobe_value));
        end
      end while (resp != RESP_OKAY && attempts < 10);
      if (resp != RESP_OKAY) begin
        fail("no OKAY core access after core reset");
      end
    end

    // nothing but the one OKAY follow-up reaches a core that has been reset
    if (which != 0 && strobe_count != strobes_at_reset + 1) begin
      fail($sformatf("sweep %0d/%0d at %0.1f: %0d core accesses after the core reset started", which, kind, offset,
                     strobe_count - strobes_at_reset));
    end

    expect_read(ADDR_CTRL, {31'd0, ctrl_value}, "ctrl after sweep reset");
    expect_read(ADDR_IRQ_MASK, {27'd0, mask_value}, "mask after sweep reset");
    check_model($sformatf("sweep %0d/%0d at %0.1f", which, kind, offset));
  endtask

  task automatic test_sweeps();
    string names[3];
    names = '{"hresetn alone", "core_rst_n alone", "both together"};
    $display("test: reset sweeps");
    for (int which = 0; which < 3; which++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (real offset = 0.0; offset < 240.0; offset += 0.9) begin
          sweep_trial(which, kind, offset);
        end
      end
    end
    for (int which = 0; which < 3; which++) begin
      $display("FIGURE sweep_bins %-17s idle %4d waiting %4d req %4d accessed %4d ack %4d done %4d", names[which],
               step_hits[which][0], step_hits[which][1], step_hits[which][2], step_hits[which][3], step_hits[which][4], step_hits[which][5]);
      $display("FIGURE sweep_outcomes %-17s OKAY %4d ERROR %4d (%0d applied) aborted %4d (%0d applied)", names[which],
               outcomes[which][RESP_OKAY], outcomes[which][RESP_ERROR], applied[which][RESP_ERROR],
               outcomes[which][RESP_ABORTED], applied[which][RESP_ABORTED]);
      for (int bin = 1; bin < 5; bin++) begin
        if (step_hits[which][bin] == 0) begin
          fail($sformatf("%s: handshake step %0d never hit by the reset", names[which], bin));
        end
      end
    end
  endtask

  initial begin
    logic [31:0] rdata;
    resp_t       resp;
    int          waits;

    // power-up: core reset released first, then a write in the first hclk cycle
    #(core_reset_length + 17.0);
    core_rst_n = 1'b1;
    #(40.0);
    release_hresetn();
    set_ctrl(1'b1);
    expect_read(ADDR_CTRL, 32'd1, "first-cycle write after power-up");
    check_model("power-up");

    test_registers();
    test_errors();
    test_wait_states();
    test_counters();
    test_collisions();
    test_irq();
    test_core_reset();
    test_hclk_reset();
    test_sweeps();

    $display("FIGURE core_accesses %0d collisions %0d", strobe_count, collide_hits);
    if (errors != 0) begin
      $fatal(1, "reg_if_tb FAILED with %0d errors", errors);
    end
    $display("reg_if_tb PASSED");
    $finish;
  end

  initial begin
    #(50ms);
    $fatal(1, "reg_if_tb timed out");
  end

endmodule
