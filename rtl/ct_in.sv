module ct_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] ct_tdata,
  input  logic        ct_tvalid,
  input  logic        ct_tlast,
  input  logic        ct_tready,
  input  logic        half,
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

  logic        beat;
  logic        keep;
  logic [3:0]  index;
  logic        wr_valid;
  logic        wr_half;
  logic [3:0]  wr_word;
  logic [63:0] wr_data;
  logic [11:0] written [2];
  logic [2:0]  rd_pipe;
  logic [2:0]  rd_keep;
  logic        rd_known;

  assign beat = ct_tvalid & ct_tready;
  assign keep = beat & (index < 4'd12);

  // beat index, saturating at 12 for the dropped tail of a long frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      malformed <= 1'b0;
    end else if (beat) begin
      if (ct_tlast) begin
        index <= '0;
        malformed <= index != 4'd11;
      end else if (index != 4'd12) begin
        index <= index + 4'd1;
      end
    end
  end

  // written mask, cleared by the first beat of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written[0] <= '0;
      written[1] <= '0;
    end else if (beat) begin
      if (index == 4'd0) begin
        written[half] <= 12'd1;
      end else if (keep) begin
        written[half][index] <= 1'b1;
      end
    end
  end

  // beat staging ahead of the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_half <= 1'b0;
      wr_word <= '0;
    end else begin
      wr_valid <= keep;
      if (keep) begin
        wr_half <= half;
        wr_word <= index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      wr_data <= ct_tdata;
    end
  end

  // stream writes win over syndrome reads
  assign rd_gnt = rd_req & ~wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_men <= 1'b0;
      buf_wen <= 1'b0;
      buf_ren <= 1'b0;
      buf_addr <= '0;
    end else begin
      buf_men <= wr_valid | rd_req;
      buf_wen <= wr_valid;
      buf_ren <= ~wr_valid & rd_req;
      if (wr_valid) begin
        buf_addr <= {wr_half, 1'b0, wr_word};
      end else if (rd_req) begin
        buf_addr <= {rd_half, 1'b0, rd_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      buf_din <= wr_data;
    end
  end

  // read return, unwritten words read as zero
  assign rd_known = rd_word < 4'd12 && written[rd_half][rd_word];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pipe <= '0;
      rd_keep <= '0;
    end else begin
      rd_pipe <= {rd_pipe[1:0], rd_gnt};
      rd_keep <= {rd_keep[1:0], rd_gnt & rd_known};
    end
  end

  assign rd_valid = rd_pipe[2];
  assign rd_data = buf_dout_q & {64{rd_keep[2]}};

endmodule
