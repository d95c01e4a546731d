module sram_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             request,
  input  logic             start,
  output logic             busy,
  output logic             finish,
  output logic             done,
  output logic [6:0]       fail,
  output logic             bist_en,
  output logic [6:0]       bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  input  logic [3:0][63:0] key_dout_q,
  input  logic [63:0]      ct_dout_q,
  input  logic [1:0][15:0] err_dout_q
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } phase_t;

  phase_t      phase;
  logic        gclk;
  logic        last_op;
  logic [1:0]  drain;

  // march position: macro, background, element, address, operation
  logic [2:0]  macro;
  logic        background;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        operation;
  logic [8:0]  top_address;
  logic        ascending;
  logic        final_op;
  logic        op_read;
  logic        op_value;

  // one register per data bit, so that each drives the same bit of at most seven macros
  logic [63:0] din;

  // read check pipeline: stage 2 lines up with the captured read data, stage 3 with its reductions
  logic [3:0]  check_valid;
  logic [2:0]  check_macro [4];
  logic [3:0]  check_even;
  logic [3:0]  check_odd;
  logic [63:0] read_word [7];
  logic [31:0] even_bits [7];
  logic [31:0] odd_bits [7];
  logic [6:0]  even_all;
  logic [6:0]  even_any;
  logic [6:0]  odd_all;
  logic [6:0]  odd_any;
  logic [6:0]  mismatch;

  // Every gate here is open while the reset is asserted, so that the reset also reaches the
  // registers behind it at a clock edge, as it does in a simulation whose reset starts low.
  clk_gate u_gate (
    .clk(clk),
    .enable((start | busy) | !rst_n),
    .test_en(test_en),
    .gclk(gclk)
  );

  // march C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  always_comb begin
    if (macro < 3'd4) begin
      top_address = 9'd511;
    end else if (macro == 3'd4) begin
      top_address = 9'd63;
    end else begin
      top_address = 9'd255;
    end
    ascending = element != 3'd3 && element != 3'd4;
    final_op = element == 3'd0 || element == 3'd5 || operation;
    op_read = element != 3'd0 && !operation;
    if (element == 3'd0 || element == 3'd5) begin
      op_value = 1'b0;
    end else if (!operation) begin
      op_value = element == 3'd2 || element == 3'd4;
    end else begin
      op_value = element == 3'd1 || element == 3'd3;
    end
  end

  assign last_op = final_op && macro == 3'd6 && background && element == 3'd5 && address == top_address;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      drain <= '0;
      macro <= '0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            bist_en <= 1'b1;
            macro <= '0;
            background <= 1'b0;
            element <= '0;
            address <= '0;
            operation <= 1'b0;
          end
        end

        ENTER, RUN: begin
          bist_men <= 7'(1) << macro;
          bist_wen <= !op_read;
          bist_ren <= op_read;
          bist_addr <= address;
          din <= {32{op_value ^ background, op_value}};
          if (last_op) begin
            phase <= DRAIN;
            drain <= '0;
          end else begin
            phase <= RUN;
          end

          // step to the next operation
          if (!final_op) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (ascending && address != top_address) begin
              address <= address + 9'd1;
            end else if (!ascending && address != 9'd0) begin
              address <= address - 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? top_address : 9'd0;
            end else begin
              element <= '0;
              address <= '0;
              background <= ~background;
              if (background) begin
                macro <= macro + 3'd1;
              end
            end
          end
        end

        DRAIN: begin
          bist_men <= '0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          // three cycles, so that the last read reaches the fail bits as done rises
          drain <= drain + 2'd1;
          if (drain == 2'd2) begin
            phase <= LEAVE;
            bist_en <= 1'b0;
          end
        end

        LEAVE: begin
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  assign bist_din = din;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_even <= '0;
      check_odd <= '0;
      for (int s = 0; s < 4; s++) begin
        check_macro[s] <= '0;
      end
    end else begin
      check_valid <= {check_valid[2:0], (phase == ENTER || phase == RUN) && op_read};
      check_even <= {check_even[2:0], op_value};
      check_odd <= {check_odd[2:0], op_value ^ background};
      check_macro[0] <= macro;
      for (int s = 1; s < 4; s++) begin
        check_macro[s] <= check_macro[s - 1];
      end
    end
  end

  // read data of each macro, the 16-bit words repeated to 64 bits
  for (genvar m = 0; m < 4; m++) begin : g_key_word
    assign read_word[m] = key_dout_q[m];
  end
  assign read_word[4] = ct_dout_q;
  for (genvar m = 0; m < 2; m++) begin : g_err_word
    assign read_word[5 + m] = {4{err_dout_q[m]}};
  end

  for (genvar m = 0; m < 7; m++) begin : g_bits
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign even_bits[m][i] = read_word[m][2 * i];
      assign odd_bits[m][i] = read_word[m][2 * i + 1];
    end
  end

  // Each macro's even and odd bits are reduced beside it and registered, so the expected
  // background meets seven small compares instead of 352 read data bits across the die.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      even_all <= '0;
      even_any <= '0;
      odd_all <= '0;
      odd_any <= '0;
    end else begin
      for (int m = 0; m < 7; m++) begin
        even_all[m] <= &even_bits[m];
        even_any[m] <= |even_bits[m];
        odd_all[m] <= &odd_bits[m];
        odd_any[m] <= |odd_bits[m];
      end
    end
  end

  // compare each macro against the expected background
  for (genvar m = 0; m < 7; m++) begin : g_check
    assign mismatch[m] = (check_even[3] ? ~even_all[m] : even_any[m]) | (check_odd[3] ? ~odd_all[m] : odd_any[m]);
  end

  // results, kept on the free-running clock so that a request clears them at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      finish <= phase == LEAVE;
      if (request) begin
        done <= 1'b0;
        fail <= '0;
      end else begin
        if (phase == LEAVE) begin
          done <= 1'b1;
        end
        for (int m = 0; m < 7; m++) begin
          if (check_valid[3] && check_macro[3] == 3'(m) && mismatch[m]) begin
            fail[m] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
