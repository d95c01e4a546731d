module key_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] key_tdata,
  input  logic        key_tvalid,
  input  logic        key_tlast,
  input  logic        key_tready,
  output logic        we,
  output logic [10:0] word,
  output logic [63:0] wdata,
  output logic        loaded,
  output logic        error
);

  import mineola_pkg::*;

  logic        beat;
  logic        keep;
  logic [10:0] count;

  assign beat = key_tvalid & key_tready;
  assign keep = beat & (count < 11'(KEY_WORDS));

  // beat count, saturating at the frame length so that extra beats are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      loaded <= 1'b0;
      error <= 1'b0;
    end else begin
      loaded <= beat & key_tlast & (count == 11'(KEY_WORDS - 1));
      error <= beat & key_tlast & (count != 11'(KEY_WORDS - 1));
      if (beat) begin
        if (key_tlast) begin
          count <= '0;
        end else if (count != 11'(KEY_WORDS)) begin
          count <= count + 11'd1;
        end
      end
    end
  end

  // write staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we <= 1'b0;
      word <= '0;
    end else begin
      we <= keep;
      if (keep) begin
        word <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      wdata <= key_tdata;
    end
  end

endmodule
