module loc_store #(
  parameter int BATCHES = 436,
  parameter int COPIES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  input  logic [791:0] sigma,
  output logic         root_run,
  output logic [COPIES-1:0] root_load,
  output logic [COPIES-1:0] root_first,
  output logic [23:0]  root_pair
);

  localparam int PAIRS = 33;
  // root_first rises in this cycle after start, late enough for the first two key reads
  localparam int FIRST_ROUND = 10;
  localparam int START_PHASE = (PAIRS + 2 - FIRST_ROUND) % PAIRS;
  // the store is written this many cycles after start, through two levels of copies of the strobe
  localparam int LOAD_DELAY = 2;
  // the token points here after the write, the pair that the phase then names
  localparam int LOAD_PAIR = PAIRS - 1 - (START_PHASE + LOAD_DELAY) % PAIRS;
  localparam int LOADS = 6;

  logic        busy;
  logic        gclk;
  logic        store_gclk;
  logic [5:0]  phase;
  logic [9:0]  loads;
  logic [9:0]  firsts;
  logic        load_lead;
  logic [LOADS-1:0] load_copy;
  logic        write;
  logic [PAIRS-1:0] token [2];
  logic [23:0] store [PAIRS];
  logic [23:0] selected;

  // phase gives the pair that the token selects: pair 32 - phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      loads <= '0;
      firsts <= '0;
      root_run <= 1'b0;
      root_load <= '0;
      root_first <= '0;
    end else begin
      root_run <= busy;
      root_load <= {COPIES{busy && !start && phase == 6'd32 && loads < 10'(BATCHES)}};
      root_first <= {COPIES{busy && !start && phase == 6'd0 && firsts <= 10'(BATCHES)}};
      if (start) begin
        busy <= 1'b1;
        phase <= 6'(START_PHASE);
        loads <= '0;
        firsts <= '0;
      end else if (busy) begin
        phase <= phase == 6'd32 ? 6'd0 : phase + 6'd1;
        if (phase == 6'd32 && loads < 10'(BATCHES)) begin
          loads <= loads + 10'd1;
        end
        if (phase == 6'd0 && firsts <= 10'(BATCHES)) begin
          firsts <= firsts + 10'd1;
        end
        // the extra first pulse closes the last point, then the token stops
        if (firsts == 10'(BATCHES + 1) && phase == 6'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_gate (
    .clk(clk),
    .enable((start | busy) | !rst_n),
    .test_en(test_en),
    .gclk(gclk)
  );

  // load strobe copies, one per 11 token bits, and the store write enable
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      load_lead <= 1'b0;
      load_copy <= '0;
      write <= 1'b0;
    end else begin
      load_lead <= start;
      load_copy <= {LOADS{load_lead}};
      write <= load_lead;
    end
  end

  clk_gate u_store_gate (
    .clk(clk),
    .enable(write | !rst_n),
    .test_en(test_en),
    .gclk(store_gclk)
  );

  // Coefficient store, written in the load cycle only. sigma holds still until the next
  // key-equation start, long after that cycle.
  always_ff @(posedge store_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        store[i] <= '0;
      end
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        store[i] <= sigma[24 * i +: 24];
      end
    end
  end

  // One-hot read token, one copy per 12-bit half, moving down one pair a cycle. It also turns
  // before the write, so root_pair carries the same stale pairs in the first cycles after start.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        token[h] <= PAIRS'(1) << LOAD_PAIR;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < PAIRS; k++) begin
          if (load_copy[(PAIRS * h + k) * LOADS / (2 * PAIRS)]) begin
            token[h][k] <= k == LOAD_PAIR;
          end else begin
            token[h][k] <= token[h][(k + 1) % PAIRS];
          end
        end
      end
    end
  end

  // read mux, and-or over the token
  always_comb begin
    selected = '0;
    for (int k = 0; k < PAIRS; k++) begin
      for (int h = 0; h < 2; h++) begin
        selected[12 * h +: 12] = selected[12 * h +: 12] | (store[k][12 * h +: 12] & {12{token[h][k]}});
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      root_pair <= '0;
    end else begin
      root_pair <= selected;
    end
  end

endmodule
