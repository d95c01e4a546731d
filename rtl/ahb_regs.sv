module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        key_valid,
  input  logic        busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [6:0]  bist_fail,
  input  logic        core_in_reset,
  input  logic        irq_level,
  output logic        key_load_en,
  output logic [4:0]  irq_mask,
  output logic        core_pending,
  output logic [1:0]  core_select,
  output logic        core_write,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4445;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_MASK = 10'h004;
  localparam logic [9:0] WORD_DECAP_COUNT = 10'h005;
  localparam logic [9:0] WORD_REJECT_COUNT = 10'h006;
  localparam logic [9:0] WORD_KEY_ERROR_COUNT = 10'h007;
  localparam logic [9:0] WORD_BIST_RESULT = 10'h008;

  logic        take;
  logic        size_ok;
  logic [9:0]  word;
  logic        core_access;
  logic [1:0]  select;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        write_mask;
  logic        key_load_en_next;
  logic [4:0]  irq_mask_next;

  // address phase
  assign take = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'b010;
  assign word = haddr[11:2];

  // a read in the data phase of a write to the same register returns the new value
  assign key_load_en_next = write_ctrl ? hwdata[0] : key_load_en;
  assign irq_mask_next = write_mask ? hwdata[4:0] : irq_mask;

  // decode
  always_comb begin
    core_access = 1'b0;
    select = 2'd0;
    read_value = 32'd0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value = {31'd0, key_load_en_next};
      end
      WORD_STATUS: begin
        read_value = {27'd0, core_in_reset, bist_done, bist_running, busy, key_valid};
      end
      WORD_IRQ_STATUS: begin
        core_access = 1'b1;
        select = 2'd0;
      end
      WORD_IRQ_MASK: begin
        read_value = {27'd0, irq_mask_next};
      end
      WORD_DECAP_COUNT: begin
        core_access = ~hwrite;
        select = 2'd1;
      end
      WORD_REJECT_COUNT: begin
        core_access = ~hwrite;
        select = 2'd2;
      end
      WORD_KEY_ERROR_COUNT: begin
        core_access = ~hwrite;
        select = 2'd3;
      end
      WORD_BIST_RESULT: begin
        read_value = {23'd0, bist_done, 1'b0, bist_fail};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // local register writes, one data phase cycle after the address phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_mask <= 1'b0;
      key_load_en <= 1'b0;
      irq_mask <= 5'd0;
    end else begin
      write_ctrl <= take & size_ok & hwrite & (word == WORD_CTRL);
      write_mask <= take & size_ok & hwrite & (word == WORD_IRQ_MASK);
      key_load_en <= key_load_en_next;
      irq_mask <= irq_mask_next;
    end
  end

  // response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      core_pending <= 1'b0;
      core_select <= 2'd0;
      core_write <= 1'b0;
    end else if (!hreadyout) begin
      if (hresp) begin
        hreadyout <= 1'b1;
      end else if (core_in_reset) begin
        hresp <= 1'b1;
        core_pending <= 1'b0;
      end else if (core_done) begin
        hreadyout <= 1'b1;
        hrdata <= core_rdata;
        core_pending <= 1'b0;
      end
    end else if (take & (~size_ok | (core_access & core_in_reset))) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (take & core_access) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      core_pending <= 1'b1;
      core_select <= select;
      core_write <= hwrite;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      if (take & ~hwrite) begin
        hrdata <= read_value;
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
