Register-interface bench: BIST levels as the core drives them, and a BIST status test.

The status loop of the register test changes the BIST levels only as the BIST and the control do. A
request clears bist_done and bist_fail and BIST_RUNNING rises one core cycle later. The end of a run sets
bist_done with the failure of the last read, and BIST_RUNNING falls one core cycle after the end of the
last run. A second request during a run is kept and clears bist_fail again, and a second run starts 5
core cycles after the first ends. bist_done is then high from the end of the first run, the second run's
failures are set while it is high, and the end of the second run leaves it as it is.

The new BIST status test drives such runs, double requests among them, requests soon after the end and
core resets, and holds every hclk cycle of the values into the register block and every read of STATUS
and BIST_RESULT to the views that the documents allow. During a second run BIST_RUNNING and BIST_DONE are
both set, and bits 6:0 only grow from the first run's result to the failures of both runs. The rules are
stated in the bench. run_reg_if_tb.sh also builds the bench with the crossing model
tests/unit/sync_2ff_skew.sv in place of rtl/sync_2ff.sv, and runs the wait-state and BIST status tests in
it (+crossing) for four seeds.

Two directed tests in the normal build hold the timing of the BIST's levels through the RTL synchronizers.
With the core levels held through an hclk reset, STATUS and BIST_RESULT are read at each of the first five
hclk edges after hresetn rises, one reset for each read. Both read 0 at the first and second edge, STATUS
shows only bits 0 and 1 at the third and fourth, and the fifth returns every level. In the other test the
core changes st_key_valid, st_busy and the BIST's levels at one edge while STATUS is read in every hclk
cycle, and the BIST's levels must show in STATUS bits 2 and 3, or in BIST_RESULT, exactly two hclk cycles
after bits 0 and 1.

--- a/tests/unit/reg_if_tb.sv
+++ b/tests/unit/reg_if_tb.sv
@@ -421,6 +421,7 @@
     logic [31:0] rdata;
     resp_t       resp;
     int          strobes;
