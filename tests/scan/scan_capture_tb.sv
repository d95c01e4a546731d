`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam int SHOWN = 10;

  logic       clock = 0;
  logic       scan_enable = 1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  mineola_dec dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .key_tdata(64'd0),
    .key_tvalid(1'b0),
    .key_tlast(1'b0),
    .key_tready(),
    .ct_tdata(64'd0),
    .ct_tvalid(1'b0),
    .ct_tlast(1'b0),
    .ct_tready(),
    .err_tdata(),
    .err_tvalid(),
    .err_tlast(),
    .err_tready(1'b0),
    .err_reject(),
    .hclk(clock),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hready(1'b1),
    .hwdata(32'd0),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .irq(),
    .scan_en(scan_enable),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail()
  );

  // the tester drives both clocks from one 25 MHz source
  always #(PERIOD / 2) clock = ~clock;

  logic flop_d [];
  logic flop_q [];
  logic gate_enable [];

  `include "scan_capture_netlist.svh"

  int    offset [CHAINS];
  int    longest = 0;
  bit    pattern [CHAINS][];
  logic  shifted [FLOPS];
  logic  captured [FLOPS];
  int    seed;
  int    shift_errors = 0;
  int    unknown_enables = 0;
  int    held_loaded = 0;
  int    known_mismatches [$];
  int    unknown_mismatches [$];
  int    mismatches [$];
  string classes [4] = '{"closed RTL gate", "closed inferred gate", "open gate", "no gate"};
  int    flops [4] = '{default: 0};
  int    observable [4] = '{default: 0};
  int    hidden [4] = '{default: 0};
  int    unknown [4] = '{default: 0};
  int    wrong [4] = '{default: 0};

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  function automatic string gate_text(int flop);
    int gate = FLOP_GATE[flop];
    for (int outer = gate; outer >= 0; outer = GATE_OUTER[outer]) begin
      if (gate_enable[outer] === 1'b0) begin
        gate = outer;
        break;
      end
    end
    return gate < 0 ? "no gate" : $sformatf("gate %s, GATE %s", GATE_NAME[gate], bit_text(gate_enable[gate]));
  endfunction

  initial begin
    flop_d = new[FLOPS];
    flop_q = new[FLOPS];
    gate_enable = new[GATES];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      offset[chain] = chain == 0 ? 0 : offset[chain - 1] + CHAIN_LENGTH[chain - 1];
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest];
      for (int edge_index = 0; edge_index < longest; edge_index++) begin
        pattern[chain][edge_index] = bit'($urandom);
      end
    end

    // shift in, with each bit set a quarter period after the edge before
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clock);
      #(PERIOD / 4);
    end
    scan_in = '0;

    // flop i of a chain holds the bit that entered i edges before the last
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        shifted[offset[chain] + position] = pattern[chain][longest - 1 - position] ^ FLOP_INVERTED_IN[offset[chain] + position];
      end
    end

    // capture, with scan_en low for three quarters of a period before the edge
    scan_enable = 0;
    #(PERIOD / 2 + PERIOD / 8);
    sample_cells();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_q[flop] !== shifted[flop]) begin
        shift_errors++;
      end
    end
    @(posedge clock);
    #(PERIOD / 4);
    scan_enable = 1;

    // shift out, the last flop of each chain first
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      if (edge_index > 0) begin
        @(posedge clock);
        #(PERIOD / 4);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index < CHAIN_LENGTH[chain]) begin
          int flop;
          flop = offset[chain] + CHAIN_LENGTH[chain] - 1 - edge_index;
          captured[flop] = scan_out[chain] ^ FLOP_INVERTED_OUT[flop];
        end
      end
    end

    // expectations
    for (int flop = 0; flop < FLOPS; flop++) begin
      int closed;
      bit unknown_enable;
      int class_index;
      logic expected;

      // the gate nearest the flop that is closed, if any
      closed = -1;
      unknown_enable = 0;
      for (int gate = FLOP_GATE[flop]; gate >= 0; gate = GATE_OUTER[gate]) begin
        if (gate_enable[gate] === 1'b0) begin
          closed = closed < 0 ? gate : closed;
        end else if (gate_enable[gate] !== 1'b1) begin
          unknown_enable = 1;
        end
      end
      if (closed >= 0) begin
        class_index = GATE_INFERRED[closed] ? 1 : 0;
        expected = flop_q[flop];
      end else begin
        class_index = FLOP_GATE[flop] >= 0 ? 2 : 3;
        expected = flop_d[flop];
        if (unknown_enable) begin
          unknown_enables++;
        end
      end
      flops[class_index]++;
      if ($isunknown(flop_d[flop])) begin
        unknown[class_index]++;
      end else if (flop_d[flop] !== flop_q[flop]) begin
        observable[class_index]++;
      end else begin
        hidden[class_index]++;
      end

      // a loaded flop with an unknown D is skipped
      if (closed < 0 && (unknown_enable || $isunknown(expected))) begin
        continue;
      end
      if (captured[flop] !== expected) begin
        wrong[class_index]++;
        if (closed >= 0 && captured[flop] === flop_d[flop]) begin
          held_loaded++;
        end
        if ($isunknown(flop_d[flop])) begin
          unknown_mismatches.push_back(flop);
        end else begin
          known_mismatches.push_back(flop);
        end
      end
    end

    // flops with a known D first
    mismatches = {known_mismatches, unknown_mismatches};
    for (int index = 0; index < SHOWN && index < mismatches.size(); index++) begin
      int flop;
      flop = mismatches[index];
      $display("mismatch: %s (%s) held %s, D %s, captured %s", FLOP_NAME[flop], gate_text(flop),
               bit_text(flop_q[flop]), bit_text(flop_d[flop]), bit_text(captured[flop]));
    end
    for (int index = 0; index < 4; index++) begin
      $display("class %s: %0d flops, %0d observable, %0d not observable, %0d unknown D, %0d wrong",
               classes[index], flops[index], observable[index], hidden[index], unknown[index], wrong[index]);
    end
    $display("shift-in errors: %0d", shift_errors);
    $display("unknown enables: %0d", unknown_enables);
    $display("held flops that loaded: %0d", held_loaded);
    if (wrong.sum() != 0 || shift_errors != 0 || unknown_enables != 0 ||
        observable[0] == 0 || observable[1] == 0 || observable[2] == 0) begin
      $display("CAPTURE FAIL");
      $error("capture check failed");
    end else begin
      $display("CAPTURE PASS: %0d flops over %0d edges", FLOPS, 2 * longest);
    end
    $finish;
  end

endmodule
