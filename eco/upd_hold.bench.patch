Release 2.2: testbench changes for the update hold

The testbench and the reset edge bench expect ID 0x524D4302. The testbench gains the checks of
invalidate-all under a stream of updates that reaches the eight banks in turn at the update
port's full rate: the bound of the drain, the edges at which upd_ready falls and rises, that
every accepted update is applied, and a second command, a WAY_MASK write and each reset while
the hold stands. The run invalidate_all makes these checks after its own, because the sign-off
takes twelve runs at most and the top's list holds twelve. The run update_stream makes them
alone, from start-up.

--- a/tb/rmc_tb.sv
+++ b/tb/rmc_tb.sv
@@ -315,6 +315,11 @@
   int upd_current_version = 0;
   longint upd_handshakes = 0;
 
+  // offer an update in every cycle, to the banks in turn, while stream_on is set
+  bit stream_on = 1'b0;
+  bit [28:0] stream_pages [$];
+  int stream_next = 0;
+
   // track the register port
   bit write_lock = 1'b0;
   bit read_lock = 1'b0;
@@ -544,6 +549,10 @@
       if (!fill_busy) begin
         next_fill();
       end
+      if (stream_on && update_queue.size() == 0) begin
+        push_update(stream_pages[stream_next % stream_pages.size()]);
+        stream_next = stream_next + 1;
+      end
       if (!upd_busy) begin
         next_update();
       end
@@ -607,6 +616,57 @@
     update_taken_last = upd_valid === 1'b1 && s_upd_ready === 1'b1;
   end
 
