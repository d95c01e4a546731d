module regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_decap_done,
  input  logic        ev_reject,
  input  logic        ev_key_loaded,
  input  logic        ev_key_error,
  input  logic        ev_bist_done,
  input  logic [4:0]  irq_mask,
  input  logic        strobe,
  input  logic [1:0]  select,
  input  logic        write,
  input  logic [4:0]  wdata,
  output logic [31:0] rdata,
  output logic        irq_level
);

  localparam logic [1:0] SELECT_IRQ_STATUS = 2'd0;
  localparam logic [1:0] SELECT_DECAP_COUNT = 2'd1;
  localparam logic [1:0] SELECT_REJECT_COUNT = 2'd2;
  localparam logic [1:0] SELECT_KEY_ERROR_COUNT = 2'd3;

  logic [4:0]  events;
  logic [4:0]  clear;
  logic [4:0]  irq_status;
  logic [4:0]  irq_status_next;
  logic [31:0] decap_count;
  logic [31:0] reject_count;
  logic [15:0] key_error_count;

  assign events = {ev_bist_done, ev_key_error, ev_key_loaded, ev_reject, ev_decap_done};
  assign clear = (strobe & write & (select == SELECT_IRQ_STATUS)) ? wdata : 5'd0;

  // an event in the cycle of its own clear stays set
  assign irq_status_next = (irq_status & ~clear) | events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_level <= |(irq_status_next & irq_mask);
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decap_count <= 32'd0;
      reject_count <= 32'd0;
      key_error_count <= 16'd0;
    end else begin
      if (ev_decap_done) begin
        decap_count <= decap_count + 32'd1;
      end
      if (ev_reject) begin
        reject_count <= reject_count + 32'd1;
      end
      if (ev_key_error) begin
        key_error_count <= key_error_count + 16'd1;
      end
    end
  end

  // read select
  always_comb begin
    case (select)
      SELECT_IRQ_STATUS: rdata = {27'd0, irq_status};
      SELECT_DECAP_COUNT: rdata = decap_count;
      SELECT_REJECT_COUNT: rdata = reject_count;
      SELECT_KEY_ERROR_COUNT: rdata = {16'd0, key_error_count};
      default: rdata = 32'd0;
    endcase
  end

endmodule
