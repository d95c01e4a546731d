module eval_array #(
  parameter int HORNER_CELLS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    start,
  input  logic [791:0]            sigma,
  output logic                    key_req,
  output logic [8:0]              key_addr,
  input  logic                    key_gnt,
  input  logic                    key_rvalid,
  input  logic [255:0]            key_rdata,
  output logic                    res_valid,
  output logic [9:0]              res_batch,
  output logic [HORNER_CELLS-1:0] res_bits,
  output logic                    deg_ok,
  output logic                    done
);

  localparam int CODE_LENGTH = 3488;
  localparam int BATCHES = (CODE_LENGTH + HORNER_CELLS - 1) / HORNER_CELLS;
  localparam int LAST_LIVE = CODE_LENGTH - (BATCHES - 1) * HORNER_CELLS;
  localparam int READS = (BATCHES * HORNER_CELLS + 7) / 8;
  localparam int SLOTS = HORNER_CELLS + 8;
  // Each cell takes two copies of load and of first, so one root copy serves at most six cells.
  localparam int ROOT_COPIES = (HORNER_CELLS + 5) / 6;

  logic        root_run;
  logic [ROOT_COPIES-1:0] root_load;
  logic [ROOT_COPIES-1:0] root_first;
  logic [23:0] root_pair;

  logic [3:0]  go;
  logic        busy;
  logic        load;
  logic [1:0]  shift_feed;
  logic [SLOTS-1:0] shift;
  logic        drain;
  logic        first;
  logic        first_acc;
  logic        started;
  logic [9:0]  load_batch;
  logic        issue;
  logic [8:0]  reads_left;
  logic [4:0]  credit;
  logic [4:0]  fill;
  logic [4:0]  fill_less;
  logic [4:0]  fill_next;
  logic [4:0]  base;
  logic [4:0]  offset [SLOTS];
  logic [11:0] entry [8];
  logic [11:0] slot [SLOTS];
  logic [11:0] slot_next [SLOTS];
  logic [HORNER_CELLS-1:0] live;

  // The start pulse is taken a cycle late into four copies, one per register group, so that the
  // key-equation done register that drives it keeps a small fan-out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go <= '0;
    end else begin
      go <= {4{start}};
    end
  end

  loc_store #(
    .BATCHES(BATCHES),
    .COPIES(ROOT_COPIES)
  ) u_loc_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .start(go[3]),
    .sigma(sigma),
    .root_run(root_run),
    .root_load(root_load),
    .root_first(root_first),
    .root_pair(root_pair)
  );

  // own copies of the phase controls, in step with the cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      first <= 1'b0;
      first_acc <= 1'b0;
    end else begin
      load <= root_load[0];
      first <= root_first[0];
      first_acc <= first;
    end
  end

  // The staging buffer drains two cycles after the cells take their points, through a small
  // tree of copies, so that no copy of the load control drives more than 16 loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_feed <= '0;
      shift <= '0;
      drain <= 1'b0;
    end else begin
      shift_feed <= {2{load}};
      for (int i = 0; i < SLOTS; i++) begin
        shift[i] <= shift_feed[2 * i / SLOTS];
      end
      drain <= shift_feed[0];
    end
  end

  // support element reads, kept one batch ahead of the cells
  assign issue = busy && (!key_req || key_gnt) && reads_left != 9'd0 && credit <= 5'(SLOTS - 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_req <= 1'b0;
      key_addr <= '0;
      reads_left <= '0;
      credit <= '0;
    end else if (go[0]) begin
      key_req <= 1'b1;
      key_addr <= '0;
      reads_left <= 9'(READS - 1);
      credit <= 5'd8;
    end else begin
      if (key_req && key_gnt) begin
        key_addr <= key_addr + 9'd1;
      end
      if (issue) begin
        key_req <= 1'b1;
        reads_left <= reads_left - 9'd1;
      end else if (key_gnt) begin
        key_req <= 1'b0;
      end
      credit <= credit + (issue ? 5'd8 : 5'd0) - (drain ? 5'(HORNER_CELLS) : 5'd0);
    end
  end

  // staging buffer: the cells take slots 0..HORNER_CELLS-1, then the rest moves down
  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry[e] = key_rdata[64 * (e / 2) + 32 * (e % 2) +: 12];
  end

  // the fill level after a drain is kept ready in a register to shorten the path into the slots
  assign base = drain ? fill_less : fill;
  assign fill_next = base + (key_rvalid ? 5'd8 : 5'd0);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      offset[i] = 5'(i) - base;
      slot_next[i] = slot[i];
      if (shift[i]) begin
        slot_next[i] = i + HORNER_CELLS < SLOTS ? slot[(i + HORNER_CELLS) % SLOTS] : 12'd0;
      end
      if (key_rvalid && offset[i] < 5'd8) begin
        slot_next[i] = entry[offset[i][2:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      fill_less <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] <= '0;
      end
    end else begin
      if (go[1]) begin
        fill <= '0;
        fill_less <= 5'(-HORNER_CELLS);
      end else begin
        fill <= fill_next;
        fill_less <= fill_next - 5'(HORNER_CELLS);
      end
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] <= slot_next[i];
      end
    end
  end

  // a load must find its whole batch staged
  always_ff @(posedge clk) begin
    if (load) begin
      assert (fill >= 5'(HORNER_CELLS));
    end
  end

  // positions past the code length read as no error
  always_comb begin
    for (int k = 0; k < HORNER_CELLS; k++) begin
      live[k] = load_batch != 10'(BATCHES - 1) || k < LAST_LIVE;
    end
  end

  for (genvar k = 0; k < HORNER_CELLS; k++) begin : g_cell
    horner_cell u_cell (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .root_run(root_run),
      .root_pair(root_pair),
      .root_first(root_first[k * ROOT_COPIES / HORNER_CELLS]),
      .root_load(root_load[k * ROOT_COPIES / HORNER_CELLS]),
      .point(slot[k]),
      .point_live(live[k]),
      .hit(res_bits[k])
    );
  end

  // result stream: a point's result is ready when the next point starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deg_ok <= 1'b0;
      busy <= 1'b0;
      load_batch <= '0;
      started <= 1'b0;
      res_valid <= 1'b0;
      res_batch <= '0;
      done <= 1'b0;
    end else begin
      done <= res_valid && res_batch == 10'(BATCHES - 1);
      if (go[2]) begin
        deg_ok <= sigma[791:780] == 12'd0 && sigma[779:768] != 12'd0;
        busy <= 1'b1;
        load_batch <= '0;
        started <= 1'b0;
        res_valid <= 1'b0;
        res_batch <= '0;
      end else begin
        if (load) begin
          load_batch <= load_batch + 10'd1;
        end
        if (first_acc) begin
          started <= 1'b1;
        end
        res_valid <= first_acc && started;
        if (res_valid) begin
          res_batch <= res_batch + 10'd1;
        end
        if (res_valid && res_batch == 10'(BATCHES - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