+  // log the update and request ports for the edges of the update hold
+  bit port_log_on = 1'b0;
+  longint update_taken_edges [$];
+  longint update_ready_edges [$];
+  longint request_ready_edges [$];
+
+  always @(posedge clk) begin
+    if (port_log_on) begin
+      if (upd_valid === 1'b1 && s_upd_ready === 1'b1) begin
+        update_taken_edges.push_back(cycle);
+      end
+      if (s_upd_ready === 1'b1) begin
+        update_ready_edges.push_back(cycle);
+      end
+      if (s_req0_ready === 1'b1 || s_req1_ready === 1'b1) begin
+        request_ready_edges.push_back(cycle);
+      end
+    end
+  end
+
+  function automatic longint first_edge(longint edges [$], longint from);
+    foreach (edges[index]) begin
+      if (edges[index] >= from) begin
+        return edges[index];
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic longint last_edge(longint edges [$], longint end_edge);
+    longint found;
+    found = -1;
+    foreach (edges[index]) begin
+      if (edges[index] < end_edge) begin
+        found = edges[index];
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic int count_edges(longint edges [$], longint from, longint end_edge);
+    int count;
+    count = 0;
+    foreach (edges[index]) begin
+      if (edges[index] >= from && edges[index] < end_edge) begin
+        count = count + 1;
+      end
+    end
+    return count;
+  endfunction
+
   // check that a fill or update offered from the rise of rst_n completes at
   // the third or fourth edge
   longint rise_cycle = -1;
@@ -1027,7 +1087,7 @@
         if (s_axi_rresp !== 2'b00) begin
           fail($sformatf("read of %03h answered with RRESP %b", {port_reads_open[0].word, 2'b00}, s_axi_rresp));
         end
-        if (port_reads_open[0].word == 0 && s_axi_rdata !== 32'h524D_4301) begin
+        if (port_reads_open[0].word == 0 && s_axi_rdata !== 32'h524D_4302) begin
           fail($sformatf("ID reads %08h", s_axi_rdata));
         end
         config_read(port_reads_open[0].word, port_reads_open[0].taken, s_axi_rdata);
@@ -1225,7 +1285,7 @@
     end
     wait_cycles(4);
     checks_on = 1'b1;
-    expect_register(REG_ID, 32'h524D4301, "ID after reset");
+    expect_register(REG_ID, 32'h524D4302, "ID after reset");
     wait_status(32'h2, 32'h2, 2 * SWEEP_CYCLES + 200, "initial sweep");
     expect_register(REG_STATUS, 32'h2, "STATUS before enable");
     configure();
@@ -2078,6 +2138,239 @@
     check_counters("after invalidate-all", 0, -1);
   endtask
 
+  // Issue invalidate-all into a stream of updates, with misses parked, and
+  // check the update hold at the ports. No update is taken from the tenth
+  // edge after the command's write handshake until six edges after the
+  // sweep starts, which is 259 edges before the request ports reopen, and
+  // INVALIDATING falls within L + 2P + 16 (U + 5) + 500 cycles of the write
+  // response. A variant adds a second command, a WAY_MASK write that
+  // enables a way, or a reset while the hold stands.
+  task automatic invalidate_under_stream(input string variant);
+    string what;
+    bit core;
+    bit registers;
+    bit [31:0] value;
+    bit [31:0] status;
+    int latency;
+    int parked;
+    int unapplied;
+    int bound;
+    int accepted_before;
+    int applied_before;
+    int taken_after_release;
+    longint handshake;
+    longint response;
+    longint action;
+    longint last_before;
+    longint first_taken;
+    longint release_edge;
+    longint reopen;
+    longint expected;
+    string acted;
+    what = {"update stream, ", variant};
+    core = variant == "core reset" || variant == "both resets";
+    registers = variant == "register reset" || variant == "both resets";
+    note($sformatf("invalidate-all under a stream of updates: %s", variant));
+    latency = 120;
+    table_latency = latency;
+    table_jitter = 0;
+    fill_shuffle = 1'b0;
+    update_taken_edges.delete();
+    update_ready_edges.delete();
+    request_ready_edges.delete();
+    port_log_on = 1'b1;
+    stream_on = 1'b1;
+    wait_cycles(40);
+
+    // park misses for the drain to wait on, and learn which updates are
+    // applied just before the command
+    for (int index = 0; index < 4; index++) begin
+      send(index % 2, fresh_page_anywhere());
+    end
+    wait_cycles(8);
+    accepted_before = updates_accepted;
+    axi_read(REG_UPD_SEQ, value);
+    upd_seq_seen(value, cycle, accepted_before);
+    applied_before = updates_applied;
+    parked = waiting.num() + send_queue[0].size() + send_queue[1].size() + int'(req_busy[0]) + int'(req_busy[1]);
+
+    invalidate_started();
+    axi_write(REG_CTRL, 32'h3);
+    forget_cache();
+    closed_until = cycle + SWEEP_CYCLES;
+    response = cycle;
+    handshake = write_taken;
+
+    // bound the drain with the bench's own counts, which can only be high
+    unapplied = updates_accepted - count_edges(update_taken_edges, handshake + 1, cycle + 1) - applied_before;
+    unapplied = unapplied > 15 ? 15 : unapplied;
+    bound = latency + 2 * parked + 16 * (unapplied + 5) + 500;
+    note($sformatf("%s: write handshake at edge %0d, response at %0d, L %0d, P %0d, U %0d", what, handshake, response, latency,
+                   parked, unapplied));
+
+    // act while the hold stands
+    action = -1;
+    if (variant == "second command") begin
+
+      // start late enough that the handshake comes after H+10
+      wait_cycles(4);
+      axi_write(REG_CTRL, 32'h3);
+      action = write_taken;
+      acted = "second INVALIDATE write taken at";
+      if (write_response !== 2'b00) begin
+        fail($sformatf("%s: second INVALIDATE write answered %b", what, write_response));
+      end
+    end else if (variant == "way mask") begin
+      way_mask_written(32'h0, cycle);
+      axi_write(REG_WAY_MASK, 32'h0);
+      action = write_taken;
+      acted = "WAY_MASK write taken at";
+      bound = bound + 300;
+    end else if (core || registers) begin
+      while (cycle < handshake + 30) begin
+        @(posedge clk);
+      end
+      keep_inputs_in_reset = core;
+      action = cycle + 1;
+      acted = "reset fell after";
+      pulse_reset(core, registers, core ? RST_CYCLES : 2 * REG_RST_CYCLES, 0.4);
+      keep_inputs_in_reset = 1'b0;
+    end
+    if (action >= 0) begin
+      note($sformatf("%s: %s edge H+%0d", what, acted, action - handshake));
+    end
+
+    if (core) begin
+
+      // expect no update from the tenth edge to the reset, and the first one
+      // after it at the edge that the reset rule gives, which the rise check
+      // above judges
+      @(posedge clk);
+      if (!update_offered_at_rise) begin
+        fail($sformatf("%s: no update offered at the rise of rst_n", what));
+      end
+      wait_cycles(8);
+      first_taken = first_edge(update_taken_edges, handshake + 10);
+      if (first_taken >= 0 && first_taken <= rise_cycle) begin
+        fail($sformatf("%s: update taken at edge H+%0d while the hold stood, before rst_n rose after H+%0d", what,
+                       first_taken - handshake, rise_cycle - handshake));
+      end
+      note($sformatf("%s: rst_n fell after H+%0d and rose after H+%0d, first update taken at edge %0d after the rise", what,
+                     action - handshake, rise_cycle - handshake, first_taken - rise_cycle));
+      wait_status(32'h6, 32'h2, SWEEP_CYCLES + 200, {what, ": sweep after the reset, no invalidate-all"});
+      configure();
+      wait_status(32'h1, 32'h1, 100, {what, ": ports open after enable"});
+    end else begin
+
+      // read STATUS until INVALIDATING falls
+      status = 32'h4;
+      while (status[2] && cycle - response < bound) begin
+        axi_read(REG_STATUS, status);
+      end
+      if (status[2]) begin
+        fail($sformatf("%s: the sweep did not start within the bound, INVALIDATING still 1 %0d cycles after the write response (bound %0d)",
+                       what, cycle - response, bound));
+        stream_on = 1'b0;
+        wait_status(32'h4, 32'h0, 3000, {what, ": invalidate-all once the stream stops"});
+      end else if (read_taken - response > bound) begin
+        fail($sformatf("%s: INVALIDATING seen 0 only %0d cycles after the write response, bound %0d", what, read_taken - response,
+                       bound));
+      end
+      invalidate_done(cycle);
+      note($sformatf("%s: INVALIDATING 0 at a read %0d cycles after the write response, bound %0d", what, read_taken - response,
+                     bound));
+
+      // a second command must have been ignored: the ports stay open
+      if (variant == "second command") begin
+        for (int index = 0; index < 4; index++) begin
+          wait_cycles(80);
+          expect_register(REG_STATUS, 32'h3, {what, ": STATUS after invalidate-all"});
+        end
+      end else begin
+        wait_cycles(120);
+      end
+
+      // judge the release from the ports
+      reopen = first_edge(request_ready_edges, response + 1);
+      expected = reopen - 259;
+      release_edge = first_edge(update_ready_edges, handshake + 10);
+      first_taken = first_edge(update_taken_edges, handshake + 10);
+      if (reopen < 0) begin
+        fail($sformatf("%s: request ports not open again", what));
+      end else begin
+        note($sformatf("%s: request ports reopen at edge H+%0d, upd_ready first 1 after the hold at H+%0d", what,
+                       reopen - handshake, release_edge - handshake));
+        if (first_taken >= 0 && first_taken < expected) begin
+          fail($sformatf("%s: update taken at edge H+%0d, while the hold stands until H+%0d", what, first_taken - handshake,
+                         expected - handshake));
+        end
+        if (release_edge != expected) begin
+          fail($sformatf("%s: upd_ready first 1 after the hold at edge H+%0d, expected H+%0d, 259 edges before the request ports reopen",
+                         what, release_edge - handshake, expected - handshake));
+        end else if (first_taken != expected) begin
+          fail($sformatf("%s: first update after the hold taken at edge H+%0d, expected at the release, H+%0d", what,
+                         first_taken - handshake, expected - handshake));
+        end
+        taken_after_release = count_edges(update_taken_edges, expected, expected + 100);
+        note($sformatf("%s: %0d updates taken in the 100 cycles from the release", what, taken_after_release));
+        if (taken_after_release < 15) begin
+          fail($sformatf("%s: only %0d updates taken in the 100 cycles from the release", what, taken_after_release));
+        end
+        if (action >= 0 && (action < handshake + 10 || action >= expected - 6)) begin
+          fail($sformatf("%s: action at edge H+%0d, outside the drain with the hold standing (H+10 to H+%0d)", what,
+                         action - handshake, expected - 6 - handshake));
+        end
+      end
+    end
+
+    // every update before the hold was taken at full rate, up to H+8 or H+9
+    last_before = last_edge(update_taken_edges, handshake + 10);
+    note($sformatf("%s: last update before the hold taken at edge H+%0d", what, last_before - handshake));
+    if (last_before < handshake + 8) begin
+      fail($sformatf("%s: last update before the hold taken at edge H+%0d, expected H+8 or H+9 with one offered in every cycle",
+                     what, last_before - handshake));
+    end
+
+    // every accepted update is applied, and each page answers with its last
+    stream_on = 1'b0;
+    wait_quiet(3000, what);
+    port_log_on = 1'b0;
+    wait_updates_applied(2000, what);
+    expect_register(REG_UPD_SEQ, {23'h0, 1'b1, 4'h0, 4'(updates_accepted - updates_base - 1 + sequence_offset)},
+                    {what, ": UPD_SEQ"});
+    foreach (stream_pages[index]) begin
+      send(index % 2, stream_pages[index]);
+    end
+    wait_quiet(3000, {what, ": lookups of the stream's pages"});
+    check_counters(what, count_fill_strays, -1);
+  endtask
+
+  // Test invalidate-all under a stream of updates, alone and with a second
+  // command, a WAY_MASK write or a reset while the hold stands. The rounds
+  // share one call, which keeps the bench's Verilator build small.
+  task automatic check_update_stream();
+    string variants [6];
+    variants = '{"plain", "second command", "way mask", "register reset", "core reset", "both resets"};
+    pick_hot(2, stream_pages);
+    stream_next = 0;
+    warm(stream_pages, "warm the stream's pages");
+    foreach (variants[index]) begin
+
+      // disable way 1 of bank 3, which the round enables during the drain
+      if (variants[index] == "way mask") begin
+        way_mask_written(32'h0000_2000, cycle);
+        axi_write(REG_WAY_MASK, 32'h0000_2000);
+      end
+      invalidate_under_stream(variants[index]);
+
+      // stop a failing run here, since each round below would wait out its bound
+      if (errors > 0) begin
+        note("stopping after the errors above");
+        return;
+      end
+    end
+  endtask
+
   // measure the parked-entry capacity of every bank: send misses, about a
   // third of them joining the group of a page sent six pairs earlier, with
   // the fills held until the ports stop accepting
@@ -3234,6 +3527,7 @@
       "update_race": test_update_race();
       "release_starve": test_release_starve();
       "invalidate_all": test_invalidate_all();
+      "update_stream": start_up();
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
       "reset_both": test_reset_both();
@@ -3244,6 +3538,9 @@
       "mixed": test_mixed();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    if (test_name == "invalidate_all" || test_name == "update_stream") begin
+      check_update_stream();
+    end
     if (test_name != "workload" && test_name != "latency") begin
       stop_traffic();
       ready_mode[0] = 0;
--- a/tests/reset_edges/rmc_reset_edges_tb.sv
+++ b/tests/reset_edges/rmc_reset_edges_tb.sv
@@ -58,7 +58,7 @@
 
   rmc_top dut (.*);
 
-  localparam logic [31:0] BLOCK_ID = 32'h524D_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h524D_4302;
   localparam int EDGES_WATCHED = 12;
 
   string test_name = "core";
