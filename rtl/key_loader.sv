module key_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [63:0] key_tdata,
  input  logic        key_tvalid,
  input  logic        key_tlast,
  input  logic        key_tready,
  output logic        offer,
  output logic        beat,
  output logic        beat_last,
  output logic        we,
  output logic [10:0] word,
  output logic [63:0] wdata,
  output logic        loaded,
  output logic        error
);

  import mineola_pkg::*;

  logic [63:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_ready;
  logic        keep;
  logic [10:0] count;
  logic        port_beat;
  logic        port_clk;
  logic        write_clk;

  // port registers, loaded every cycle with nothing in front of them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= key_tvalid;
      in_last <= key_tlast;
      in_ready <= key_tready;
    end
  end

  // the data port register loads only with a beat at the port
  assign port_beat = key_tvalid & key_tready;

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_port_gate (
    .clk(clk),
    .enable(port_beat | !rst_n),
    .test_en(test_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= key_tdata;
  end

  // a beat taken at the port is acted on one cycle later
  assign offer = in_valid;
  assign beat = in_valid & in_ready;
  assign beat_last = beat & in_last;
  assign keep = beat & (count < 11'(KEY_WORDS));

  // beat count, saturating at the frame length so that extra beats are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      loaded <= 1'b0;
      error <= 1'b0;
    end else begin
      loaded <= beat_last & (count == 11'(KEY_WORDS - 1));
      error <= beat_last & (count != 11'(KEY_WORDS - 1));
      if (beat) begin
        if (in_last) begin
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

  // the data register loads with we
  clk_gate u_write_gate (
    .clk(clk),
    .enable(keep | !rst_n),
    .test_en(test_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata <= in_data;
  end

endmodule
