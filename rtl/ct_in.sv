module ct_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [63:0] ct_tdata,
  input  logic        ct_tvalid,
  input  logic        ct_tlast,
  input  logic        ct_tready,
  input  logic        half,
  output logic        beat,
  output logic        beat_last,
  output logic        malformed,
  input  logic        rd_req,
  input  logic [3:0]  rd_word,
  input  logic        rd_half,
  output logic        rd_gnt,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        buf_men,
  output logic        buf_wen,
  output logic        buf_ren,
  output logic [5:0]  buf_addr,
  output logic [63:0] buf_din,
  input  logic [63:0] buf_dout_q
);

  logic [63:0] in_data;
  logic        in_valid;
  logic        in_last;
  logic        in_ready;
  logic        keep;
  logic [3:0]  index;
  logic [11:0] written [2];
  logic [11:0] written_next;
  logic [2:0]  rd_pipe;
  logic [1:0]  rd_keep;
  logic [3:0]  rd_mask;
  logic [15:0] rd_written;
  logic        rd_known;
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
      in_valid <= ct_tvalid;
      in_last <= ct_tlast;
      in_ready <= ct_tready;
    end
  end

  // the data port register loads only with a beat at the port
  assign port_beat = ct_tvalid & ct_tready;

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_port_gate (
    .clk(clk),
    .enable(port_beat | !rst_n),
    .test_en(test_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= ct_tdata;
  end

  // a beat taken at the port is acted on one cycle later
  assign beat = in_valid & in_ready;
  assign beat_last = beat & in_last;
  assign keep = beat & (index < 4'd12);

  // beat index, saturating at 12 for the dropped tail of a long frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      malformed <= 1'b0;
    end else if (beat) begin
      if (in_last) begin
        index <= '0;
        malformed <= index != 4'd11;
      end else if (index != 4'd12) begin
        index <= index + 4'd1;
      end
    end
  end

  // written mask, cleared by the first beat of a frame
  assign written_next = index == 4'd0 ? 12'd1 : written[half] | (12'(keep) << index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat && half == 1'(h)) begin
          written[h] <= written_next;
        end
      end
    end
  end

  // stream writes win over syndrome reads
  assign rd_gnt = rd_req & ~keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men <= 1'b0;
      buf_wen <= 1'b0;
      buf_ren <= 1'b0;
      buf_addr <= '0;
    end else begin
      buf_men <= keep | rd_req;
      buf_wen <= keep;
      buf_ren <= ~keep & rd_req;
      if (keep) begin
        buf_addr <= {half, 1'b0, index};
      end else if (rd_req) begin
        buf_addr <= {rd_half, 1'b0, rd_word};
      end
    end
  end

  // the write data loads with buf_wen
  clk_gate u_write_gate (
    .clk(clk),
    .enable(keep | !rst_n),
    .test_en(test_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    buf_din <= in_data;
  end

  // Read return, unwritten words read as zero. The mask is widened to 16 bits so that no
  // word index falls outside it, and words 12 to 15 read as unwritten.
  assign rd_written = 16'(written[rd_half]);
  assign rd_known = rd_written[rd_word];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pipe <= '0;
      rd_keep <= '0;
      rd_mask <= '0;
    end else begin
      rd_pipe <= {rd_pipe[1:0], rd_gnt};
      rd_keep <= {rd_keep[0], rd_gnt & rd_known};
      rd_mask <= {4{rd_keep[1]}};
    end
  end

  assign rd_valid = rd_pipe[2];

  // one copy of the mask per 16 bits
  for (genvar q = 0; q < 4; q++) begin : g_mask
    assign rd_data[16 * q +: 16] = buf_dout_q[16 * q +: 16] & {16{rd_mask[q]}};
  end

endmodule
