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
  // the ring is loaded this many cycles after start, through two levels of copies of the strobe
  localparam int LOAD_DELAY = 2;
  localparam int LEADS = 6;

  logic        busy;
  logic        gclk;
  logic [5:0]  phase;
  logic [9:0]  loads;
  logic [9:0]  firsts;
  logic [LEADS-1:0]   load_lead;
  logic [2*PAIRS-1:0] load_copy;
  logic [23:0] ring [PAIRS];

  // phase gives the pair in ring[0]: pair 32 - phase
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
        // the extra first pulse closes the last point, then the ring stops
        if (firsts == 10'(BATCHES + 1) && phase == 6'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  clk_gate u_gate (
    .clk(clk),
    .enable(start | busy),
    .test_en(test_en),
    .gclk(gclk)
  );

  // One copy of the load strobe per 12 bits of the ring. sigma holds still until the next
  // key-equation start, long after these cycles.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      load_lead <= '0;
      load_copy <= '0;
    end else begin
      load_lead <= {LEADS{start}};
      for (int c = 0; c < 2 * PAIRS; c++) begin
        load_copy[c] <= load_lead[c % LEADS];
      end
    end
  end

  // Coefficient ring, loaded already turned to where START_PHASE and the load delay put it.
  // root_pair carries stale pairs for the first cycles, well before the cells take their first.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        ring[i] <= '0;
      end
      root_pair <= '0;
    end else begin
      for (int i = 0; i < PAIRS; i++) begin
        for (int h = 0; h < 2; h++) begin
          if (load_copy[2 * i + h]) begin
            ring[i][12 * h +: 12] <= sigma[24 * (PAIRS - 1 - (i + START_PHASE + LOAD_DELAY) % PAIRS) + 12 * h +: 12];
          end else begin
            ring[i][12 * h +: 12] <= ring[(i + 1) % PAIRS][12 * h +: 12];
          end
        end
      end
      root_pair <= ring[0];
    end
  end

endmodule
