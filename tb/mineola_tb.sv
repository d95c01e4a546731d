module mineola_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int KEY_WORDS = 1776;
  localparam int RECORD_WORDS = 72;
  localparam int MAX_RECORDS = 128;
  localparam int CASE_WORDS = RECORD_WORDS * MAX_RECORDS;
  localparam int ERROR_BEATS = 55;
  localparam logic [63:0] EMPTY = '1;

  // evaluation alone takes ceil(3488 / 8) x 33 cycles, so no first beat can follow a TLAST sooner
  localparam int EVALUATION_CYCLES = 436 * 33;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h010;
  localparam logic [11:0] ADDR_DECAP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_REJECT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_KEY_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4D43_4445;

  localparam int VALID = 0;
  localparam int REJECTED = 1;
  localparam int ANY = 2;
  localparam int LENGTH = 3;

  localparam int DECAP_DONE = 0;
  localparam int REJECT = 1;
  localparam int KEY_LOADED = 2;
  localparam int KEY_ERROR = 3;
  localparam int BIST_DONE = 4;

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime CORE_DRIVE = 1.0;
  localparam realtime AHB_DRIVE = 2.0;

  // ports
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic [63:0] key_tdata = 0;
  logic        key_tvalid = 0;
  logic        key_tlast = 0;
  logic        key_tready;
  logic [63:0] ct_tdata = 0;
  logic        ct_tvalid = 0;
  logic        ct_tlast = 0;
  logic        ct_tready;
  logic [63:0] err_tdata;
  logic        err_tvalid;
  logic        err_tlast;
  logic        err_tready = 1;
  logic        err_reject;
  logic        hclk = 0;
  logic        hresetn = 1;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 0;
  wire         hready;
  logic [31:0] hwdata = 0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        bist_start = 0;
  logic        bist_done;
  logic [6:0]  bist_fail;

  // single slave on the bus
  assign hready = hreadyout;

  mineola_dec dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .key_tdata  (key_tdata),
    .key_tvalid (key_tvalid),
    .key_tlast  (key_tlast),
    .key_tready (key_tready),
    .ct_tdata   (ct_tdata),
    .ct_tvalid  (ct_tvalid),
    .ct_tlast   (ct_tlast),
    .ct_tready  (ct_tready),
    .err_tdata  (err_tdata),
    .err_tvalid (err_tvalid),
    .err_tlast  (err_tlast),
    .err_tready (err_tready),
    .err_reject (err_reject),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // run settings
  string   test_name = "";
  string   case_folder = "tests/cases";
  int      seed = 1;
  realtime core_period = 8.7;
  realtime hclk_phase = 5.31;
  longint  watchdog_cycles = 0;
  longint  cycle = 0;
  bit      clocks_running = 0;
  bit      files_loaded = 0;
  bit      finished = 0;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  bit verbose = 0;

  function automatic void note(string message);
    if (verbose) $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1;
      $display("cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endfunction

  // test data
  logic [63:0] key_words0 [KEY_WORDS + 1];
  logic [63:0] key_words1 [KEY_WORDS + 1];
  logic [63:0] case_words0 [CASE_WORDS];
  logic [63:0] case_words1 [CASE_WORDS];
  int          record_count [2];
  int          partner [2][MAX_RECORDS];

  function automatic logic [63:0] key_word(int set, int index);
    return set == 0 ? key_words0[index] : key_words1[index];
  endfunction

  function automatic logic [63:0] case_word(int set, int record, int index);
    return set == 0 ? case_words0[record * RECORD_WORDS + index] : case_words1[record * RECORD_WORDS + index];
  endfunction

  function automatic int frame_length(int set, int record);
    return int'(case_word(set, record, 0)[7:0]);
  endfunction

  function automatic bit expected_reject(int set, int record);
    return case_word(set, record, 0)[8];
  endfunction

  function automatic int expected_weight(int set, int record);
    return int'(case_word(set, record, 0)[27:16]);
  endfunction

  function automatic bit same_ciphertext(int set, int record, int other, int other_record);
    int length = frame_length(set, record);
    if (frame_length(other, other_record) != length) return 0;
    for (int beat = 0; beat < length && beat < 16; beat++)
      if (case_word(set, record, 1 + beat) != case_word(other, other_record, 1 + beat)) return 0;
    return 1;
  endfunction

  task automatic require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot read %s", path));
    else $fclose(handle);
  endtask

  task automatic load_files();
    string path;
    foreach (key_words0[i]) begin key_words0[i] = EMPTY; key_words1[i] = EMPTY; end
    foreach (case_words0[i]) begin case_words0[i] = EMPTY; case_words1[i] = EMPTY; end

    path = {case_folder, "/key_0.hex"};
    require_file(path);
    $readmemh(path, key_words0);
    path = {case_folder, "/key_1.hex"};
    require_file(path);
    $readmemh(path, key_words1);
    path = {case_folder, "/cases_0.hex"};
    require_file(path);
    $readmemh(path, case_words0);
    path = {case_folder, "/cases_1.hex"};
    require_file(path);
    $readmemh(path, case_words1);

    for (int set = 0; set < 2; set++) begin
      if (key_word(set, KEY_WORDS - 1) === EMPTY || key_word(set, KEY_WORDS) !== EMPTY)
        fail($sformatf("key_%0d.hex does not hold exactly %0d words", set, KEY_WORDS));
      record_count[set] = 0;
      while (record_count[set] < MAX_RECORDS && case_word(set, record_count[set], 0) !== EMPTY)
        record_count[set]++;
      if (record_count[set] == 0) fail($sformatf("cases_%0d.hex holds no record", set));
      for (int record = 0; record < record_count[set]; record++) check_record(set, record);
    end

    for (int set = 0; set < 2; set++)
      for (int record = 0; record < record_count[set]; record++) begin
        partner[set][record] = -1;
        for (int other = 0; other < record_count[1 - set]; other++)
          if (partner[set][record] < 0 && same_ciphertext(set, record, 1 - set, other)) partner[set][record] = other;
      end
  endtask

  // a record must agree with itself before it can judge the design
  task automatic check_record(int set, int record);
    int length = frame_length(set, record);
    int weight = 0;
    logic [63:0] header = case_word(set, record, 0);
    for (int beat = 0; beat < ERROR_BEATS; beat++) weight += $countones(case_word(set, record, 17 + beat));
    if (header === EMPTY || header[63:28] != 0 || length < 1 || length > 16 || weight != expected_weight(set, record)
        || (!expected_reject(set, record) && (weight != 64 || length != 12)) || case_word(set, record, 17 + 54)[63:32] != 0)
      fail($sformatf("cases_%0d.hex record %0d is inconsistent (header %h, weight of vector %0d)", set, record, header, weight));
  endtask

  function automatic bit case_fits(int set, int record, int kind, int length, bit both_sets);
    bit fits;
    case (kind)
      VALID: fits = frame_length(set, record) == 12 && !expected_reject(set, record);
      REJECTED: fits = frame_length(set, record) == 12 && expected_reject(set, record);
      ANY: fits = frame_length(set, record) == 12;
      default: fits = frame_length(set, record) == length;
    endcase
    return fits && (!both_sets || partner[set][record] >= 0);
  endfunction

  // the nth fitting record, counted round the file, or the last one for nth = -1
  function automatic int find_case(int set, int kind, int length, int nth, bit both_sets);
    int fitting = 0;
    int found = -1;
    for (int record = 0; record < record_count[set]; record++)
      if (case_fits(set, record, kind, length, both_sets)) fitting++;
    if (fitting == 0) return -1;
    nth = nth < 0 ? fitting - 1 : nth % fitting;
    for (int record = 0; record < record_count[set] && found < 0; record++)
      if (case_fits(set, record, kind, length, both_sets)) begin
        if (nth == 0) found = record;
        nth--;
      end
    return found;
  endfunction

  function automatic int pick_case(int set, int kind, int length, int nth, bit both_sets = 0);
    int record = find_case(set, kind, length, nth, both_sets);
    if (record < 0) fail($sformatf("cases_%0d.hex has no record of kind %0d, length %0d%s", set, kind, length,
                                   both_sets ? ", present in both case files" : ""));
    return record;
  endfunction

  // clocks
  initial begin
    wait (clocks_running);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
    join
  end

  // model of what the block must show
  typedef struct {
    int     set;
    int     record;
    longint tlast_cycle;
    longint low_at_tlast;
  } frame_t;

  frame_t  pending [$];
  realtime last_core_edge = 0.0;
  realtime last_hclk_edge = 0.0;
  int      core_reset_edges = 0;
  int      core_release_edges = 100;
  bit      core_checking = 0;
  bit      stream_abort = 0;

  int      loaded_key = -1;
  bit      load_enable = 0;
  bit      key_frame_open = 0;
  int      key_beats = 0;
  longint  key_offer_cycle = -1;
  int      key_driver_set = 0;
  bit      key_fired = 0;
  int      key_frames_done = 0;

  bit      ct_frame_open = 0;
  int      ct_beats = 0;
  int      ct_driver_set = 0;
  int      ct_driver_record = 0;
  int      ct_frame_set = 0;
  bit      ct_fired = 0;
  bit      ct_ready_seen = 0;
  bit      ct_paused = 0;
  bit      ct_resume = 0;
  longint  last_tlast_cycle = -1;
  longint  tlast_intervals [$];
  realtime tlast_times [$];
  int      in_flight = 0;
  int      frames_admitted = 0;

  int      error_beat = 0;
  int      error_weight = 0;
  bit      error_held = 0;
  logic [63:0] held_data = 0;
  logic    held_last = 0;
  logic    held_reject = 0;
  longint  ready_low_cycles = 0;
  longint  low_at_last_done = 0;
  longint  last_done_cycle = -1;
  int      frames_done = 0;
  int      latency = -1;
  int      latencies_seen = 0;

  bit      bist_done_seen = 0;
  longint  bist_request_cycle = -1;
  int      bist_runs = 0;
  bit      bist_model_done = 0;

  int      decap_count = 0;
  int      reject_count = 0;
  int      key_error_count = 0;
  logic [4:0] sticky = 0;
  logic [4:0] irq_mask = 0;

  task automatic clear_core_model();
    pending.delete();
    in_flight = 0;
    ct_frame_open = 0;
    ct_beats = 0;
    key_frame_open = 0;
    key_beats = 0;
    key_offer_cycle = -1;
    loaded_key = -1;
    last_tlast_cycle = -1;
    error_beat = 0;
    error_weight = 0;
    error_held = 0;
    bist_request_cycle = -1;
    bist_model_done = 0;
    bist_done_seen = 0;
    decap_count = 0;
    reject_count = 0;
    key_error_count = 0;
    sticky = 0;
    frames_admitted = 0;
  endtask

  always @(negedge core_rst_n) if (core_checking) begin
    clear_core_model();
    stream_abort = 1;
  end

  always @(negedge hresetn) if (core_checking) begin
    load_enable = 0;
    irq_mask = 0;
  end

  // core clock checks; the bench drives inputs CORE_DRIVE after each edge
  always @(posedge core_clk) begin
    bit key_fire;
    bit ct_fire;
    bit error_fire;
    key_fire = key_tvalid && key_tready;
    ct_fire = ct_tvalid && ct_tready;
    error_fire = err_tvalid && err_tready;
    last_core_edge = $realtime;

    if (!core_rst_n) begin
      if (core_checking && core_reset_edges >= 1 && (key_tready || ct_tready || err_tvalid))
        fail("key_tready, ct_tready or err_tvalid high during core reset");
      core_reset_edges++;
      core_release_edges = 0;
      key_fire = 0;
      ct_fire = 0;
      error_fire = 0;
    end else if (core_checking) begin
      core_reset_edges = 0;
      if (core_release_edges < 100) core_release_edges++;
      if (core_release_edges <= 3 && (key_fire || ct_fire))
        fail("a stream beat was taken while the core was leaving reset");
      check_key_stream(key_fire);
      check_ct_stream(ct_fire);
      check_error_stream(error_fire);
      check_bist();
      if (!err_tready) ready_low_cycles++;
    end

    key_fired = key_fire;
    ct_fired = ct_fire;
    ct_ready_seen = core_rst_n && ct_tready;
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) fail($sformatf("watchdog: %s not finished", test_name));
    cycle++;
  end

  task automatic check_key_stream(bit fire);
    if (!fire) return;
    if (!key_frame_open) begin
      if (!load_enable) fail("key beat taken with KEY_LOAD_EN clear");
      if (in_flight != 0 || ct_frame_open) fail("key frame started with a ciphertext frame in flight");
      if (bist_request_cycle >= 0) fail("key frame started while BIST was pending or running");
      key_frame_open = 1;
      key_beats = 0;
      loaded_key = -1;
    end
    key_beats++;
    if (key_tlast) begin
      note($sformatf("key frame of %0d beats ends", key_beats));
      key_frame_open = 0;
      key_offer_cycle = -1;
      key_frames_done++;
      if (key_beats == KEY_WORDS) begin
        loaded_key = key_driver_set;
        sticky[KEY_LOADED] = 1;
      end else begin
        key_error_count++;
        sticky[KEY_ERROR] = 1;
      end
    end
  endtask

  task automatic check_ct_stream(bit fire);
    if (ct_frame_open && !ct_tready) fail("ct_tready fell inside a frame");
    if (!fire) return;
    if (!ct_frame_open) begin
      if (loaded_key < 0) fail("ciphertext admitted while the key is invalid");
      if (key_frame_open) fail("ciphertext admitted during a key frame");
      if (key_offer_cycle >= 0 && cycle > key_offer_cycle + 2) fail("ciphertext admitted after a key frame was offered");
      if (bist_request_cycle >= 0 && cycle > bist_request_cycle + 3) fail("ciphertext admitted after bist_start");
      if (in_flight > 1) fail("ciphertext admitted before the frame two ahead sent its last error beat");
      if (last_tlast_cycle >= 0 && cycle - last_tlast_cycle < EVALUATION_CYCLES)
        fail($sformatf("ciphertext admitted %0d cycles after the previous TLAST", cycle - last_tlast_cycle));
      ct_frame_open = 1;
      ct_beats = 0;
      ct_frame_set = loaded_key;
      in_flight++;
      frames_admitted++;
    end
    ct_beats++;
    if (ct_tlast) begin
      frame_t frame;
      frame.set = ct_frame_set;
      frame.record = ct_frame_set == ct_driver_set ? ct_driver_record : partner[ct_driver_set][ct_driver_record];
      frame.tlast_cycle = cycle;
      frame.low_at_tlast = ready_low_cycles;
      if (frame.record < 0)
        fail($sformatf("no expected error vector for this ciphertext under key %0d", ct_frame_set));
      if (ct_beats != frame_length(ct_driver_set, ct_driver_record)) fail("ciphertext frame length differs from its record");
      pending.push_back(frame);
      note($sformatf("ciphertext TLAST, key %0d record %0d", frame.set, frame.record));
      if (last_tlast_cycle >= 0) tlast_intervals.push_back(cycle - last_tlast_cycle);
      tlast_times.push_back($realtime);
      last_tlast_cycle = cycle;
      ct_frame_open = 0;
    end
  endtask

  task automatic check_error_stream(bit fire);
    if (error_held && (!err_tvalid || err_tdata !== held_data || err_tlast !== held_last || err_reject !== held_reject))
      fail("error stream changed while err_tready was low");
    if (err_tvalid && pending.size() == 0) fail("err_tvalid with no decapsulation pending");
    if (fire && pending.size() != 0) begin
      frame_t frame = pending[0];
      logic [63:0] expected = case_word(frame.set, frame.record, 17 + error_beat);
      if (err_tdata !== expected)
        fail($sformatf("error beat %0d of key %0d record %0d is %h, expected %h", error_beat, frame.set, frame.record,
                       err_tdata, expected));
      if (err_tlast !== (error_beat == ERROR_BEATS - 1)) fail($sformatf("err_tlast wrong on beat %0d", error_beat));
      if (err_reject !== expected_reject(frame.set, frame.record))
        fail($sformatf("err_reject is %b on beat %0d of key %0d record %0d", err_reject, error_beat, frame.set, frame.record));
      error_weight += $countones(err_tdata);
      error_beat++;
      if (error_beat == ERROR_BEATS) finish_frame(frame);
    end
    error_held = err_tvalid && !err_tready;
    held_data = err_tdata;
    held_last = err_tlast;
    held_reject = err_reject;
  endtask

  task automatic finish_frame(frame_t frame);
    longint low_at_start = last_done_cycle > frame.tlast_cycle ? low_at_last_done : frame.low_at_tlast;
    int frame_latency = int'(cycle - frame.tlast_cycle);
    if (error_weight != expected_weight(frame.set, frame.record)) fail("error vector weight differs from its record");
    void'(pending.pop_front());
    note($sformatf("error frame of key %0d record %0d ends", frame.set, frame.record));
    in_flight--;
    decap_count++;
    sticky[DECAP_DONE] = 1;
    if (expected_reject(frame.set, frame.record)) begin
      reject_count++;
      sticky[REJECT] = 1;
    end
    if (ready_low_cycles == low_at_start) begin
      $display("FIGURE latency_cycles %0d", frame_latency);
      if (latency >= 0 && frame_latency != latency)
        fail($sformatf("latency %0d differs from %0d earlier in this run", frame_latency, latency));
      latency = frame_latency;
      latencies_seen++;
    end
    error_beat = 0;
    error_weight = 0;
    frames_done++;
    last_done_cycle = cycle;
    low_at_last_done = ready_low_cycles;
  endtask

  task automatic check_bist();
    if (bist_done && !bist_done_seen) begin
      if (bist_request_cycle < 0) fail("bist_done rose without a request");
      if (in_flight != 0 || ct_frame_open || key_frame_open) fail("BIST finished with a frame in flight");
      if (bist_fail !== 0) fail($sformatf("bist_fail is %b", bist_fail));
      note("bist_done rises");
      bist_request_cycle = -1;
      bist_model_done = 1;
      loaded_key = -1;
      sticky[BIST_DONE] = 1;
      bist_runs++;
    end
    if (!bist_done && bist_done_seen && bist_request_cycle < 0) fail("bist_done fell without a new request");
    if (bist_done && bist_fail !== 0) fail("bist_fail changed while bist_done is high");
    bist_done_seen = bist_done;
  endtask

  // AHB side
  bit          ahb_checking = 0;
  int          ahb_reset_edges = 0;
  bit          ahb_ready_seen = 1;
  bit          ahb_response_seen = 0;
  logic [31:0] ahb_data_seen = 0;
  bit          irq_seen = 0;
  bit          error_first_cycle = 0;

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
    if (!hresetn) begin
      if (ahb_checking && ahb_reset_edges >= 1 && (!hreadyout || hresp || irq))
        fail("hreadyout low, hresp or irq high during hresetn");
      ahb_reset_edges++;
      error_first_cycle = 0;
    end else begin
      ahb_reset_edges = 0;
      if (ahb_checking) begin
        if (error_first_cycle && !(hresp && hreadyout)) fail("ERROR response not completed in its second cycle");
        if (!error_first_cycle && hresp && hreadyout) fail("ERROR response without its first cycle");
      end
      error_first_cycle = hresp && !hreadyout;
    end
    ahb_ready_seen = hreadyout;
    ahb_response_seen = hresp;
    ahb_data_seen = hrdata;
    irq_seen = irq;
  end

  // transfers for the AHB master, run pipelined
  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
  } response_t;

  transfer_t ahb_transfers [8];
  response_t ahb_responses [8];
  bit        ahb_aborted = 0;
  bit        ahb_presented = 0;

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] data = 0, logic [2:0] size = 3'd2,
                                         logic [1:0] trans = 2'b10, bit select = 1);
    transfer_t value;
    value.select = select;
    value.trans = trans;
    value.write = write;
    value.address = address;
    value.size = size;
    value.data = data;
    return value;
  endfunction

  task automatic drive_address(int index, int count);
    if (index < count) begin
      hsel = ahb_transfers[index].select;
      htrans = ahb_transfers[index].trans;
      hwrite = ahb_transfers[index].write;
      haddr = ahb_transfers[index].address;
      hsize = ahb_transfers[index].size;
    end else begin
      hsel = 0;
      htrans = 0;
      hwrite = 0;
      haddr = 0;
      hsize = 0;
    end
  endtask

  // one master process serves every caller; it starts at once, so a caller at an edge plus AHB_DRIVE gets that cycle
  bit ahb_start = 0;
  int ahb_count = 0;

  initial forever begin
    wait (ahb_start);
    ahb_execute(ahb_count);
    ahb_start = 0;
  end

  task automatic ahb_run(int count);
    ahb_count = count;
    ahb_start = 1;
    wait (!ahb_start);
  endtask

  task automatic ahb_execute(int count);
    int address_index = 0;
    int data_index = -1;
    int waits = 0;
    ahb_aborted = 0;
    ahb_presented = 1;
    drive_address(0, count);
    while (address_index < count || data_index >= 0) begin
      @(posedge hclk);
      #(AHB_DRIVE);
      if (!hresetn) begin
        ahb_aborted = 1;
        drive_address(count, count);
        break;
      end
      if (ahb_ready_seen) begin
        if (data_index >= 0) begin
          ahb_responses[data_index].data = ahb_data_seen;
          ahb_responses[data_index].error = ahb_response_seen;
        end
        data_index = address_index < count ? address_index : -1;
        if (data_index >= 0) hwdata = ahb_transfers[data_index].write ? ahb_transfers[data_index].data : next_random();
        address_index++;
        drive_address(address_index, count);
        waits = 0;
      end else begin
        waits++;
        if (waits > 200) fail("hreadyout held low for 200 hclk cycles");
      end
    end
    ahb_presented = 0;
  endtask

  task automatic ahb_single(bit write, logic [11:0] address, logic [31:0] data, output response_t response,
                            input logic [2:0] size = 3'd2);
    ahb_transfers[0] = transfer(write, address, data, size);
    ahb_run(1);
    response = ahb_responses[0];
    response.aborted = ahb_aborted;
    if (ahb_aborted) begin
      response.error = 0;
      response.data = 0;
    end
  endtask

  task automatic note_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_CTRL) load_enable = data[0];
    if (address == ADDR_IRQ_MASK) irq_mask = data[4:0];
    if (address == ADDR_IRQ_STATUS) sticky &= ~data[4:0];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    response_t response;
    ahb_single(1, address, data, response);
    if (response.error || response.aborted) fail($sformatf("write to %h got ERROR", address));
    note_write(address, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    response_t response;
    ahb_single(0, address, 0, response);
    if (response.error || response.aborted) fail($sformatf("read of %s got ERROR", what));
    else if ((response.data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h%s", what, response.data, expected,
                     mask == '1 ? "" : $sformatf(" in bits %h", mask)));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    response_t response;
    ahb_single(write, address, 32'hFFFF_FFFF, response, size);
    if (!response.error) fail($sformatf("%s did not get ERROR", what));
  endtask

  // while a BIST request waits, KEY_VALID, BIST_RUNNING and BIST_DONE may change at the moment BIST starts
  function automatic logic [31:0] status_mask();
    return bist_request_cycle >= 0 ? 32'hFFFF_FFF2 : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] expected_status();
    return {27'b0, 1'b0, bist_model_done, 1'b0, in_flight != 0, loaded_key >= 0};
  endfunction

  task automatic check_counters();
    expect_register(ADDR_DECAP_COUNT, decap_count, "DECAP_COUNT");
    expect_register(ADDR_REJECT_COUNT, reject_count, "REJECT_COUNT");
    expect_register(ADDR_KEY_ERROR_COUNT, key_error_count, "KEY_ERROR_COUNT");
  endtask

  // status and irq cross two-flop synchronizers, so they are judged once settled
  bit settle_start = 0;

  initial forever begin
    wait (settle_start);
    check_after_settling();
    settle_start = 0;
  end

  task automatic check_settled();
    settle_start = 1;
    wait (!settle_start);
  endtask

  task automatic check_after_settling();
    hclk_cycles(8);
    expect_register(ADDR_STATUS, expected_status(), "STATUS", status_mask());
    expect_register(ADDR_IRQ_STATUS, sticky, "IRQ_STATUS");
    check_counters();
    hclk_cycles(6);
    if (irq_seen !== |(sticky & irq_mask)) fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_MASK %b", irq_seen, sticky, irq_mask));
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(AHB_DRIVE);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  task automatic core_cycles_until(longint target);
    while (cycle < target) @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  // stream drivers, one process each
  bit key_start = 0;
  int key_request_set = 0;
  int key_request_beats = 0;
  int key_request_gap = 0;
  bit ct_start = 0;
  int ct_request_set = 0;
  int ct_request_record = 0;
  int ct_request_gap = 0;
  int ct_request_pause = -1;

  initial forever begin
    wait (key_start);
    drive_key(key_request_set, key_request_beats, key_request_gap);
    key_start = 0;
  end

  initial forever begin
    wait (ct_start);
    drive_ciphertext(ct_request_set, ct_request_record, ct_request_gap, ct_request_pause);
    ct_start = 0;
  end

  task automatic send_key(int set, int beats, int gap_percent = 0);
    key_request_set = set;
    key_request_beats = beats;
    key_request_gap = gap_percent;
    key_start = 1;
    wait (!key_start);
  endtask

  task automatic send_ciphertext(int set, int record, int gap_percent = 0, int pause_after = -1);
    ct_request_set = set;
    ct_request_record = record;
    ct_request_gap = gap_percent;
    ct_request_pause = pause_after;
    ct_start = 1;
    wait (!ct_start);
  endtask

  task automatic drive_key(int set, int beats, int gap_percent);
    key_driver_set = set;
    for (int beat = 0; beat < beats && !stream_abort; beat++) begin
      while (gap_percent != 0 && random_below(100) < gap_percent) begin
        key_tvalid = 0;
        core_cycles(1);
      end
      key_tdata = beat < KEY_WORDS ? key_word(set, beat) : {next_random(), next_random()};
      key_tlast = beat == beats - 1;
      key_tvalid = 1;
      if (beat == 0 && load_enable && !key_frame_open && key_offer_cycle < 0) key_offer_cycle = cycle;
      do core_cycles(1); while (!key_fired && !stream_abort);
    end
    key_tvalid = 0;
    key_tlast = 0;
  endtask

  task automatic drive_ciphertext(int set, int record, int gap_percent, int pause_after);
    int beats = frame_length(set, record);
    ct_driver_set = set;
    ct_driver_record = record;
    for (int beat = 0; beat < beats && !stream_abort; beat++) begin
      if (beat == pause_after) begin
        ct_tvalid = 0;
        ct_paused = 1;
        wait (ct_resume || stream_abort);
        ct_paused = 0;
        ct_resume = 0;
        core_cycles(1);
      end
      while (beat != 0 && gap_percent != 0 && random_below(100) < gap_percent) begin
        ct_tvalid = 0;
        core_cycles(1);
      end
      ct_tdata = case_word(set, record, 1 + beat);
      ct_tlast = beat == beats - 1;
      ct_tvalid = 1;
      do core_cycles(1); while (!ct_fired && !stream_abort);
    end
    ct_tvalid = 0;
    ct_tlast = 0;
  endtask

  task automatic wait_frames_done(int count);
    while (frames_done < count) core_cycles(1);
  endtask

  task automatic wait_bist_done();
    while (!bist_model_done) core_cycles(1);
  endtask

  task automatic request_bist();
    bist_start = 1;
    bist_request_cycle = cycle;
    note("bist_start rises");
    bist_model_done = 0;
    core_cycles(3);
    bist_start = 0;
  endtask

  task automatic load_key(int set, int gap_percent = 0);
    int previous = key_frames_done;
    send_key(set, KEY_WORDS, gap_percent);
    while (key_frames_done == previous && !stream_abort) core_cycles(1);
    if (loaded_key != set && !stream_abort) fail($sformatf("key %0d was not loaded", set));
  endtask

  // resets
  task automatic away_from_core_edge();
    realtime remaining = last_core_edge + core_period - $realtime;
    if (remaining < 0.6 || $realtime - last_core_edge < 0.6) #1.0;
  endtask

  task automatic away_from_hclk_edge();
    realtime remaining = last_hclk_edge + HCLK_PERIOD - $realtime;
    if (remaining < 0.6 || $realtime - last_hclk_edge < 0.6) #1.0;
  endtask

  task automatic assert_core_reset();
    away_from_core_edge();
    core_rst_n = 0;
  endtask

  // the shortest legal reset: 8 core_clk and 4 hclk rising edges
  task automatic release_core_reset();
    fork
      repeat (8) @(posedge core_clk);
      repeat (4) @(posedge hclk);
    join
    #0.7;
    away_from_core_edge();
    core_rst_n = 1;
  endtask

  task automatic assert_ahb_reset();
    away_from_hclk_edge();
    hresetn = 0;
    drive_address(0, 0);
  endtask

  // released just after an hclk edge, as the fabric does
  task automatic release_ahb_reset();
    repeat (4) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    release_core_reset();
  endtask

  task automatic power_on();
    bit ahb_last = random_below(2) == 1;
    core_checking = 1;
    ahb_checking = 1;
    fork
      begin
        if (ahb_last) repeat (2 + random_below(3)) @(posedge hclk);
        release_ahb_reset();
        expect_register(ADDR_ID, ID_VALUE, "ID in the first cycle after hresetn");
      end
      release_core_reset();
    join
    stream_abort = 0;
    hclk_cycles(8);
  endtask

  task automatic enable_key_loading();
    write_register(ADDR_CTRL, 1);
    core_cycles(6);
  endtask

  task automatic finish_run();
    if (pending.size() != 0 || in_flight != 0 || ct_frame_open || key_frame_open)
      fail("frames still in flight at the end of the run");
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic test_basic();
    response_t response;
    int valid;
    int rejected;
    watchdog_cycles = 70_000;
    power_on();

    expect_register(ADDR_CTRL, 0, "CTRL after reset");
    expect_register(ADDR_IRQ_MASK, 0, "IRQ_MASK after reset");
    expect_register(ADDR_BIST_RESULT, 0, "BIST_RESULT after reset");
    check_settled();
    expect_register(12'h024, 0, "unused address 0x024");
    expect_register(12'hFFC, 0, "unused address 0xFFC");
    write_register(12'h024, 32'hFFFF_FFFF);
    expect_register(12'h024, 0, "unused address 0x024 after a write");
    write_register(ADDR_ID, 0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");

    // register pipeline: write, read back, another write in one burst
    ahb_transfers[0] = transfer(1, ADDR_IRQ_MASK, 32'hFFFF_FFF5);
    ahb_transfers[1] = transfer(0, ADDR_IRQ_MASK);
    ahb_transfers[2] = transfer(1, ADDR_CTRL, 32'hFFFF_FFFE);
    ahb_transfers[3] = transfer(0, ADDR_CTRL);
    ahb_transfers[4] = transfer(0, ADDR_ID);
    ahb_transfers[5] = transfer(1, ADDR_CTRL, 32'h1, 3'd2, 2'b00);
    ahb_transfers[6] = transfer(1, ADDR_CTRL, 32'h1, 3'd2, 2'b10, 0);
    ahb_transfers[7] = transfer(0, ADDR_CTRL);
    ahb_run(8);
    for (int index = 0; index < 8; index++)
      if (ahb_responses[index].error) fail($sformatf("transfer %0d of the burst got ERROR", index));
    if (ahb_responses[1].data !== 32'h15) fail($sformatf("IRQ_MASK reads %h in a burst", ahb_responses[1].data));
    if (ahb_responses[3].data !== 0 || ahb_responses[7].data !== 0) fail("CTRL changed by a cleared bit, IDLE or unselected write");
    if (ahb_responses[4].data !== ID_VALUE) fail("ID wrong after writes in a burst");
    irq_mask = 5'h15;

    // sizes other than a word
    expect_error(1, ADDR_IRQ_MASK, 3'd0, "byte write");
    expect_error(1, ADDR_IRQ_MASK, 3'd1, "halfword write");
    expect_error(0, ADDR_CTRL, 3'd3, "doubleword read");
    expect_error(0, ADDR_DECAP_COUNT, 3'd1, "halfword counter read");
    expect_register(ADDR_IRQ_MASK, 32'h15, "IRQ_MASK after refused writes");

    // key frame held back while loading is disabled
    fork
      send_key(0, KEY_WORDS);
      begin
        core_cycles(60);
        if (key_frames_done != 0 || key_frame_open) fail("key frame taken with KEY_LOAD_EN clear");
        write_register(ADDR_CTRL, 1);
      end
    join
    while (key_frames_done == 0) core_cycles(1);
    if (loaded_key != 0) fail("key 0 not loaded");
    write_register(ADDR_IRQ_MASK, 32'h1F);
    check_settled();
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, sticky, "IRQ_STATUS after writing zero");
    write_register(ADDR_IRQ_STATUS, 32'h4);
    write_register(ADDR_IRQ_MASK, 32'h02);
    check_settled();

    // one valid and one rejected ciphertext back to back
    valid = pick_case(0, VALID, 12, 0);
    rejected = pick_case(0, REJECTED, 12, -1);
    fork
      begin
        send_ciphertext(0, valid, 10);
        send_ciphertext(0, rejected);
      end
      begin
        while (pending.size() == 0) core_cycles(1);
        core_cycles(2000);
        check_settled();
        wait_frames_done(1);
        core_cycles(20);
        check_settled();
        write_register(ADDR_DECAP_COUNT, 0);
        expect_register(ADDR_DECAP_COUNT, 1, "DECAP_COUNT after a write");
      end
    join
    wait_frames_done(2);
    core_cycles(20);
    check_settled();
    write_register(ADDR_IRQ_STATUS, 32'h1);
    check_settled();
    write_register(ADDR_IRQ_STATUS, 32'h1E);
    check_settled();
  endtask

  task automatic test_malformed();
    int records [4];
    watchdog_cycles = 95_000;
    power_on();
    enable_key_loading();
    load_key(0);

    // a long frame, then a short one into the same buffer half, whose missing words must read as zero
    records[0] = pick_case(0, LENGTH, 16, 0);
    records[1] = pick_case(0, VALID, 12, 1);
    records[2] = pick_case(0, LENGTH, 1, 0);
    records[3] = pick_case(0, LENGTH, 13, 0);
    for (int index = 0; index < 4; index++) send_ciphertext(0, records[index], 15);
    wait_frames_done(4);
    core_cycles(20);
    check_settled();
    if (latencies_seen != 4) fail("not every malformed frame gave a latency");
  endtask

  task automatic test_workload();
    int frames = 4;
    watchdog_cycles = 95_000;
    power_on();
    enable_key_loading();
    load_key(0);

    for (int index = 0; index < frames; index++) send_ciphertext(0, pick_case(0, VALID, 12, index));
    wait_frames_done(frames);
    if (tlast_intervals.size() != frames - 1) fail("workload intervals not measured");
    for (int index = 1; index < tlast_intervals.size(); index++)
      if (tlast_intervals[index] != tlast_intervals[0]) fail("back-to-back frames are not evenly spaced");
    $display("FIGURE decap_interval_cycles %0d", tlast_intervals[tlast_intervals.size() - 1]);
    $display("FIGURE steady_start_ns %0d", longint'(tlast_times[1]));
    $display("FIGURE steady_end_ns %0d", longint'(tlast_times[frames - 1]));
    core_cycles(20);
    check_settled();
  endtask

  task automatic test_keyload();
    int first;
    int second;
    int third;
    int common;
    watchdog_cycles = 120_000;
    power_on();
    write_register(ADDR_IRQ_MASK, 32'h0C);
    enable_key_loading();
    first = pick_case(0, REJECTED, 12, 0);
    second = pick_case(0, VALID, 12, 4);
    third = pick_case(1, VALID, 12, 1);
    common = pick_case(1, ANY, 12, 0, 1);

    // a ciphertext waits through two key frames of the wrong length
    fork
      send_ciphertext(0, first);
      begin
        send_key(0, KEY_WORDS - 1, 2);
        core_cycles(20);
        if (loaded_key >= 0 || frames_admitted != 0) fail("short key frame made the key valid");
        check_settled();
        write_register(ADDR_IRQ_STATUS, 32'h8);
        // 2,048 beats past the frame length, so a beat count that wraps instead of stopping ends on 1,776
        send_key(0, 2048 + KEY_WORDS);
        core_cycles(20);
        if (loaded_key >= 0 || frames_admitted != 0) fail("long key frame made the key valid");
        check_settled();
        load_key(0);
      end
    join

    // a key frame offered behind one frame in flight and one partly received, then a ciphertext that must wait for it
    fork
      begin
        send_ciphertext(0, second, 0, 5);
        send_ciphertext(1, third);
      end
      begin
        while (!ct_paused) core_cycles(1);
        fork
          load_key(1, 3);
          begin
            core_cycles(300);
            if (key_frame_open || key_frames_done != 3) fail("key frame started during ciphertext traffic");
            ct_resume = 1;
          end
        join
      end
    join
    if (frames_done != 2) fail("key frame loaded before the frames in flight finished");
    check_settled();

    // both streams offered in one cycle while admission is open
    for (int wait_cycles = 0; wait_cycles < 20_000 && !ct_ready_seen; wait_cycles++) core_cycles(1);
    fork
      send_ciphertext(1, common);
      load_key(0);
    join
    wait_frames_done(4);
    core_cycles(20);
    check_settled();
    if (latencies_seen != 4) fail("a latency is missing");
  endtask

  task automatic test_stall();
    int records [3];
    longint release_cycle;
    watchdog_cycles = 100_000;
    power_on();
    enable_key_loading();
    load_key(0);
    records[0] = pick_case(0, VALID, 12, 1);
    records[1] = pick_case(0, LENGTH, 11, 0);
    records[2] = pick_case(0, VALID, 12, 2);
    err_tready = 0;

    // the third frame needs the first frame's error buffer
    fork
      for (int index = 0; index < 3; index++) send_ciphertext(0, records[index]);
      begin
        while (!err_tvalid) core_cycles(1);
        release_cycle = cycle + 16_000;
        core_cycles_until(release_cycle - 300);
        if (frames_admitted != 2) fail("third frame admitted while the first waits in its error buffer");
        if (!err_tvalid) fail("no error frame waiting during the stall");
        check_settled();
        core_cycles_until(release_cycle);
        while (frames_done < 2) begin
          err_tready = random_below(4) != 0;
          core_cycles(1);
        end
        err_tready = 1;
      end
    join
    wait_frames_done(3);
    core_cycles(20);
    check_settled();
    if (latencies_seen != 1) fail("the frame after the stall gave no latency");
  endtask

  task automatic test_bist();
    int first;
    int second;
    watchdog_cycles = 200_000;
    power_on();
    write_register(ADDR_IRQ_MASK, 32'h10);
    enable_key_loading();
    load_key(0);
    first = pick_case(0, VALID, 12, 5);
    second = pick_case(0, REJECTED, 12, 1);

    // requested with a frame in flight and another offered
    send_ciphertext(0, first);
    core_cycles(1000);
    fork
      send_ciphertext(0, second);
      begin
        request_bist();
        core_cycles(200);
        check_settled();
        wait_bist_done();
      end
    join_any
    core_cycles(20);
    check_settled();
    expect_register(ADDR_BIST_RESULT, 32'h100, "BIST_RESULT after BIST");
    write_register(ADDR_IRQ_STATUS, 32'h10);

    // requested during a key frame, then a key frame offered while BIST runs
    fork
      load_key(0, 5);
      begin
        while (!key_frame_open || key_beats < 800) core_cycles(1);
        request_bist();
      end
    join
    if (bist_model_done) fail("BIST finished during the key frame");
    core_cycles(40);
    hclk_cycles(3);
    expect_register(ADDR_STATUS, 32'h4, "STATUS while BIST runs");
    load_key(0);
    if (bist_runs != 2) fail("key frame taken while BIST ran");
    wait_frames_done(2);
    core_cycles(20);
    check_settled();
    expect_register(ADDR_BIST_RESULT, 32'h100, "BIST_RESULT at the end");
    if (latencies_seen != 2) fail("a latency is missing");
  endtask

  // events that the counters see: one-beat key frames, each a key error
  task automatic key_errors(int count);
    for (int index = 0; index < count; index++) begin
      int previous = key_frames_done;
      send_key(0, 1);
      while (key_frames_done == previous) core_cycles(1);
    end
    core_cycles(4);
  endtask

  // measures a counter read that crosses to the core, in ns from its address phase
  task automatic read_span(output realtime span);
    realtime start = $realtime;
    expect_register(ADDR_KEY_ERROR_COUNT, key_error_count, "KEY_ERROR_COUNT");
    span = $realtime - start;
    note($sformatf("a counter read takes %0.1f ns", span));
  endtask

  task automatic test_reset_core();
    response_t response;
    realtime span;
    int first;
    int second;
    int third;
    watchdog_cycles = 130_000;
    power_on();
    write_register(ADDR_IRQ_MASK, 32'h1F);
    enable_key_loading();
    load_key(0);
    first = pick_case(0, VALID, 12, 3);
    second = pick_case(0, REJECTED, 12, 2);
    third = pick_case(0, VALID, 12, 5);

    // reset with one frame done and one in flight
    fork
      begin
        send_ciphertext(0, first);
        send_ciphertext(0, second);
      end
      begin
        wait_frames_done(1);
        core_cycles(100 + random_below(200));
        check_counters();
      end
    join
    // both streams offered from the first cycle after the reset
    fork
      begin
        core_reset_pulse();
        stream_abort = 0;
        fork
          send_ciphertext(0, third);
          load_key(0);
        join
      end
      begin
        hclk_cycles(1);
        ahb_single(0, ADDR_DECAP_COUNT, 0, response);
        if (!response.error) fail("counter read during core reset did not get ERROR");
      end
    join
    expect_register(ADDR_CTRL, 1, "CTRL after core reset");
    expect_register(ADDR_IRQ_MASK, 32'h1F, "IRQ_MASK after core reset");
    wait_frames_done(2);
    core_cycles(20);
    check_settled();

    // a long core reset shows in STATUS
    assert_core_reset();
    hclk_cycles(6);
    expect_register(ADDR_STATUS, 32'h10, "STATUS during core reset");
    expect_error(0, ADDR_IRQ_STATUS, 3'd2, "IRQ_STATUS read during core reset");
    expect_error(1, ADDR_IRQ_STATUS, 3'd2, "IRQ_STATUS write during core reset");
    release_core_reset();
    stream_abort = 0;
    core_cycles(4);
    check_settled();

    // a core reset in test mode, which passes the port straight to the core, with the streams idle
    test_mode = 1;
    core_cycles(4);
    core_reset_pulse();
    stream_abort = 0;
    core_cycles(8);
    test_mode = 0;
    core_cycles(4);
    check_settled();

    // reset placed in every part of a counter read
    key_errors(3);
    read_span(span);
    for (realtime offset = 0.0; offset < span + 2.0 * HCLK_PERIOD; offset += 3.7) begin
      int previous = key_error_count;
      key_errors(previous == 0 ? 3 : 2);
      previous = key_error_count;
      fork
        ahb_single(0, ADDR_KEY_ERROR_COUNT, 0, response);
        begin
          wait (ahb_presented);
          #(offset);
          core_reset_pulse();
        end
      join
      if (!response.error && response.data !== previous)
        fail($sformatf("KEY_ERROR_COUNT read %0d across a core reset, expected %0d or ERROR", response.data, previous));
      stream_abort = 0;
      hclk_cycles(4);
      expect_register(ADDR_KEY_ERROR_COUNT, 0, "KEY_ERROR_COUNT after core reset");
      key_errors(1);
      expect_register(ADDR_KEY_ERROR_COUNT, 1, "KEY_ERROR_COUNT one event after core reset");
    end
    check_settled();
  endtask

  task automatic test_reset_ahb();
    response_t response;
    realtime span;
    int first;
    int second;
    watchdog_cycles = 80_000;
    power_on();
    write_register(ADDR_IRQ_MASK, 32'h1F);
    enable_key_loading();
    load_key(0);
    first = pick_case(0, REJECTED, 12, 1);
    second = pick_case(0, VALID, 12, 2);

    // hresetn between the two frames' ends: the core goes on
    fork
      begin
        send_ciphertext(0, first);
        send_ciphertext(0, second);
      end
      begin
        wait_frames_done(1);
        core_cycles(50 + random_below(300));
        assert_ahb_reset();
        hsel = 1;
        htrans = 2'b10;
        hwrite = 1;
        haddr = ADDR_IRQ_MASK;
        hsize = 3'd2;
        hwdata = 32'h1F;
        hclk_cycles(3);
        drive_address(0, 0);
        hclk_cycles(1);
        hresetn = 1;
        expect_register(ADDR_CTRL, 0, "CTRL in the first cycle after hresetn");
        expect_register(ADDR_IRQ_MASK, 0, "IRQ_MASK after hresetn");
        check_settled();
      end
    join
    wait_frames_done(2);
    core_cycles(20);
    check_settled();

    // hresetn placed in every part of a counter read
    enable_key_loading();
    key_errors(1);
    read_span(span);
    for (realtime offset = 0.0; offset < span + 2.0 * HCLK_PERIOD; offset += 3.7) begin
      fork
        ahb_single(0, ADDR_KEY_ERROR_COUNT, 0, response);
        begin
          wait (ahb_presented);
          #(offset);
          assert_ahb_reset();
        end
      join
      if (!response.aborted && (response.error || response.data !== key_error_count))
        fail("KEY_ERROR_COUNT read wrong just before hresetn");
      release_ahb_reset();
      expect_register(ADDR_KEY_ERROR_COUNT, key_error_count, "KEY_ERROR_COUNT in the first cycle after hresetn");
      write_register(ADDR_CTRL, 1);
      core_cycles(6);
      key_errors(2);
      expect_register(ADDR_KEY_ERROR_COUNT, key_error_count, "KEY_ERROR_COUNT after hresetn");
    end
    check_settled();
  endtask

  task automatic test_reset_both();
    response_t response;
    realtime span;
    int first;
    int second;
    watchdog_cycles = 80_000;
    power_on();
    write_register(ADDR_IRQ_MASK, 32'h1F);
    enable_key_loading();
    load_key(0);
    first = pick_case(0, VALID, 12, 4);
    second = pick_case(0, REJECTED, 12, -1);

    // both resets with a frame in flight, released in either order
    send_ciphertext(0, first);
    core_cycles(3000 + random_below(3000));
    fork
      begin
        assert_core_reset();
        release_core_reset();
      end
      begin
        assert_ahb_reset();
        release_ahb_reset();
        expect_register(ADDR_CTRL, 0, "CTRL in the first cycle after both resets");
      end
    join
    stream_abort = 0;
    check_settled();
    fork
      send_ciphertext(0, second);
      begin
        core_cycles(40);
        if (frames_admitted != 0) fail("ciphertext admitted without a key after both resets");
        enable_key_loading();
        load_key(0);
      end
    join
    wait_frames_done(1);
    core_cycles(20);
    check_settled();

    // both resets placed in every part of a counter read
    read_span(span);
    for (realtime offset = 0.0; offset < span + 2.0 * HCLK_PERIOD; offset += 3.7) begin
      int previous;
      write_register(ADDR_CTRL, 1);
      core_cycles(6);
      key_errors(3);
      previous = key_error_count;
      fork
        ahb_single(0, ADDR_KEY_ERROR_COUNT, 0, response);
        begin
          wait (ahb_presented);
          #(offset);
          fork
            begin
              assert_core_reset();
              release_core_reset();
            end
            begin
              assert_ahb_reset();
              release_ahb_reset();
              expect_register(ADDR_IRQ_MASK, 0, "IRQ_MASK in the first cycle after both resets");
            end
          join
        end
      join
      if (!response.aborted && (response.error || response.data !== previous))
        fail("KEY_ERROR_COUNT read wrong just before both resets");
      stream_abort = 0;
      hclk_cycles(4);
      expect_register(ADDR_KEY_ERROR_COUNT, 0, "KEY_ERROR_COUNT after both resets");
    end
    check_settled();
  endtask

  initial begin
    realtime period_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    hclk_phase = 3.17 + real'(random_below(1000)) * 0.0137;
    // both resets fall before the first clock edge, so that the random start state is cleared by
    // the asynchronous resets and not first clocked through the logic
    #0.5;
    core_rst_n = 0;
    hresetn = 0;
    clocks_running = 1;
    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    load_files();
    if (!(test_name inside {"basic", "malformed", "workload", "keyload", "stall", "bist", "reset_core", "reset_ahb",
                            "reset_both"}))
      fail($sformatf("unknown test '%s'", test_name));
    files_loaded = 1;
  end

  // one process per run keeps each one small to compile
  initial begin wait (files_loaded); if (test_name == "basic") begin test_basic(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "malformed") begin test_malformed(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "workload") begin test_workload(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "keyload") begin test_keyload(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "stall") begin test_stall(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "bist") begin test_bist(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "reset_core") begin test_reset_core(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "reset_ahb") begin test_reset_ahb(); finish_run(); end end
  initial begin wait (files_loaded); if (test_name == "reset_both") begin test_reset_both(); finish_run(); end end
endmodule
