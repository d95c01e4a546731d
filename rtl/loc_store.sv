module loc_store #(
  parameter int BATCHES = 436
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         start,
  input  logic [791:0] sigma,
  output logic         root_run,
  output logic         root_load,
  output logic         root_first,
  output logic [23:0]  root_pair
);

  localparam int PAIRS = 33;
  // root_first rises in this cycle after start, late enough for the first two key reads
  localparam int FIRST_ROUND = 10;
  localparam int START_PHASE = (PAIRS + 2 - FIRST_ROUND) % PAIRS;

  logic        busy;
  logic        gclk;
  logic [5:0]  phase;
  logic [9:0]  loads;
  logic [9:0]  firsts;
  logic [23:0] ring [PAIRS];

  // phase gives the pair in ring[0]: pair 32 - phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      loads <= '0;
      firsts <= '0;
      root_run <= 1'b0;
      root_load <= 1'b0;
      root_first <= 1'b0;
    end else begin
      root_run <= busy;
      root_load <= busy && !start && phase == 6'd32 && loads < 10'(BATCHES);
      root_first <= busy && !start && phase == 6'd0 && firsts <= 10'(BATCHES);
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

  // coefficient ring, loaded already turned to START_PHASE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PAIRS; i++) begin
        ring[i] <= '0;
      end
      root_pair <= '0;
    end else begin
      if (start) begin
        for (int i = 0; i < PAIRS; i++) begin
          ring[i] <= sigma[24 * (PAIRS - 1 - (i + START_PHASE) % PAIRS) +: 24];
        end
      end else begin
        for (int i = 0; i < PAIRS - 1; i++) begin
          ring[i] <= ring[i + 1];
        end
        ring[PAIRS - 1] <= ring[0];
      end
      root_pair <= ring[0];
    end
  end

endmodule