+    logic        bist_kept;
     $display("test: registers");
     expect_read(ADDR_ID, 32'h4D43_4445, "id");
     set_ctrl(1'b1);
@@ -449,14 +450,40 @@
     expect_read(ADDR_IRQ_MASK, 32'h15, "mask forwarded");
     expect_read(ADDR_CTRL, 32'd1, "ctrl kept");
 
-    // status levels
-    for (int i = 0; i < 16; i++) begin
+    // status levels, the BIST's in the order that the BIST and the control change them
+    bist_kept = 1'b0;
+    for (int i = 0; i < 24; i++) begin
       @(posedge core_clk);
       st_key_valid = 1'($urandom);
       st_busy = 1'($urandom);
-      st_bist_running = 1'($urandom);
-      st_bist_done = 1'($urandom);
-      st_bist_fail = 7'($urandom);
+      if (!st_bist_running) begin
+        if ($urandom_range(1) == 0) begin
+          st_bist_done = 1'b0;
+          st_bist_fail = '0;
+          @(posedge core_clk);
+          st_bist_running = 1'b1;
+        end
+      end else if (st_bist_done) begin
+        // second run of a double request
+        st_bist_fail = st_bist_fail | 7'($urandom & $urandom);
+        if ($urandom_range(1) == 0) begin
+          @(posedge core_clk);
+          st_bist_running = 1'b0;
+        end
+      end else if (!bist_kept && $urandom_range(3) == 0) begin
+        bist_kept = 1'b1;
+        st_bist_fail = '0;
+      end else if ($urandom_range(2) == 0) begin
+        st_bist_done = 1'b1;
+        st_bist_fail[6] = st_bist_fail[6] | 1'($urandom);
+        if (!bist_kept) begin
+          @(posedge core_clk);
+          st_bist_running = 1'b0;
+        end
+        bist_kept = 1'b0;
+      end else begin
+        st_bist_fail = st_bist_fail | 7'($urandom & $urandom);
+      end
       @(posedge core_clk);
       idle_cycles(4);
       expect_read(ADDR_STATUS, {27'd0, 1'b0, st_bist_done, st_bist_running, st_busy, st_key_valid}, "status");
@@ -786,6 +813,185 @@
     end
   endtask
 
+  // status levels in the order of the synchronizer input
+  function automatic logic [31:0] status_word(input logic [10:0] levels);
+    return {27'd0, 1'b0, levels[3:0]};
+  endfunction
+
+  function automatic logic [31:0] bist_result_word(input logic [10:0] levels);
+    return {23'd0, levels[3], 1'b0, levels[10:4]};
+  endfunction
+
+  task automatic set_status_levels(input logic [10:0] levels);
+    {st_bist_fail, st_bist_done, st_bist_running, st_busy, st_key_valid} = levels;
+  endtask
+
+  // Two sets of core levels that differ in every STATUS bit from 0 to 3 and in BIST_RESULT. The first is a
+  // finished run with a valid key, the second a run under way during a frame.
+  logic [10:0] status_sets[2] = '{{7'h45, 1'b1, 1'b0, 1'b0, 1'b1}, {7'h12, 1'b0, 1'b1, 1'b1, 1'b0}};
+
+  // STATUS and BIST_RESULT read at the first five hclk edges after hresetn rises, one reset for each read,
+  // with the core levels held through the reset
+  task automatic test_status_after_hclk_reset();
+    logic [10:0] kept;
+    logic [31:0] rdata;
+    resp_t       resp;
+    logic [31:0] expected;
+    string       status_reads;
+    string       result_reads;
+    $display("test: STATUS and BIST_RESULT after hresetn rises");
+    kept = {st_bist_fail, st_bist_done, st_bist_running, st_busy, st_key_valid};
+    foreach (status_sets[set_index]) begin
+      @(posedge core_clk);
+      set_status_levels(status_sets[set_index]);
+      status_reads = "";
+      result_reads = "";
+      for (int edge_number = 1; edge_number <= 5; edge_number++) begin
+        hclk_reset_pulse();
+        idle_cycles(edge_number - 1);
+        read_word(ADDR_STATUS, rdata, resp);
+        expected = (edge_number < 3) ? 32'd0 : status_word(status_sets[set_index]);
+        if (edge_number < 5) begin
+          expected[3:2] = 2'b00;
+        end
+        status_reads = {status_reads, $sformatf(" 0x%02h", rdata)};
+        if (resp != RESP_OKAY || rdata !== expected) begin
+          fail($sformatf("STATUS read at hclk edge %0d after hresetn rises: %s 0x%08h, expected 0x%08h",
+                         edge_number, resp.name(), rdata, expected));
+        end
+
+        hclk_reset_pulse();
+        idle_cycles(edge_number - 1);
+        read_word(ADDR_BIST_RESULT, rdata, resp);
+        expected = (edge_number < 5) ? 32'd0 : bist_result_word(status_sets[set_index]);
+        result_reads = {result_reads, $sformatf(" 0x%03h", rdata)};
+        if (resp != RESP_OKAY || rdata !== expected) begin
+          fail($sformatf("BIST_RESULT read at hclk edge %0d after hresetn rises: %s 0x%08h, expected 0x%08h",
+                         edge_number, resp.name(), rdata, expected));
+        end
+      end
+      $display("FIGURE status_after_hresetn fail 0x%02h done %b running %b busy %b key_valid %b, edges 1 to 5 STATUS%s BIST_RESULT%s",
+               st_bist_fail, st_bist_done, st_bist_running, st_busy, st_key_valid, status_reads, result_reads);
+    end
+    set_status_levels(kept);
+    idle_cycles(6);
+  endtask
+
+  // lag of the BIST's levels behind bits 0 and 1
+  // The core switches between the two level sets at one edge, a random number of core cycles into 16 reads in
+  // back-to-back hclk cycles. Half of the trials, in both directions, read STATUS throughout. The others turn
+  // to BIST_RESULT from the read after the first that shows the new bits 0 and 1.
+  task automatic test_status_lag();
+    int lag_least;
+    int lag_most;
+    int turn_least;
+    int turn_most;
+    int result_trials;
+    $display("test: lag of the BIST levels behind STATUS bits 0 and 1");
+    lag_least = 1000;
+    lag_most = -1000;
+    turn_least = 1000;
+    turn_most = -1000;
+    result_trials = 0;
+    @(posedge core_clk);
+    set_status_levels(status_sets[0]);
+    idle_cycles(6);
+    for (int trial = 0; trial < 16; trial++) begin
+      logic [10:0] old_levels;
+      logic [10:0] new_levels;
+      logic        to_result;
+      int          shown_low;
+      int          shown_bist;
+      logic [31:0] new_status;
+      logic [31:0] old_status;
+      logic [31:0] values[16];
+      logic        result_read[16];
+      realtime     start;
+      old_levels = status_sets[trial % 2];
+      new_levels = status_sets[(trial + 1) % 2];
+      new_status = status_word(new_levels);
+      old_status = status_word(old_levels);
+      to_result = (trial / 2) % 2 == 1;
+      shown_low = -1;
+      shown_bist = -1;
+      start = $realtime;
+      fork
+        begin
+          repeat ($urandom_range(1, 5)) @(posedge core_clk);
+          set_status_levels(new_levels);
+        end
+        for (int index = 0; index < 16; index++) begin
+          resp_t resp;
+          result_read[index] = to_result && shown_low >= 0;
+          read_word(result_read[index] ? ADDR_BIST_RESULT : ADDR_STATUS, values[index], resp);
+          if (resp != RESP_OKAY) begin
+            fail($sformatf("lag trial %0d: read %0d gave %s", trial, index, resp.name()));
+          end
+          if (!result_read[index] && shown_low < 0 && values[index][1:0] == new_levels[1:0]) begin
+            shown_low = index;
+          end
+        end
+      join
+      if ($realtime - start != 32.0 * HCLK_HALF) begin
+        fail($sformatf("lag trial %0d: 16 reads took %0.1f ns", trial, $realtime - start));
+      end
+
+      // every read shows the old or the new levels, and the new ones from a read on
+      for (int index = 0; index < 16; index++) begin
+        logic  low_new;
+        logic  bist_new;
+        logic  bist_old;
+        string register_name;
+        register_name = "STATUS";
+        if (result_read[index]) begin
+          register_name = "BIST_RESULT";
+          bist_new = values[index] === bist_result_word(new_levels);
+          bist_old = values[index] === bist_result_word(old_levels);
+          low_new = 1'b1;
+        end else begin
+          bist_new = values[index][31:2] === new_status[31:2];
+          bist_old = values[index][31:2] === old_status[31:2];
+          low_new = values[index][1:0] === new_levels[1:0];
+          if (!low_new && values[index][1:0] !== old_levels[1:0]) begin
+            fail($sformatf("lag trial %0d: STATUS 0x%08h in read %0d, bits 1:0 neither %02b nor %02b", trial,
+                           values[index], index, old_levels[1:0], new_levels[1:0]));
+          end
+        end
+        if (!bist_new && !bist_old) begin
+          fail($sformatf("lag trial %0d: %s 0x%08h in read %0d, neither the old nor the new BIST levels", trial,
+                         register_name, values[index], index));
+        end
+        if (shown_bist < 0 && bist_new) begin
+          shown_bist = index;
+        end
+        if ((shown_low >= 0 && index > shown_low && !low_new) || (shown_bist >= 0 && !bist_new)) begin
+          fail($sformatf("lag trial %0d: read %0d went back to the old levels", trial, index));
+        end
+      end
+
+      if (shown_low < 1 || shown_bist < 0) begin
+        fail($sformatf("lag trial %0d: new levels not seen (bits 1:0 at read %0d, BIST levels at read %0d)",
+                       trial, shown_low, shown_bist));
+      end else begin
+        if (shown_bist - shown_low != 2) begin
+          fail($sformatf("lag trial %0d: BIST levels from read %0d, bits 1:0 from read %0d, lag %0d hclk cycles, expected 2",
+                         trial, shown_bist, shown_low, shown_bist - shown_low));
+        end
+        lag_least = (shown_bist - shown_low < lag_least) ? shown_bist - shown_low : lag_least;
+        lag_most = (shown_bist - shown_low > lag_most) ? shown_bist - shown_low : lag_most;
+        turn_least = (shown_low < turn_least) ? shown_low : turn_least;
+        turn_most = (shown_low > turn_most) ? shown_low : turn_most;
+        if (result_read[shown_bist]) begin
+          result_trials++;
+        end
+      end
+      idle_cycles($urandom_range(3));
+    end
+    $display("FIGURE status_lag trials 16 (%0d through BIST_RESULT) bits_1_0_from_read min %0d max %0d bist_lag_cycles min %0d max %0d",
+             result_trials, turn_least, turn_most, lag_least, lag_most);
+    tick();
+  endtask
+
   // reset sweep over one core access
   // The reset starts at an offset from the address phase that steps through every phase of both
   // clocks and every step of the handshake. The model checks the counts afterwards.
@@ -968,10 +1174,437 @@
     end
   endtask
 
+  // BIST levels as the BIST and the control drive them
+  // A request clears bist_done and bist_fail at one edge, and BIST_RUNNING rises one core cycle later.
+  // At the end bist_done rises with the failure of the last read, if any, and BIST_RUNNING falls one
+  // core cycle after the end of the last run. A request during a run is kept, and a second run starts
+  // 5 core cycles after the first ends. Its failures are set while bist_done is high, and its end leaves
+  // bist_done as it is. A core reset clears all three.
+  typedef enum int {
+    BIST_IDLE,
+    BIST_PENDING,
+    BIST_MARCH,
+    BIST_GAP,
+    BIST_LEAVE
+  } bist_phase_t;
+
+  logic        bist_model_on = 1'b0;
+  logic        bist_request = 1'b0;
+  int          bist_length = 40;
+  bist_phase_t bist_phase = BIST_IDLE;
+  int          bist_left = 0;
+  logic        bist_queued = 1'b0;
+  logic        bist_double = 1'b0;
+  realtime     bist_double_end = -1.0e6;
+  logic        bist_result_second = 1'b0;
+  logic [6:0]  bist_result = '0;
+  logic [6:0]  bist_first_result = '0;
+  logic [6:0]  bist_fail_cleared = '0;
+  realtime     bist_clear_time = -1.0e6;
+  int          bist_ends = 0;
+  int          bist_final_ends = 0;
+  int          bist_seconds = 0;
+  int          bist_second_fails = 0;
+  int          bist_last_read_fails = 0;
+  int          bist_cleared_fails = 0;
+
+  task automatic bist_double_over();
+    if (bist_double) begin
+      bist_double = 1'b0;
+      bist_double_end = $realtime;
+    end
+  endtask
+
+  always @(posedge core_clk or negedge core_rst_n_sync) begin
+    logic       asked;
+    logic [6:0] earlier;
+    if (!bist_model_on) begin
+      bist_phase = BIST_IDLE;
+    end else if (!core_rst_n_sync) begin
+      if (st_bist_done) begin
+        bist_fail_cleared = st_bist_fail;
+        bist_clear_time = $realtime;
+      end
+      bist_double_over();
+      bist_phase = BIST_IDLE;
+      bist_request = 1'b0;
+      bist_queued = 1'b0;
+      st_bist_running = 1'b0;
+      st_bist_done = 1'b0;
+      st_bist_fail = '0;
+    end else begin
+      // the request wins over a failure or an end at the same edge
+      asked = bist_request;
+      bist_request = 1'b0;
+      earlier = st_bist_fail;
+      if (asked) begin
+        if (st_bist_fail != 0) begin
+          bist_cleared_fails++;
+        end
+        if (st_bist_done) begin
+          bist_fail_cleared = st_bist_fail;
+          bist_clear_time = $realtime;
+        end
+        bist_double_over();
+        st_bist_done = 1'b0;
+        st_bist_fail = '0;
+      end
+
+      case (bist_phase)
+        BIST_IDLE: begin
+          if (asked) begin
+            bist_phase = BIST_PENDING;
+          end
+        end
+        BIST_PENDING: begin
+          st_bist_running = 1'b1;
+          bist_left = bist_length;
+          bist_phase = BIST_MARCH;
+        end
+        BIST_MARCH: begin
+          if (asked) begin
+            bist_queued = 1'b1;
+          end
+          if (bist_left == 0) begin
+            bist_ends++;
+            if (!asked) begin
+              if (!st_bist_fail[6] && $urandom_range(1) == 0) begin
+                st_bist_fail[6] = 1'b1;
+                bist_last_read_fails++;
+              end
+              if (st_bist_done && st_bist_fail != earlier) begin
+                bist_second_fails++;
+              end
+              bist_result_second = st_bist_done;
+              st_bist_done = 1'b1;
+              bist_result = st_bist_fail;
+            end
+            if (bist_queued) begin
+              if (st_bist_done) begin
+                bist_double = 1'b1;
+                bist_first_result = st_bist_fail;
+                bist_seconds++;
+              end
+              bist_queued = 1'b0;
+              bist_left = 4;
+              bist_phase = BIST_GAP;
+            end else begin
+              bist_final_ends++;
+              bist_phase = BIST_LEAVE;
+            end
+          end else begin
+            if (!asked && $urandom_range(st_bist_done ? 31 : 63) == 0) begin
+              st_bist_fail[$urandom_range(6)] = 1'b1;
+              if (st_bist_done && st_bist_fail != earlier) begin
+                bist_second_fails++;
+              end
+            end
+            bist_left--;
+          end
+        end
+        BIST_GAP: begin
+          if (bist_left == 0) begin
+            bist_left = bist_length;
+            bist_phase = BIST_MARCH;
+          end else begin
+            bist_left--;
+          end
+        end
+        default: begin
+          st_bist_running = 1'b0;
+          bist_double_over();
+          bist_phase = asked ? BIST_PENDING : BIST_IDLE;
+        end
+      endcase
+    end
+  end
+
+  // BIST status coherence
+  // The views are the values into the register block in every hclk cycle and every read of STATUS and
+  // BIST_RESULT. A view is torn when it breaks one of these rules.
+  // 1. BIST_RUNNING and BIST_DONE are both clear only until the view first shows one of them after a
+  //    core reset.
+  // 2. BIST_RUNNING and BIST_DONE are both set only in a second run, from the end of the first run of a
+  //    double request to the end of the second.
+  // 3. With bit 8 set outside a second run, bits 6:0 are the final result of the run that ended last.
+  // 4. With bit 8 set in a second run, bits 6:0 hold every failure of the first run's result (bist_fail
+  //    as bist_done rose) and every failure that the same view has shown since then. They hold no failure
+  //    other than those the core holds, or held with bist_done high less than the view lag ago. So they
+  //    only grow, up to the final result of rule 3.
+  // A view is in a second run while the core is in one or left it less than the view lag ago, and the hclk
+  // view only while it also shows both bits. The view lag covers the synchronizer, the agreeing samples and
+  // one core period of crossing skew.
+  localparam real VIEW_LAG_NS = 150.0;
+
+  logic        bist_check_on = 1'b0;
+  logic        bist_armed = 1'b0;
+  realtime     core_release_time = 0.0;
+  logic        view_running = 1'b0;
+  logic        view_done = 1'b0;
+  logic [6:0]  view_fail = '0;
+  logic [6:0]  view_shown = '0;
+  int          view_epoch = 0;
+  logic [6:0]  read_shown = '0;
+  int          read_epoch = 0;
+  int          bist_torn = 0;
+  int          bist_torn_second = 0;
+  int          bist_both = 0;
+  int          bist_neither = 0;
+  int          bist_late = 0;
+  int          bist_reads = 0;
+  int          bist_second_views = 0;
+  int          bist_both_results = 0;
+
+  function automatic logic in_second_run();
+    return bist_double || $realtime < bist_double_end + VIEW_LAG_NS;
+  endfunction
+
+  task automatic check_bist_result(input logic [31:0] value, input logic second, inout logic [6:0] shown,
+                                   inout int epoch, input string source);
+    logic [6:0] fail_bits;
+    logic [6:0] core_bits;
+    if (epoch != bist_seconds) begin
+      shown = '0;
+      epoch = bist_seconds;
+    end
+    fail_bits = value[6:0];
+    core_bits = st_bist_fail;
+    if ($realtime < bist_clear_time + VIEW_LAG_NS) begin
+      core_bits = core_bits | bist_fail_cleared;
+    end
+    if (!value[8]) begin
+      return;
+    end
+    if (!second && fail_bits !== bist_result) begin
+      bist_torn++;
+      if (bist_result_second) begin
+        bist_torn_second++;
+      end
+      if (bist_torn <= 4) begin
+        fail($sformatf("%s: BIST_RESULT 0x%03h, final result 0x%02h of the %s run that ended last", source,
+                       value[8:0], bist_result, bist_result_second ? "second" : "single"));
+      end
+    end else if (second && ((fail_bits & bist_first_result) != bist_first_result
+                            || (fail_bits & ~core_bits) != 0 || (fail_bits & shown) != shown)) begin
+      bist_torn++;
+      bist_torn_second++;
+      if (bist_torn <= 4) begin
+        fail($sformatf("%s: BIST_RESULT 0x%03h in a second run, first result 0x%02h, core 0x%02h, shown 0x%02h",
+                       source, value[8:0], bist_first_result, core_bits, shown));
+      end
+    end
+    if (second) begin
+      shown = shown | fail_bits;
+    end
+  endtask
+
+  task automatic check_bist_status(input logic running, input logic done, input string source);
+    if (running && done && !in_second_run()) begin
+      bist_both++;
+      if (bist_both <= 4) begin
+        fail($sformatf("%s: STATUS with BIST_RUNNING and BIST_DONE set outside a second run", source));
+      end
+    end else if (!running && !done && bist_armed) begin
+      bist_neither++;
+      if (bist_neither <= 4) begin
+        fail($sformatf("%s: STATUS with BIST_RUNNING and BIST_DONE clear after a request", source));
+      end
+    end
+  endtask
+
+  task automatic check_bist_view(input logic running, input logic done, input logic whole,
+                                 input logic [6:0] fail_bits, input string source);
+    string least;
+    least = "";
+    if (!whole) begin
+      least = "at least ";
+    end
+    if (view_running !== running || view_done !== done || (whole && view_fail !== fail_bits)
+        || (view_fail & fail_bits) !== fail_bits) begin
+      bist_late++;
+      if (bist_late <= 4) begin
+        fail($sformatf("%s: STATUS %b%b BIST_RESULT 0x%03h, expected %b%b %s0x%03h", source, view_done,
+                       view_running, {view_done, 1'b0, view_fail}, done, running, least, {done, 1'b0, fail_bits}));
+      end
+    end
+  endtask
+
+  always @(negedge hclk) begin
+    if (bist_check_on && hresetn) begin
+      view_running = dut.u_ahb_regs.bist_running;
+      view_done = dut.u_ahb_regs.bist_done;
+      view_fail = dut.u_ahb_regs.bist_fail;
+      if (!core_rst_n || $realtime < core_release_time + 200.0) begin
+        bist_armed = 1'b0;
+      end
+      check_bist_status(view_running, view_done, "hclk cycle");
+      check_bist_result({23'd0, view_done, 1'b0, view_fail}, view_running && view_done && in_second_run(),
+                        view_shown, view_epoch, "hclk cycle");
+      if (view_running && view_done) begin
+        bist_second_views++;
+      end
+      if (core_rst_n && $realtime >= core_release_time + 200.0 && (view_running || view_done)) begin
+        bist_armed = 1'b1;
+      end
+    end
+  end
+
+  logic bist_reading = 1'b0;
+
+  task automatic bist_reader();
+    logic [31:0] rdata;
+    resp_t       resp;
+    logic        second;
+    while (bist_reading) begin
+      if ($urandom_range(1) == 0) begin
+        read_word(ADDR_STATUS, rdata, resp);
+        if (resp != RESP_OKAY) begin
+          fail($sformatf("STATUS read gave %s", resp.name()));
+        end else begin
+          check_bist_status(rdata[2], rdata[3], "STATUS read");
+        end
+      end else begin
+        read_word(ADDR_BIST_RESULT, rdata, resp);
+        second = in_second_run();
+        if (resp != RESP_OKAY) begin
+          fail($sformatf("BIST_RESULT read gave %s", resp.name()));
+        end else begin
+          check_bist_result(rdata, second, read_shown, read_epoch, "BIST_RESULT read");
+          if (rdata[8] && !second && bist_result_second && bist_result != bist_first_result) begin
+            bist_both_results++;
+          end
+        end
+      end
+      bist_reads++;
+      idle_cycles($urandom_range(2));
+    end
+  endtask
+
+  task automatic bist_core_reset();
+    #(real'($urandom_range(8700)) / 1000.0);
+    core_rst_n = 1'b0;
+    #(core_reset_length + real'($urandom_range(40)));
+    core_rst_n = 1'b1;
+    core_release_time = $realtime;
+    wait (core_rst_n_sync === 1'b1);
+    repeat (2) @(posedge core_clk);
+  endtask
+
+  // Runs of 40 to 90 core cycles, longer than the view takes to follow, each followed by a gap of up to
+  // 40 core cycles (up to 4 in half of them, so that the next request often comes soon after bist_done
+  // rises), and a core reset at a random time in one run of eight. In one run of four a second request
+  // comes during the run, so a second run of the same length follows. The view must show a run under way
+  // at the end of a first run, bist_done as well at the end of a second run with every failure that the
+  // core held 24 core cycles before, and the final result after a gap of 24 core cycles or more.
+  task automatic test_bist_status(input int runs);
+    int resets;
+    int doubles;
+    $display("test: BIST status coherence");
+    resets = 0;
+    doubles = 0;
+    // the register test can leave a second run under way
+    bist_result = st_bist_fail;
+    bist_first_result = '0;
+    bist_double = st_bist_running && st_bist_done;
+    bist_model_on = 1'b1;
+    bist_check_on = 1'b1;
+    bist_core_reset();
+    bist_reading = 1'b1;
+    fork
+      begin
+        for (int run = 0; run < runs; run++) begin
+          int         gap;
+          int         second_at;
+          int         reset_at;
+          int         ends;
+          int         final_ends;
+          int         cycle;
+          int         gap_left;
+          logic       ended;
+          logic [6:0] trail[$];
+          bist_length = $urandom_range(40, 90);
+          gap = $urandom_range(40);
+          if ($urandom_range(1) == 0) begin
+            gap = $urandom_range(4);
+          end
+
+          // the second request lands well inside the first run, neither joining it nor meeting its end
+          second_at = -1;
+          if ($urandom_range(3) == 0) begin
+            second_at = $urandom_range(3, bist_length - 1);
+            doubles++;
+          end
+          reset_at = -1;
+          if ($urandom_range(7) == 0) begin
+            reset_at = $urandom_range((second_at < 0 ? bist_length : 2 * bist_length + 6) + gap + 2);
+          end
+          ends = bist_ends;
+          final_ends = bist_final_ends;
+          ended = 1'b0;
+          gap_left = gap;
+          cycle = 0;
+          bist_request = 1'b1;
+          forever begin
+            @(posedge core_clk);
+            trail.push_back(st_bist_fail);
+            if (trail.size() > 24) begin
+              void'(trail.pop_front());
+            end
+            if (cycle == reset_at) begin
+              bist_core_reset();
+              resets++;
+              break;
+            end
+            if (cycle == second_at) begin
+              bist_request = 1'b1;
+            end
+            if (!ended && bist_final_ends != final_ends) begin
+              ended = 1'b1;
+              if (bist_result_second) begin
+                check_bist_view(1'b1, 1'b1, 1'b0, trail[0], "end of a second run");
+              end else begin
+                check_bist_view(1'b1, 1'b0, 1'b0, '0, "end of a run");
+              end
+            end else if (!ended && bist_ends != ends) begin
+              ends = bist_ends;
+              check_bist_view(1'b1, 1'b0, 1'b0, '0, "end of a first run");
+            end else if (ended) begin
+              if (gap_left == 0) begin
+                break;
+              end
+              gap_left--;
+            end
+            cycle++;
+          end
+          if (reset_at < 0 && gap >= 24) begin
+            check_bist_view(1'b0, 1'b1, 1'b1, bist_result, "after a run");
+          end
+        end
+        bist_reading = 1'b0;
+      end
+      bist_reader();
+    join
+    bist_check_on = 1'b0;
+    $display("FIGURE bist_status runs %0d ends %0d last_read_fails %0d cleared_fails %0d core_resets %0d reads %0d",
+             runs, bist_ends, bist_last_read_fails, bist_cleared_fails, resets, bist_reads);
+    $display("FIGURE bist_double requests %0d second_runs %0d second_run_fails %0d second_views %0d results_read %0d",
+             doubles, bist_seconds, bist_second_fails, bist_second_views, bist_both_results);
+    if (bist_torn + bist_both + bist_neither + bist_late != 0) begin
+      fail($sformatf("BIST status: %0d torn BIST_RESULT (%0d in or after a second run), %0d STATUS with both bits, %s",
+                     bist_torn, bist_torn_second, bist_both,
+                     $sformatf("%0d with neither, %0d late views", bist_neither, bist_late)));
+    end
+    if (bist_last_read_fails == 0 || bist_cleared_fails == 0 || resets == 0 || bist_second_fails == 0
+        || bist_both_results == 0) begin
+      fail("BIST status: a case was never driven");
+    end
+  endtask
+
   initial begin
     logic [31:0] rdata;
     resp_t       resp;
     int          waits;
+    int          bist_runs;
 
     // power-up: core reset released first, then a write in the first hclk cycle
     #(core_reset_length + 17.0);
@@ -982,15 +1615,26 @@
     expect_read(ADDR_CTRL, 32'd1, "first-cycle write after power-up");
     check_model("power-up");
 
-    test_registers();
-    test_errors();
-    test_wait_states();
-    test_counters();
-    test_collisions();
-    test_irq();
-    test_core_reset();
-    test_hclk_reset();
-    test_sweeps();
+    // the crossing model's runs measure the wait states and take the BIST status test
+    if ($test$plusargs("crossing")) begin
+      test_wait_states();
+    end else begin
+      test_registers();
+      test_errors();
+      test_wait_states();
+      test_counters();
+      test_collisions();
+      test_irq();
+      test_core_reset();
+      test_hclk_reset();
+      test_status_after_hclk_reset();
+      test_status_lag();
+      test_sweeps();
+    end
+    if (!$value$plusargs("bist_runs=%d", bist_runs)) begin
+      bist_runs = 100;
+    end
+    test_bist_status(bist_runs);
 
     $display("FIGURE core_accesses %0d collisions %0d", strobe_count, collide_hits);
     if (errors != 0) begin
--- a/tests/unit/run_reg_if_tb.sh
+++ b/tests/unit/run_reg_if_tb.sh
@@ -47,5 +47,31 @@
     status=1
   fi
 done
+
+# The wait-state and BIST status tests again through the crossing model, which delays every synchronized
+# bit on its own by up to one core period, so that bits changed at one core edge can be caught one hclk
+# cycle apart.
+crossing_sources=$(echo "$sources" | sed "s|^$root/rtl/sync_2ff.sv\$|$root/tests/unit/sync_2ff_skew.sv|")
+verilator --binary --timing --timescale 1ns/1ps -j "${UNIT_JOBS:-8}" --x-initial unique --x-assign unique \
+  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY \
+  --top-module reg_if_tb --Mdir "$build/obj_crossing" -o reg_if_tb \
+  $crossing_sources "$root/tests/unit/reg_if_tb.sv" >"$build/build_crossing.log" 2>&1 || {
+  tail -n 30 "$build/build_crossing.log"
+  exit 1
+}
+for run in "1 3100" "2 500" "3 7900" "4 6170"; do
+  set -- $run
+  log="$build/reg_if_tb_crossing_seed$1.log"
+  if "$build/obj_crossing/reg_if_tb" +verilator+seed+$1 +verilator+rand+reset+2 +core_phase_ps=$2 \
+      +crossing +bist_runs=400 >"$log" 2>&1 && grep -q "reg_if_tb PASSED" "$log"; then
+    echo "crossing model, seed $1 phase $2 ps: PASSED"
+  else
+    echo "crossing model, seed $1 phase $2 ps: FAILED (see $log)"
+    tail -n 20 "$log"
+    status=1
+  fi
+done
 grep -h FIGURE "$build"/reg_if_tb_seed1.log || true
+echo "crossing model, seed 1:"
+grep -h FIGURE "$build"/reg_if_tb_crossing_seed1.log || true
 exit $status
