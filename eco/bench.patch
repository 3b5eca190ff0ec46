Release 1.1: testbench and reference model for the new reset behaviour
Written by scripts/eco_patches.sh from an edited copy; make applies it with patch -p1.

--- a/model/rmc_model_pkg.sv
+++ b/model/rmc_model_pkg.sv
@@ -554,8 +554,9 @@
     count_fill_strays = 0;
   endfunction
 
-  // lose requests, reads and updates in flight at a core reset
-  function automatic void core_reset(longint cycle);
+  // lose requests, reads and updates in flight at a core reset, and clear
+  // the configuration
+  function automatic void core_reset(longint cycle, bit bypass = 1'b0);
     total_dropped_requests = total_dropped_requests + waiting.num();
     waiting.delete();
     tags_in_use.delete();
@@ -572,10 +573,234 @@
     way_mask = 0;
     certain_after = cycle;
     clear_counts();
+    config_reset(cycle, bypass);
   endfunction
 
   function automatic bit quiet();
     return waiting.num() == 0 && read_open.num() == 0;
   endfunction
 
+  // Follow the core reset synchronizer from the rst_n pin, as sampled at
+  // each clk edge. The register domain's notice is the pin two edges back,
+  // and in functional mode the core's registers are in reset at an edge
+  // once the pin was low two, three and four edges back. Test mode bypasses
+  // the synchronizer, so both follow the pin at once.
+  localparam int PIN_EDGES = 32;
+  bit pin_low [PIN_EDGES];
+  bit pin_bypass [PIN_EDGES];
+  longint pin_edge = -1;
+
+  function automatic void reset_pin_sampled(longint at_edge, bit low, bit bypass);
+    pin_low[at_edge % PIN_EDGES] = low;
+    pin_bypass[at_edge % PIN_EDGES] = bypass;
+    pin_edge = at_edge;
+  endfunction
+
+  function automatic bit pin_low_at(longint at_edge);
+    if (at_edge < 1 || at_edge > pin_edge || at_edge <= pin_edge - PIN_EDGES) begin
+      fail($sformatf("model: rst_n at edge %0d is outside the pin history (last edge %0d)", at_edge, pin_edge));
+      return 1'b0;
+    end
+    return pin_low[at_edge % PIN_EDGES];
+  endfunction
+
+  function automatic bit bypass_at(longint at_edge);
+    return at_edge >= 1 && at_edge <= pin_edge && at_edge > pin_edge - PIN_EDGES && pin_bypass[at_edge % PIN_EDGES];
+  endfunction
+
+  function automatic bit core_notice_at(longint at_edge);
+    if (bypass_at(at_edge)) begin
+      return pin_low_at(at_edge);
+    end
+    return pin_low_at(at_edge - 2);
+  endfunction
+
+  function automatic bit core_in_reset_at(longint at_edge);
+    if (bypass_at(at_edge)) begin
+      return pin_low_at(at_edge);
+    end
+    return pin_low_at(at_edge - 2) && pin_low_at(at_edge - 3) && pin_low_at(at_edge - 4);
+  endfunction
+
+  // Answer a write taken at the reg_clk edge `at_edge`. A notice at the next
+  // reg_clk edge answers it SLVERR there. Otherwise it goes to the core,
+  // which takes it at a clk edge where it is not in reset, and is answered
+  // OKAY at the reg_clk edge after that, or SLVERR if the notice withdraws
+  // it first (test mode only). Returns the edge at which BVALID shows at
+  // the pins, or -1 while the answer is still open at `last`.
+  function automatic longint write_answer(longint at_edge, longint last, output bit [1:0] response, output bit withdrawn);
+    response = 2'b00;
+    withdrawn = 1'b0;
+    if (at_edge + 2 > last) begin
+      return -1;
+    end
+    if (core_notice_at(at_edge + 2)) begin
+      response = 2'b10;
+      return at_edge + 4;
+    end
+    for (longint answer = at_edge + 4; answer <= last; answer += 2) begin
+      if (!core_in_reset_at(answer - 1)) begin
+        return answer + 2;
+      end
+      if (core_notice_at(answer)) begin
+        response = 2'b10;
+        withdrawn = 1'b1;
+        return answer + 2;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Keep the loads of each configuration register that a read may still
+  // see, in order. A read taken at a reg_clk edge up to `last_old` sees the
+  // value ahead of a load, one after `last_either` sees the load's value,
+  // and one in between either. A load that may not have happened keeps both.
+  typedef struct {
+    bit [31:0] value;
+    bit known;
+    longint last_old;
+    longint last_either;
+    bit maybe;
+  } config_load_t;
+
+  config_load_t config_loads [bit [9:0]][$];
+  longint config_reads_certain = 0;
+  longint config_reads_either = 0;
+
+  function automatic bit [31:0] config_mask(bit [9:0] word);
+    case (word)
+      10'h001: return 32'h0000_0001;
+      10'h004: return 32'hFFFF_FFF8;
+      10'h005: return 32'h0000_00FF;
+      10'h006: return 32'hFFFF_FFFF;
+      default: return 32'h0000_0000;
+    endcase
+  endfunction
+
+  function automatic void config_start();
+    config_load_t unknown;
+    unknown.value = 0;
+    unknown.known = 1'b0;
+    unknown.last_old = -1;
+    unknown.last_either = -1;
+    unknown.maybe = 1'b0;
+    foreach (config_loads[word]) begin
+      config_loads[word].delete();
+    end
+    for (int word = 1; word <= 6; word++) begin
+      if (config_mask(10'(word)) != 0) begin
+        config_loads[10'(word)].push_back(unknown);
+      end
+    end
+  endfunction
+
+  // fold loads that no read can still tell apart into the first entry
+  function automatic void config_prune(bit [9:0] word, longint at_edge);
+    while (config_loads[word].size() > 1 && config_loads[word][1].last_either < at_edge - 40) begin
+      if (config_loads[word][1].maybe) begin
+        config_loads[word][0].known = config_loads[word][0].known && config_loads[word][1].known &&
+                                      config_loads[word][0].value == config_loads[word][1].value;
+      end else begin
+        config_loads[word][0].value = config_loads[word][1].value;
+        config_loads[word][0].known = config_loads[word][1].known;
+      end
+      config_loads[word].delete(1);
+    end
+  endfunction
+
+  // A write goes ahead of a reset whose window starts at the same edge,
+  // since the core is never in reset at the edge that applies a write.
+  function automatic void config_load(bit [9:0] word, config_load_t load, bit is_reset);
+    int place;
+    place = config_loads[word].size();
+    while (place > 1 && (is_reset ? config_loads[word][place - 1].last_old > load.last_old
+                                  : config_loads[word][place - 1].last_old >= load.last_old)) begin
+      place = place - 1;
+    end
+    config_loads[word].insert(place, load);
+    config_prune(word, load.last_old);
+  endfunction
+
+  function automatic void config_written(bit [9:0] word, bit [31:0] data, bit [3:0] strobe, longint last_old, longint last_either,
+                                         bit maybe);
+    config_load_t load;
+    config_load_t previous;
+    bit [31:0] lanes;
+    int place;
+    if (!config_loads.exists(word)) begin
+      return;
+    end
+    place = config_loads[word].size();
+    while (place > 1 && config_loads[word][place - 1].last_old >= last_old) begin
+      place = place - 1;
+    end
+    previous = config_loads[word][place - 1];
+    lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
+    load.value = ((previous.value & ~lanes) | (data & lanes)) & config_mask(word);
+    load.known = previous.known || (config_mask(word) & ~lanes) == 0;
+    load.last_old = last_old;
+    load.last_either = last_either;
+    load.maybe = maybe;
+    config_load(word, load, 1'b0);
+  endfunction
+
+  // The core's registers take a reset at the 5th or 6th clk edge after the
+  // fall of rst_n, or at the first in test mode, so a read up to the 5th
+  // sees the old value. `at_edge` is the last clk edge before the fall.
+  function automatic void config_reset(longint at_edge, bit bypass);
+    config_load_t load;
+    load.value = 0;
+    load.known = 1'b1;
+    load.last_old = bypass ? at_edge + 1 : at_edge + 5;
+    load.last_either = bypass ? at_edge + 1 : at_edge + 6;
+    load.maybe = 1'b0;
+    foreach (config_loads[word]) begin
+      config_load(word, load, 1'b1);
+    end
+  endfunction
+
+  // judge a read of a configuration register taken at the reg_clk edge `at_edge`
+  function automatic void config_read(bit [9:0] word, longint at_edge, bit [31:0] data);
+    bit [31:0] allowed [$];
+    bit known;
+    bit found;
+    string list;
+    if (!config_loads.exists(word)) begin
+      return;
+    end
+    known = config_loads[word][0].known;
+    allowed.push_back(config_loads[word][0].value);
+    for (int index = 1; index < config_loads[word].size(); index++) begin
+      config_load_t load;
+      load = config_loads[word][index];
+      if (at_edge <= load.last_old) begin
+        break;
+      end
+      if (at_edge > load.last_either && !load.maybe) begin
+        allowed.delete();
+        known = 1'b1;
+      end
+      allowed.push_back(load.value);
+      known = known && load.known;
+    end
+    if (!known) begin
+      return;
+    end
+    allowed = allowed.unique();
+    found = 1'b0;
+    list = "";
+    foreach (allowed[index]) begin
+      found = found || data == allowed[index];
+      list = {list, $sformatf(" %08h", allowed[index])};
+    end
+    if (!found) begin
+      fail($sformatf("register %03h read at edge %0d returned %08h, expected one of%s", {word, 2'b00}, at_edge, data, list));
+    end
+    if (allowed.size() > 1) begin
+      config_reads_either = config_reads_either + 1;
+    end else begin
+      config_reads_certain = config_reads_certain + 1;
+    end
+  endfunction
+
 endpackage
--- a/tb/rmc_tb.sv
+++ b/tb/rmc_tb.sv
@@ -139,6 +139,20 @@
     s_axi_rresp = axi_rresp;
   endfunction
 
+  // sample the reset pins and reg_clk at the same time; reg_clk is low just
+  // before each of its rising edges
+  logic s_rst_n;
+  logic s_reg_rst_n;
+  logic s_test_mode;
+  logic s_reg_clk;
+
+  function automatic void sample_pins();
+    s_rst_n = rst_n;
+    s_reg_rst_n = reg_rst_n;
+    s_test_mode = test_mode;
+    s_reg_clk = reg_clk;
+  endfunction
+
   // toggle reg_clk with every rising edge of clk, in the same time step,
   // so that its rising edges fall on clk's
   longint cycle = 0;
@@ -153,6 +167,7 @@
     forever begin
       #(low_ns - 0.010);
       sample_outputs();
+      sample_pins();
       #(0.010);
       cycle = cycle + 1;
       clk = 1'b1;
@@ -304,7 +319,10 @@
   bit write_lock = 1'b0;
   bit read_lock = 1'b0;
   longint write_taken = -1;
+  logic [1:0] write_response = 2'b00;
+  longint read_taken = -1;
   longint core_reset_cycle = 0;
+  longint core_release_cycle = 0;
   bit enable_sent = 1'b0;
   longint closed_until = 0;
   bit keep_inputs_in_reset = 1'b0;
@@ -671,9 +689,6 @@
       if (s_rsp0_valid !== 1'b0 || s_rsp1_valid !== 1'b0 || s_tbl_req_valid !== 1'b0) begin
         fail("a core valid output is not 0 while rst_n is low");
       end
-      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
-        fail("s_axi_awready or s_axi_wready is not 0 while rst_n is low");
-      end
     end
     if (checks_on && rst_n === 1'b1) begin
       if ($isunknown({s_req0_ready, s_req1_ready, s_rsp0_valid, s_rsp1_valid, s_tbl_req_valid, s_tbl_fill_ready, s_upd_ready})) begin
@@ -693,7 +708,7 @@
   // reset the table side and the migration engine with the core
   always @(negedge rst_n) begin
     if (started) begin
-      core_reset(cycle);
+      core_reset(cycle, test_mode === 1'b1);
       foreach (reads_pending[index]) begin
         reads_cancelled.push_back(reads_pending[index]);
       end
@@ -720,6 +735,7 @@
 
   always @(posedge rst_n) begin
     closed_until = cycle + SWEEP_CYCLES;
+    core_release_cycle = cycle;
   end
 
   // drive AXI4-Lite; a reset of the register domain restarts the transfer
@@ -758,6 +774,7 @@
     b_done = 1'b0;
     waited = 0;
     write_taken = -1;
+    write_response = 2'bxx;
     while (!b_done) begin
       bit awvalid;
       bit wvalid;
@@ -791,9 +808,7 @@
         if (axi_bready && s_axi_bvalid === 1'b1) begin
           b_done = 1'b1;
           bready = 1'b0;
-          if (s_axi_bresp !== 2'b00) begin
-            fail($sformatf("write to %03h answered with BRESP %b", address, s_axi_bresp));
-          end
+          write_response = s_axi_bresp;
         end else if (aw_done && w_done) begin
           bready = 1'b1;
         end
@@ -813,7 +828,7 @@
       axi_wvalid = wvalid;
       axi_bready = bready;
     end
-    if (address == REG_CTRL && !data[0]) begin
+    if (address == REG_CTRL && (!data[0] || write_response !== 2'b00)) begin
       enable_sent = 1'b0;
     end
     write_lock = 1'b0;
@@ -833,6 +848,7 @@
     r_done = 1'b0;
     waited = 0;
     data = 0;
+    read_taken = -1;
     while (!r_done) begin
       bit arvalid;
       bit rready;
@@ -858,6 +874,7 @@
         end
         if (!ar_done && axi_arvalid && s_axi_arready === 1'b1) begin
           ar_done = 1'b1;
+          read_taken = cycle;
           arvalid = 1'b0;
           rready = 1'b1;
         end else if (s_axi_rvalid === 1'b1 && !ar_done && !r_done) begin
@@ -894,6 +911,202 @@
     end
   end
 
+  // Follow the register port at the pins. Every write and read handshake
+  // gets exactly one response, at the edge and with the answer that the
+  // reference model gives, and none comes without one. A reset of the
+  // register domain drops the transfers in flight, as it resets the master.
+  typedef struct {
+    longint taken;
+    bit [9:0] word;
+    bit [31:0] data;
+    bit [3:0] strobe;
+    bit shown;
+    bit late;
+    logic [1:0] response;
+  } port_transfer_t;
+
+  port_transfer_t port_writes_open [$];
+  port_transfer_t port_reads_open [$];
+  longint port_writes = 0;
+  longint port_write_answers = 0;
+  longint port_writes_dropped = 0;
+  longint port_slverrs = 0;
+  longint port_withdrawn = 0;
+  longint port_reads = 0;
+  longint port_read_answers = 0;
+  longint port_reads_dropped = 0;
+  longint port_reset_edges = 0;
+
+  function automatic void judge_write_readies();
+    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
+      if (s_test_mode !== 1'b1 && core_in_reset_at(cycle)) begin
+        fail("axi_awready or axi_wready is 1 at a reg_clk edge at which the core is in reset");
+      end else if (core_notice_at(cycle - 2)) begin
+        fail("axi_awready or axi_wready is 1 at the reg_clk edge after one that saw the core reset coming");
+      end
+    end
+    if (s_test_mode !== 1'b1 && core_in_reset_at(cycle)) begin
+      port_reset_edges = port_reset_edges + 1;
+    end
+  endfunction
+
+  function automatic void judge_writes();
+    logic [1:0] response;
+    bit withdrawn;
+    longint due;
+
+    // expect the oldest write's answer at the edge that the model gives
+    if (port_writes_open.size() > 0 && !port_writes_open[0].shown) begin
+      due = -1;
+      if (cycle <= port_writes_open[0].taken + 16) begin
+        due = write_answer(port_writes_open[0].taken, cycle, response, withdrawn);
+      end
+      if (s_axi_bvalid === 1'b1) begin
+        if (due != cycle) begin
+          fail($sformatf("write to %03h taken at edge %0d answered at edge %0d, expected at %0d", {port_writes_open[0].word, 2'b00},
+                         port_writes_open[0].taken, cycle, due));
+        end else if (s_axi_bresp !== response) begin
+          fail($sformatf("write to %03h taken at edge %0d answered with BRESP %b, expected %b", {port_writes_open[0].word, 2'b00},
+                         port_writes_open[0].taken, s_axi_bresp, response));
+        end
+        port_writes_open[0].shown = 1'b1;
+        port_writes_open[0].response = s_axi_bresp;
+        if (s_axi_bresp === 2'b00) begin
+          config_written(port_writes_open[0].word, port_writes_open[0].data, port_writes_open[0].strobe, cycle - 2, cycle - 2,
+                         1'b0);
+        end else begin
+          port_slverrs = port_slverrs + 1;
+          port_withdrawn = port_withdrawn + longint'(withdrawn);
+        end
+      end else if (!port_writes_open[0].late && ((due >= 0 && due <= cycle) || cycle > port_writes_open[0].taken + 16)) begin
+        fail($sformatf("write to %03h taken at edge %0d not answered at edge %0d", {port_writes_open[0].word, 2'b00},
+                       port_writes_open[0].taken, due >= 0 ? due : cycle));
+        port_writes_open[0].late = 1'b1;
+      end
+    end else if (s_axi_bvalid === 1'b1 && port_writes_open.size() == 0) begin
+      fail("BVALID with no write handshake waiting for its response");
+    end
+
+    // hold the answer until the master takes it
+    if (port_writes_open.size() > 0 && port_writes_open[0].shown) begin
+      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== port_writes_open[0].response) begin
+        fail($sformatf("response to the write to %03h withdrawn or changed before it was taken", {port_writes_open[0].word, 2'b00}));
+        void'(port_writes_open.pop_front());
+      end else if (axi_bready === 1'b1) begin
+        void'(port_writes_open.pop_front());
+        port_write_answers = port_write_answers + 1;
+      end
+    end
+
+    // count a new handshake of address and data
+    if (axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+      port_transfer_t write;
+      write.taken = cycle;
+      write.word = axi_awaddr[11:2];
+      write.data = axi_wdata;
+      write.strobe = axi_wstrb;
+      write.shown = 1'b0;
+      write.late = 1'b0;
+      write.response = 2'bxx;
+      port_writes_open.push_back(write);
+      port_writes = port_writes + 1;
+    end else if ((axi_awvalid === 1'b1 && s_axi_awready === 1'b1) || (axi_wvalid === 1'b1 && s_axi_wready === 1'b1)) begin
+      fail("write address and data taken at different reg_clk edges");
+    end
+  endfunction
+
+  function automatic void judge_reads();
+
+    // expect each read's data at the next reg_clk edge, as the model gives it
+    if (port_reads_open.size() > 0 && !port_reads_open[0].shown) begin
+      if (s_axi_rvalid === 1'b1) begin
+        if (cycle != port_reads_open[0].taken + 2) begin
+          fail($sformatf("read of %03h taken at edge %0d answered at edge %0d, expected at %0d", {port_reads_open[0].word, 2'b00},
+                         port_reads_open[0].taken, cycle, port_reads_open[0].taken + 2));
+        end
+        if (s_axi_rresp !== 2'b00) begin
+          fail($sformatf("read of %03h answered with RRESP %b", {port_reads_open[0].word, 2'b00}, s_axi_rresp));
+        end
+        if (port_reads_open[0].word == 0 && s_axi_rdata !== 32'h524D_4301) begin
+          fail($sformatf("ID reads %08h", s_axi_rdata));
+        end
+        config_read(port_reads_open[0].word, port_reads_open[0].taken, s_axi_rdata);
+        port_reads_open[0].shown = 1'b1;
+        port_reads_open[0].data = s_axi_rdata;
+      end else if (!port_reads_open[0].late && cycle >= port_reads_open[0].taken + 2) begin
+        fail($sformatf("read of %03h taken at edge %0d not answered at edge %0d", {port_reads_open[0].word, 2'b00},
+                       port_reads_open[0].taken, port_reads_open[0].taken + 2));
+        port_reads_open[0].late = 1'b1;
+      end
+    end else if (s_axi_rvalid === 1'b1 && port_reads_open.size() == 0) begin
+      fail("RVALID with no read handshake waiting for its response");
+    end
+
+    // hold the data until the master takes it
+    if (port_reads_open.size() > 0 && port_reads_open[0].shown) begin
+      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== port_reads_open[0].data) begin
+        fail($sformatf("read data of %03h withdrawn or changed before it was taken", {port_reads_open[0].word, 2'b00}));
+        void'(port_reads_open.pop_front());
+      end else if (axi_rready === 1'b1) begin
+        void'(port_reads_open.pop_front());
+        port_read_answers = port_read_answers + 1;
+      end
+    end
+
+    // count a new read handshake
+    if (axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      port_transfer_t read;
+      read.taken = cycle;
+      read.word = axi_araddr[11:2];
+      read.shown = 1'b0;
+      read.late = 1'b0;
+      port_reads_open.push_back(read);
+      port_reads = port_reads + 1;
+    end
+  endfunction
+
+  // judge the port at each rising edge of reg_clk, after feeding the model
+  // the reset pin of every clk edge
+  always @(posedge clk) begin : register_port
+    reset_pin_sampled(cycle, s_rst_n !== 1'b1, s_test_mode === 1'b1);
+    if (started && s_reg_clk === 1'b0) begin
+      if (s_reg_rst_n !== 1'b1) begin
+        foreach (port_writes_open[index]) begin
+          if (!port_writes_open[index].shown) begin
+            config_written(port_writes_open[index].word, port_writes_open[index].data, port_writes_open[index].strobe,
+                           port_writes_open[index].taken + 4, port_writes_open[index].taken + 8, 1'b1);
+          end
+        end
+        port_writes_dropped = port_writes_dropped + port_writes_open.size();
+        port_reads_dropped = port_reads_dropped + port_reads_open.size();
+        port_writes_open.delete();
+        port_reads_open.delete();
+      end else begin
+        if (checks_on && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
+          fail("an AXI4-Lite ready or valid output is unknown after reset");
+        end
+        judge_write_readies();
+        judge_writes();
+        judge_reads();
+      end
+    end
+  end
+
+  // check at the end that every handshake was answered once
+  function automatic void check_register_port();
+    if (port_writes_open.size() > 0 || port_reads_open.size() > 0) begin
+      fail($sformatf("%0d writes and %0d reads taken at the pins are still unanswered at the end", port_writes_open.size(),
+                     port_reads_open.size()));
+    end
+    if (port_write_answers + port_writes_dropped + port_writes_open.size() != port_writes ||
+        port_read_answers + port_reads_dropped + port_reads_open.size() != port_reads) begin
+      fail("register port counts disagree");
+    end
+    note($sformatf("register port: %0d writes taken and answered (%0d SLVERR, %0d of them withdrawn), %0d reads, %0d and %0d dropped by reg_rst_n, readies checked at %0d edges in a core reset, %0d reads judged exact and %0d in a window",
+                   port_write_answers, port_slverrs, port_withdrawn, port_read_answers, port_writes_dropped, port_reads_dropped,
+                   port_reset_edges, config_reads_certain, config_reads_either));
+  endfunction
+
   // poll UPD_SEQ
   initial begin
     bit [31:0] value;
@@ -984,15 +1197,32 @@
     end
   endtask
 
-  task automatic start_up();
+  // Start from power-up with each reset pin low for its own number of clk
+  // cycles, released 0.3 of a period after an edge. The core's registers
+  // read their reset values from then on.
+  task automatic start_up(input int core_cycles = 2 * RST_CYCLES, input int reg_cycles = 2 * RST_CYCLES);
+    int first;
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     started = 1'b1;
-    wait_cycles(2 * RST_CYCLES);
+    config_start();
+    config_reset(cycle, 1'b0);
+    first = core_cycles < reg_cycles ? core_cycles : reg_cycles;
+    wait_cycles(first);
     $asserton;
     #(period_ns * 0.3);
-    reg_rst_n = 1'b1;
-    rst_n = 1'b1;
+    if (reg_cycles == first) begin
+      reg_rst_n = 1'b1;
+    end
+    if (core_cycles == first) begin
+      rst_n = 1'b1;
+    end
+    if (core_cycles != reg_cycles) begin
+      wait_cycles(core_cycles + reg_cycles - 2 * first);
+      #(period_ns * 0.3);
+      reg_rst_n = 1'b1;
+      rst_n = 1'b1;
+    end
     wait_cycles(4);
     checks_on = 1'b1;
     expect_register(REG_ID, 32'h524D4301, "ID after reset");
@@ -1403,6 +1633,7 @@
     bit [28:0] other;
     int first;
     int marks [4];
+    bit [31:0] drops_before;
     start_up();
     pick_hot(4, pages);
     warm(pages, "warm");
@@ -1612,6 +1843,30 @@
         end
       end
     end
+
+    // An update that meets its page's open group while the fill is still
+    // held is taken by the group, so it must not count as dropped.
+    note("update ahead of a held fill in every bank");
+    table_latency = 20;
+    axi_read(REG_UPD_DROP_COUNT, drops_before);
+    for (int bank = 0; bank < 8; bank++) begin
+      page = fresh_page(bank, 150 + bank);
+      fill_hold = 1'b1;
+      send(bank % 2, page, new_mark());
+      wait_read(page, 500, "held read");
+      push_update(page);
+      wait_updates_applied(1000, "update ahead of its fill");
+      fill_hold = 1'b0;
+      wait_quiet(1000, "fill after its update");
+      wait_cycles(resident_delay);
+      first = mark_next + 1;
+      send(0, page, new_mark());
+      send(1, page, new_mark());
+      wait_quiet(1000, "lookups after the held fill");
+      expect_marks_hit(first, mark_next, 1'b1, "lookups after the held fill");
+    end
+    expect_register(REG_UPD_DROP_COUNT, drops_before, "UPD_DROP_COUNT after updates ahead of their fills");
+
     check_counters("after races", 0, -1);
   endtask
 
@@ -1854,6 +2109,134 @@
     end
   endtask
 
+  // Sweep a core reset across a register write and a stream of reads. The
+  // fall comes at each clk edge from the write's start to past its answer,
+  // at three phases of each, so at six phases of reg_clk, and the rise at
+  // three phases too. In functional mode an update is offered from the
+  // fall, so that the release checks see each rise. In test mode the reset
+  // has no lead and the release no synchronizer.
+  task automatic sweep_core_reset_port(input int offsets, input bit bypass);
+    int before_fall = 0;
+    int refused = 0;
+    int held = 0;
+    int reads_old = 0;
+    int reads_either = 0;
+    int reads_reset = 0;
+    longint withdrawn_before;
+    int old_last;
+    int reset_first;
+    withdrawn_before = port_withdrawn;
+    old_last = bypass ? 1 : 5;
+    reset_first = bypass ? 2 : 7;
+    note($sformatf("core reset swept across a register write and reads%s", bypass ? " in test mode" : ""));
+    keep_inputs_in_reset = 1'b1;
+    for (int offset = 0; offset < offsets; offset++) begin
+      for (int phase = 0; phase < 3; phase++) begin
+        bit [31:0] old_value;
+        bit [31:0] new_value;
+        real fall_fraction;
+        real rise_fraction;
+        bit reading;
+        longint fall;
+        longint rise;
+        fall_fraction = 0.1 + 0.35 * phase;
+        rise_fraction = 0.1 + 0.35 * ((phase + offset) % 3);
+        old_value = (random32() & 32'hFFFF_FFF8) | 32'h100;
+        do begin
+          new_value = random32() & 32'hFFFF_FFF8;
+        end while (new_value == old_value || new_value == 0);
+        axi_write(REG_TABLE_BASE_LO, old_value);
+        if (write_response !== 2'b00) begin
+          fail($sformatf("write away from any reset answered %b", write_response));
+        end
+
+        fall = -1;
+        rise = -1;
+        reading = 1'b1;
+        fork
+          axi_write(REG_TABLE_BASE_LO, new_value);
+          begin
+            bit [31:0] value;
+            while (reading) begin
+              axi_read(REG_TABLE_BASE_LO, value);
+              if (fall < 0 || read_taken <= fall) begin
+                continue;
+              end
+              if (read_taken <= fall + old_last) begin
+                reads_old = reads_old + 1;
+              end else if (read_taken < fall + reset_first) begin
+                reads_either = reads_either + 1;
+              end else if (rise < 0 || read_taken <= rise) begin
+                reads_reset = reads_reset + 1;
+                if (value != 0) begin
+                  fail($sformatf("TABLE_BASE_LO read at edge %0d after the fall of rst_n returns %08h, expected 0",
+                                 read_taken - fall, value));
+                end
+              end
+            end
+          end
+          begin
+            wait_cycles(offset);
+            @(posedge clk);
+            #(period_ns * fall_fraction);
+            rst_n = 1'b0;
+            fall = cycle;
+            if (!bypass) begin
+              push_update(fresh_page_anywhere());
+            end
+            wait_cycles(RST_CYCLES + (rise_fraction < fall_fraction ? 1 : 0));
+            #(period_ns * rise_fraction);
+            rst_n = 1'b1;
+            rise = cycle;
+            wait_cycles(12);
+            reading = 1'b0;
+          end
+        join
+
+        // Judge the write by its handshake edge, as in the loop below, and
+        // check what the register holds after the reset. In test mode the
+        // core takes the reset at once, so a write taken in the last three
+        // edges before the fall is refused as well.
+        begin
+          bit [31:0] value;
+          bit [31:0] expected;
+          axi_read(REG_TABLE_BASE_LO, value);
+          expected = 0;
+          if (write_taken <= fall) begin
+            before_fall = before_fall + 1;
+            if (write_response !== (bypass && write_taken > fall - 3 ? 2'b10 : 2'b00)) begin
+              fail($sformatf("write taken %0d edges before the fall answered %b", fall - write_taken, write_response));
+            end
+          end else if (write_taken <= rise) begin
+            refused = refused + 1;
+            if (write_response !== 2'b10) begin
+              fail($sformatf("write taken at edge %0d after the fall of rst_n answered %b", write_taken - fall, write_response));
+            end
+          end else begin
+            held = held + 1;
+            expected = new_value;
+            if (write_response !== 2'b00) begin
+              fail($sformatf("write taken at edge %0d after the rise of rst_n answered %b", write_taken - rise, write_response));
+            end
+          end
+          if (value != expected) begin
+            fail($sformatf("TABLE_BASE_LO reads %08h after the swept reset, expected %08h (written %08h, taken at %0d, fall at %0d)",
+                           value, expected, new_value, write_taken, fall));
+          end
+        end
+      end
+    end
+    keep_inputs_in_reset = 1'b0;
+    note($sformatf("swept writes: %0d taken before the fall, %0d refused, %0d held to the rise; reads: %0d old, %0d either, %0d reset, %0d withdrawn",
+                   before_fall, refused, held, reads_old, reads_either, reads_reset, port_withdrawn - withdrawn_before));
+    if (before_fall == 0 || refused == 0 || held == 0 || reads_old == 0 || (reads_either == 0 && !bypass) || reads_reset == 0) begin
+      fail("the swept resets missed a case of the register port");
+    end
+    if (bypass && port_withdrawn == withdrawn_before) begin
+      fail("no write request was withdrawn by a reset in test mode");
+    end
+  endtask
+
   // test core resets in mid-traffic with reads outstanding, stray fills, an
   // access in the first cycle after each, and one in each cycle of a write
   task automatic test_reset_core();
@@ -1920,8 +2303,14 @@
       keep_inputs_in_reset = 1'b0;
       note($sformatf("%0d reads cancelled by the reset", reads_cancelled.size()));
 
-      // expect the write attempted during the reset to take effect after it
-      expect_register(REG_TABLE_BASE_HI, {24'h0, high}, "TABLE_BASE_HI written during a core reset");
+      // Expect the write attempted during the reset to be held off by the
+      // readies and applied after the release, or answered SLVERR and not
+      // applied if it was taken while rst_n was low.
+      if (write_response === 2'b00 && write_taken > core_reset_cycle && write_taken <= core_release_cycle) begin
+        fail($sformatf("TABLE_BASE_HI write taken at edge %0d, while rst_n was low, answered OKAY", write_taken));
+      end
+      expect_register(REG_TABLE_BASE_HI, write_response === 2'b00 ? {24'h0, high} : 32'h0,
+                      "TABLE_BASE_HI written during a core reset");
       expect_register(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO after a core reset");
       expect_register(REG_CTRL, 32'h0, "CTRL after a core reset");
       expect_register(REG_WAY_MASK, 32'h0, "WAY_MASK after a core reset");
@@ -1964,11 +2353,26 @@
       end
     end
 
+    // A read taken up to the 5th clk edge after the fall returns the value
+    // from before it, one from the 7th edge on the reset value.
     note("register reads during a core reset");
+    value = table_base[31:0];
     fork
       pulse_reset(1'b1, 1'b0, 60, 0.3);
       begin
+        bit [31:0] earlier;
+        earlier = value;
         wait (rst_n === 1'b0);
+        axi_read(REG_TABLE_BASE_LO, value);
+        if (read_taken <= core_reset_cycle + 5 && value !== earlier) begin
+          fail($sformatf("TABLE_BASE_LO read at edge %0d after the fall of rst_n returns %08h, expected %08h",
+                         read_taken - core_reset_cycle, value, earlier));
+        end
+        if (read_taken >= core_reset_cycle + 7 && value !== 0) begin
+          fail($sformatf("TABLE_BASE_LO read at edge %0d after the fall of rst_n returns %08h, expected 0",
+                         read_taken - core_reset_cycle, value));
+        end
+        wait (cycle >= core_reset_cycle + 7);
         expect_register(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO read during a core reset");
         expect_register(REG_CTRL, 32'h0, "CTRL read during a core reset");
         expect_register(REG_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT read during a core reset");
@@ -1980,6 +2384,11 @@
     wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep");
     configure();
 
+    sweep_core_reset_port(14, 1'b0);
+    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep");
+    configure();
+    wait_updates_applied(1000, "updates held across the swept resets");
+
     note("core reset in each cycle of a register write");
     for (int offset = 0; offset < 12; offset++) begin
       bit [31:0] written;
@@ -1988,19 +2397,27 @@
         axi_write(REG_TABLE_BASE_LO, written);
         begin
           wait_cycles(offset);
-          pulse_reset(1'b1, 1'b0, RST_CYCLES, 0.5);
+          pulse_reset(1'b1, 1'b0, RST_CYCLES, 0.15 + 0.25 * (offset % 4));
         end
       join
-      // expect a write taken before the reset fell never to be applied, and
-      // one held off by the reset to be taken and applied after it
+
+      // A write taken before the fall is answered OKAY and cleared by the
+      // reset that follows. One taken while rst_n is low is answered SLVERR
+      // and never applied. One held off until after the rise is applied.
       axi_read(REG_TABLE_BASE_LO, value);
-      if (write_taken <= core_reset_cycle && value != 0) begin
-        fail($sformatf("TABLE_BASE_LO reads %08h after a core reset that followed its write (taken at %0d, reset at %0d)",
-                       value, write_taken, core_reset_cycle));
-      end
-      if (write_taken > core_reset_cycle && value != written) begin
-        fail($sformatf("TABLE_BASE_LO reads %08h, written %08h after a core reset (taken at %0d, reset at %0d)", value,
-                       written, write_taken, core_reset_cycle));
+      if (write_taken <= core_reset_cycle) begin
+        if (write_response !== 2'b00 || value != 0) begin
+          fail($sformatf("write taken before a core reset answered %b, TABLE_BASE_LO reads %08h after it (taken at %0d, reset at %0d)",
+                         write_response, value, write_taken, core_reset_cycle));
+        end
+      end else if (write_taken <= core_release_cycle) begin
+        if (write_response !== 2'b10 || value != 0) begin
+          fail($sformatf("write taken in a core reset answered %b, TABLE_BASE_LO reads %08h (taken at %0d, reset at %0d)",
+                         write_response, value, write_taken, core_reset_cycle));
+        end
+      end else if (write_response !== 2'b00 || value != written) begin
+        fail($sformatf("write taken after a core reset answered %b, TABLE_BASE_LO reads %08h, written %08h (taken at %0d, released at %0d)",
+                       write_response, value, written, write_taken, core_release_cycle));
       end
       axi_read(REG_LOOKUP_COUNT, value);
       if (value != 0) begin
@@ -2017,7 +2434,7 @@
   task automatic test_reset_reg();
     bit [28:0] pages [$];
     bit [31:0] value;
-    start_up();
+    start_up(2 * RST_CYCLES, 2 * REG_RST_CYCLES);
     pick_hot(4, pages);
     warm(pages, "warm");
     hot_pages = pages;
@@ -2065,7 +2482,7 @@
     bit [28:0] pages [$];
     bit [31:0] value;
     read_t stray;
-    start_up();
+    start_up(RST_CYCLES, 2 * REG_RST_CYCLES);
     pick_hot(4, pages);
     warm(pages, "warm");
     for (int offset = 0; offset < 6; offset++) begin
@@ -2122,6 +2539,8 @@
     wait_quiet(3000, "after resets in test mode");
     warm(pages, "warm in test mode");
     check_counters("in test mode", count_fill_strays, -1);
+    sweep_core_reset_port(8, 1'b1);
+    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep after resets in test mode");
     test_mode = 1'b0;
     pulse_reset(1'b1, 1'b1, RST_CYCLES, 0.4);
     wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep after test mode");
@@ -2831,6 +3250,7 @@
       ready_mode[1] = 0;
       wait_quiet(5000, "end of test");
     end
+    check_register_port();
   endtask
 
   // run the test
