// Remap cache top-level testbench

module rmc_tb;

  import rmc_model_pkg::*;
  import rmc_fault_pkg::*;

  // name the registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_TABLE_BASE_LO = 12'h010;
  localparam bit [11:0] REG_TABLE_BASE_HI = 12'h014;
  localparam bit [11:0] REG_WAY_MASK = 12'h018;
  localparam bit [11:0] REG_UPD_SEQ = 12'h01C;
  localparam bit [11:0] REG_PERR_LOG = 12'h020;
  localparam bit [11:0] REG_LOOKUP_COUNT = 12'h040;
  localparam bit [11:0] REG_HIT_COUNT = 12'h044;
  localparam bit [11:0] REG_MISS_COUNT = 12'h048;
  localparam bit [11:0] REG_MERGE_COUNT = 12'h04C;
  localparam bit [11:0] REG_FILL_DROP_COUNT = 12'h050;
  localparam bit [11:0] REG_UPD_DROP_COUNT = 12'h054;
  localparam bit [11:0] REG_PERR_COUNT = 12'h058;
  localparam bit [11:0] REG_UPD_COUNT = 12'h05C;

  localparam int RST_CYCLES = 8;
  localparam int REG_RST_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;

  // connect the design
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic req0_valid;
  logic req0_ready;
  logic [28:0] req0_page;
  logic [11:0] req0_tag;
  logic [6:0] req0_opcode;
  logic req1_valid;
  logic req1_ready;
  logic [28:0] req1_page;
  logic [11:0] req1_tag;
  logic [6:0] req1_opcode;

  logic rsp0_valid;
  logic rsp0_ready;
  logic [63:0] rsp0_data;
  logic rsp1_valid;
  logic rsp1_ready;
  logic [63:0] rsp1_data;

  logic tbl_req_valid;
  logic tbl_req_ready;
  logic [39:0] tbl_req_addr;
  logic tbl_fill_valid;
  logic tbl_fill_ready;
  logic [63:0] tbl_fill_data;

  logic upd_valid;
  logic upd_ready;
  logic [63:0] upd_data;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  rmc_top dut (.*);

  // set up the run
  string test_name = "basic";
  int seed = 1;
  real period_ns = 0.889;
  real high_ns = 0.444;
  real low_ns = 0.445;
  real drive_ns = 0.2;
  longint watchdog_cycles = 400000;
  bit trace_axi = 1'b0;

  // sample the outputs just before each rising edge of clk, so that every
  // process judges a handshake on the same values whatever the order in
  // which the simulator resumes them
  logic s_req0_ready;
  logic s_req1_ready;
  logic s_rsp0_valid;
  logic s_rsp1_valid;
  logic [63:0] s_rsp0_data;
  logic [63:0] s_rsp1_data;
  logic s_tbl_req_valid;
  logic [39:0] s_tbl_req_addr;
  logic s_tbl_fill_ready;
  logic s_upd_ready;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  function automatic void sample_outputs();
    s_req0_ready = req0_ready;
    s_req1_ready = req1_ready;
    s_rsp0_valid = rsp0_valid;
    s_rsp1_valid = rsp1_valid;
    s_rsp0_data = rsp0_data;
    s_rsp1_data = rsp1_data;
    s_tbl_req_valid = tbl_req_valid;
    s_tbl_req_addr = tbl_req_addr;
    s_tbl_fill_ready = tbl_fill_ready;
    s_upd_ready = upd_ready;
    s_axi_awready = axi_awready;
    s_axi_wready = axi_wready;
    s_axi_bvalid = axi_bvalid;
    s_axi_bresp = axi_bresp;
    s_axi_arready = axi_arready;
    s_axi_rvalid = axi_rvalid;
    s_axi_rdata = axi_rdata;
    s_axi_rresp = axi_rresp;
  endfunction

  // toggle reg_clk with every rising edge of clk, in the same time step,
  // so that its rising edges fall on clk's
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = 0.2 * period_ns;
    forever begin
      #(low_ns - 0.010);
      sample_outputs();
      #(0.010);
      cycle = cycle + 1;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // drive the request ports
  typedef struct {
    bit [28:0] page;
    bit [6:0] opcode;
    int mark;
    int gap;
  } send_t;

  send_t send_queue [2][$];
  bit req_busy [2];
  send_t req_current [2];
  bit [11:0] req_tag_current [2];
  int req_gap [2];
  longint accepted [2];

  // shape the generated traffic
  bit generate_on [2];
  int hot_percent = 90;
  int repeat_percent = 10;
  int idle_percent = 0;
  int withdraw_percent = 0;
  longint withdrawn = 0;
  bit [28:0] hot_pages [$];
  bit [28:0] recent_misses [$];

  // pace the response ports: 0 always ready, 1 random, 2 held
  int ready_mode [2];
  int ready_percent = 70;
  logic rsp_ready_q [2];

  // model the table side
  typedef struct {
    bit [28:0] page;
    bit [30:0] entry;
    longint due;
  } read_t;

  read_t reads_pending [$];
  read_t reads_cancelled [$];
  read_t fills_forced [$];
  int table_latency = 40;
  int table_jitter = 0;
  bit fill_hold = 1'b0;
  bit fill_pass [bit [28:0]];
  bit fill_shuffle = 1'b0;
  int table_ready_mode = 0;
  bit [39:0] table_base = 0;
  bit fill_busy = 1'b0;
  read_t fill_current;
  bit fill_current_stray = 1'b0;
  bit [3:0] fill_nibble = 4'h0;
  longint reads_seen = 0;
  int reads_of_page [bit [28:0]];
  longint fill_done_cycle [bit [28:0]];

  // bound the answers in the starvation run
  bit bound_on = 1'b0;
  bit [1:0] bound_ports = 2'b11;
  int hit_bound = 13;

  // allow a hit 13 cycles and 20 more for each fill or update of its bank
  // around its wait; allow a release 31 cycles from its fill to the release
  // queue, 46 more per fill or update ahead in the bank, 16 per release of
  // the port ahead and 25 per place in the release queue. Work ahead is
  // over-counted from the 200 cycles before the fill.
  longint bank_work [$];
  longint release_log [2][$];

  function automatic void log_bank_work(int bank);
    bank_work.push_back(cycle * 8 + bank);
    while (bank_work.size() > 0 && bank_work[0] / 8 < cycle - 2000) begin
      void'(bank_work.pop_front());
    end
  endfunction

  function automatic void check_bound();
    longint fill;
    int ahead;
    int queued;
    int bound;
    if (!bound_ports[last_port]) begin
      return;
    end
    if (last_hit) begin
      ahead = 0;
      foreach (bank_work[index]) begin
        if (bank_work[index] % 8 == page_bank(last_page) && bank_work[index] / 8 >= last_accept - 100) begin
          ahead = ahead + 1;
        end
      end
      bound = hit_bound + 20 * ahead;
      if (cycle - last_accept > bound) begin
        fail($sformatf("port %0d hit on page %07h answered %0d cycles after acceptance, bound %0d (%0d fills and updates in its bank)",
                       last_port, last_page, cycle - last_accept, bound, ahead));
      end
    end
    if (!last_hit && fill_done_cycle.exists(last_page)) begin
      fill = fill_done_cycle[last_page];
      ahead = 0;
      foreach (bank_work[index]) begin
        if (bank_work[index] % 8 == page_bank(last_page) && bank_work[index] / 8 >= fill - 200 &&
            bank_work[index] / 8 < fill) begin
          ahead = ahead + 1;
        end
      end
      queued = 0;
      foreach (release_log[last_port][index]) begin
        if (release_log[last_port][index] > fill) begin
          queued = queued + 1;
        end
      end
      bound = 31 + 46 * ahead + 16 * queued + 25 * (queued + 1);
      if (cycle - fill > bound) begin
        fail($sformatf("port %0d release of page %07h answered %0d cycles after its fill, bound %0d (%0d ahead in the bank, %0d in the port)",
                       last_port, last_page, cycle - fill, bound, ahead, queued));
      end
    end
    if (!last_hit) begin
      release_log[last_port].push_back(cycle);
      while (release_log[last_port].size() > 0 && release_log[last_port][0] < cycle - 2000) begin
        void'(release_log[last_port].pop_front());
      end
    end
  endfunction

  // model the migration engine
  typedef struct {
    bit [28:0] page;
    bit [30:0] entry;
    bit given;
  } update_t;

  update_t update_queue [$];
  bit upd_busy = 1'b0;
  update_t upd_current;
  int upd_current_version = 0;
  longint upd_handshakes = 0;

  // track the register port
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;
  longint write_taken = -1;
  longint core_reset_cycle = 0;
  bit enable_sent = 1'b0;
  longint closed_until = 0;
  bit keep_inputs_in_reset = 1'b0;
  bit poll_on = 1'b0;
  longint polls_done = 0;

  // count the resets
  bit started = 1'b0;
  bit checks_on = 1'b0;
  longint core_resets = 0;
  longint reg_resets = 0;

  assign rsp0_ready = rsp_ready_q[0];
  assign rsp1_ready = rsp_ready_q[1];

  function automatic bit port_ready(int port);
    return port == 0 ? s_req0_ready === 1'b1 : s_req1_ready === 1'b1;
  endfunction

  function automatic bit port_rsp_valid(int port);
    return port == 0 ? s_rsp0_valid === 1'b1 : s_rsp1_valid === 1'b1;
  endfunction

  function automatic bit [63:0] port_rsp_data(int port);
    return port == 0 ? s_rsp0_data : s_rsp1_data;
  endfunction

  // draw the next generated request of a port
  function automatic send_t generated(int port);
    send_t item;
    item.opcode = 7'(random32());
    item.mark = 0;
    item.gap = 0;
    if (idle_percent > 0 && chance(idle_percent)) begin
      item.gap = 1 + random_below(4);
    end
    if (hot_pages.size() > 0 && chance(hot_percent)) begin
      item.page = hot_pages[random_below(hot_pages.size())];
    end else if (recent_misses.size() > 0 && chance(repeat_percent)) begin
      item.page = recent_misses[random_below(recent_misses.size())];
    end else begin
      item.page = fresh_page_anywhere();
      recent_misses.push_back(item.page);
      if (recent_misses.size() > 24) begin
        void'(recent_misses.pop_front());
      end
    end
    return item;
  endfunction

  function automatic void send(int port, bit [28:0] page, int mark = 0, int gap = 0);
    send_t item;
    item.page = page;
    item.opcode = 7'(random32());
    item.mark = mark;
    item.gap = gap;
    send_queue[port].push_back(item);
  endfunction

  function automatic bit senders_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 && !req_busy[0] && !req_busy[1];
  endfunction

  // map a table read address back to its page
  function automatic void table_read(bit [39:0] address);
    bit [39:0] offset;
    read_t read;
    offset = address - table_base;
    reads_seen = reads_seen + 1;
    if (offset[2:0] != 0 || offset[39:32] != 0) begin
      fail($sformatf("table read at %010h is not TABLE_BASE %010h plus a page times 8", address, table_base));
      return;
    end
    read.page = offset[31:3];
    read_issued(read.page, cycle);
    reads_of_page[read.page] = reads_of_page.exists(read.page) ? reads_of_page[read.page] + 1 : 1;
    read.entry = table_entry(read.page);
    read.due = cycle + table_latency + (table_jitter > 0 ? random_below(table_jitter) : 0);
    reads_pending.push_back(read);
  endfunction

  // fill bits 63:60 with noise, which the block must ignore on fills
  function automatic void next_fill();
    int pick;
    pick = -1;
    fill_nibble = 4'(random32());
    if (fills_forced.size() > 0) begin
      fill_current = fills_forced.pop_front();
      fill_current_stray = 1'b1;
      fill_busy = 1'b1;
      return;
    end
    for (int index = 0; index < reads_pending.size(); index++) begin
      if (reads_pending[index].due <= cycle && (!fill_hold || fill_pass.exists(reads_pending[index].page))) begin
        if (pick < 0 || (fill_shuffle && chance(40))) begin
          pick = index;
        end
      end
    end
    if (pick >= 0) begin
      fill_current = reads_pending[pick];
      reads_pending.delete(pick);
      fill_current_stray = 1'b0;
      fill_busy = 1'b1;
    end
  endfunction

  function automatic void next_update();
    if (update_queue.size() == 0) begin
      return;
    end
    upd_current = update_queue.pop_front();
    if (!upd_current.given) begin
      upd_current.entry = new_entry(upd_current.page);
    end

    // write the table first, as the migration engine does
    upd_current_version = table_write(upd_current.page, upd_current.entry);
    upd_busy = 1'b1;
  endfunction

  // judge every port at the edge, then drive the next inputs
  always @(posedge clk) begin : edge_process
    now = cycle;
    if (started) begin

      // accept requests
      for (int port = 0; port < 2; port++) begin
        if (req_busy[port] && port_ready(port)) begin
          if (!enable_sent) begin
            fail($sformatf("port %0d accepted a request while CTRL.ENABLE is 0", port));
          end
          if (cycle <= closed_until) begin
            fail($sformatf("port %0d accepted a request while it must be closed (until cycle %0d)", port, closed_until));
          end
          request_accepted(port, req_current[port].page, req_tag_current[port], req_current[port].opcode,
                           req_current[port].mark, cycle);
          accepted[port] = accepted[port] + 1;
          req_busy[port] = 1'b0;
        end
      end

      // take answers
      for (int port = 0; port < 2; port++) begin
        if (port_rsp_valid(port) && rsp_ready_q[port]) begin
          answer_taken(port, port_rsp_data(port), cycle);
          if (bound_on) begin
            check_bound();
          end
        end
      end

      // take table reads and finish fills
      if (s_tbl_req_valid === 1'b1 && tbl_req_ready === 1'b1) begin
        table_read(s_tbl_req_addr);
      end
      if (fill_busy && s_tbl_fill_ready === 1'b1) begin
        fill_accepted(fill_current.page, fill_current_stray, cycle);
        fill_done_cycle[fill_current.page] = cycle;
        log_bank_work(page_bank(fill_current.page));
        fill_busy = 1'b0;
      end

      // finish updates
      if (upd_busy && s_upd_ready === 1'b1) begin
        log_bank_work(page_bank(upd_current.page));
        update_accepted(upd_current.page, upd_current_version, cycle);
        upd_handshakes = upd_handshakes + 1;
        upd_busy = 1'b0;
      end

      // withdraw a waiting request now and then, which the ports allow
      for (int port = 0; port < 2; port++) begin
        if (req_busy[port] && withdraw_percent > 0 && chance(withdraw_percent)) begin
          tags_in_use.delete({port[0], req_tag_current[port]});
          req_busy[port] = 1'b0;
          withdrawn = withdrawn + 1;
        end
      end

      // present the next requests
      for (int port = 0; port < 2; port++) begin
        if (!req_busy[port]) begin
          if (req_gap[port] > 0) begin
            req_gap[port] = req_gap[port] - 1;
          end else begin
            if (send_queue[port].size() == 0 && generate_on[port]) begin
              send_queue[port].push_back(generated(port));
            end
            if (send_queue[port].size() > 0) begin
              if (send_queue[port][0].gap > 0) begin
                req_gap[port] = send_queue[port][0].gap - 1;
                send_queue[port][0].gap = 0;
              end else begin
                req_current[port] = send_queue[port].pop_front();
                req_tag_current[port] = take_tag(port);
                req_busy[port] = 1'b1;
              end
            end
          end
        end
      end

      // pace the response ports
      for (int port = 0; port < 2; port++) begin
        case (ready_mode[port])
          0: rsp_ready_q[port] <= 1'b1;
          1: rsp_ready_q[port] <= chance(ready_percent);
          default: rsp_ready_q[port] <= 1'b0;
        endcase
      end

      // pace the table side
      case (table_ready_mode)
        0: tbl_req_ready <= 1'b1;
        1: tbl_req_ready <= chance(60);
        default: tbl_req_ready <= 1'b0;
      endcase
      if (!fill_busy) begin
        next_fill();
      end
      if (!upd_busy) begin
        next_update();
      end
    end
    req0_valid <= req_busy[0];
    req0_page <= req_current[0].page;
    req0_tag <= req_tag_current[0];
    req0_opcode <= req_current[0].opcode;
    req1_valid <= req_busy[1];
    req1_page <= req_current[1].page;
    req1_tag <= req_tag_current[1];
    req1_opcode <= req_current[1].opcode;
    tbl_fill_valid <= fill_busy;
    tbl_fill_data <= {fill_nibble, fill_current.page, fill_current.entry};
    upd_valid <= upd_busy;
    upd_data <= {next_sequence(), upd_current.page, upd_current.entry};
  end

  // check that an answer or table read stays valid with its data until taken
  bit held_rsp [2];
  logic [63:0] held_rsp_data [2];
  bit held_read = 1'b0;
  logic [39:0] held_read_addr;

  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1 && core_reset_cycle < cycle - 1) begin
      for (int port = 0; port < 2; port++) begin
        if (held_rsp[port] && (!port_rsp_valid(port) || port_rsp_data(port) !== held_rsp_data[port])) begin
          fail($sformatf("port %0d answer %016h withdrawn or changed before it was taken", port, held_rsp_data[port]));
        end
      end
      if (held_read && (s_tbl_req_valid !== 1'b1 || s_tbl_req_addr !== held_read_addr)) begin
        fail($sformatf("table read at %010h withdrawn or changed before it was taken", held_read_addr));
      end
    end
    for (int port = 0; port < 2; port++) begin
      held_rsp[port] = port_rsp_valid(port) && !rsp_ready_q[port];
      held_rsp_data[port] = port_rsp_data(port);
    end
    held_read = s_tbl_req_valid === 1'b1 && tbl_req_ready !== 1'b1;
    held_read_addr = s_tbl_req_addr;
  end

  // check one fill and one update in two cycles at most, and awready with wready
  bit fill_taken_last = 1'b0;
  bit update_taken_last = 1'b0;

  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1) begin
      if (fill_taken_last && s_tbl_fill_ready === 1'b1) begin
        fail("tbl_fill_ready is 1 in the cycle after a fill");
      end
      if (update_taken_last && s_upd_ready === 1'b1) begin
        fail("upd_ready is 1 in the cycle after an update");
      end
      if (s_axi_awready !== s_axi_wready) begin
        fail("axi_awready and axi_wready differ");
      end
    end
    fill_taken_last = tbl_fill_valid === 1'b1 && s_tbl_fill_ready === 1'b1;
    update_taken_last = upd_valid === 1'b1 && s_upd_ready === 1'b1;
  end

  // check that a fill or update offered from the rise of rst_n completes at
  // the third or fourth edge
  longint rise_cycle = -1;
  bit fill_offered_at_rise = 1'b0;
  bit update_offered_at_rise = 1'b0;

  always @(posedge rst_n) begin
    if (started) begin
      rise_cycle = cycle;
      fill_offered_at_rise = fill_busy;
      update_offered_at_rise = upd_busy;
    end
  end

  always @(posedge clk) begin
    if (rise_cycle >= 0 && rst_n === 1'b1) begin
      if (fill_offered_at_rise && tbl_fill_valid === 1'b1) begin
        if (s_tbl_fill_ready === 1'b1 && cycle < rise_cycle + 3) begin
          fail($sformatf("fill taken at edge %0d after rst_n rose, earlier than the third", cycle - rise_cycle));
        end
        if (s_tbl_fill_ready === 1'b1 || cycle >= rise_cycle + 4) begin
          if (s_tbl_fill_ready !== 1'b1) begin
            fail("fill offered from the rise of rst_n not taken by the fourth edge");
          end
          note($sformatf("fill offered across the reset taken at edge %0d after rst_n rose", cycle - rise_cycle));
          fill_offered_at_rise = 1'b0;
        end
      end
      if (update_offered_at_rise && upd_valid === 1'b1) begin
        if (s_upd_ready === 1'b1 && cycle < rise_cycle + 3) begin
          fail($sformatf("update taken at edge %0d after rst_n rose, earlier than the third", cycle - rise_cycle));
        end
        if (s_upd_ready === 1'b1 || cycle >= rise_cycle + 4) begin
          if (s_upd_ready !== 1'b1) begin
            fail("update offered from the rise of rst_n not taken by the fourth edge");
          end
          note($sformatf("update offered across the reset taken at edge %0d after rst_n rose", cycle - rise_cycle));
          update_offered_at_rise = 1'b0;
        end
      end
    end
  end

  // check that a read offered from the rise of reg_rst_n is taken at the
  // third or fourth reg_clk edge
  int reg_edges_since_rise = -1;
  bit read_offered_at_rise = 1'b0;

  always @(posedge reg_rst_n) begin
    if (started) begin
      reg_edges_since_rise = 0;
      read_offered_at_rise = axi_arvalid === 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_edges_since_rise >= 0 && reg_rst_n === 1'b1) begin
      reg_edges_since_rise = reg_edges_since_rise + 1;
      if (read_offered_at_rise) begin
        if (s_axi_arready === 1'b1 && reg_edges_since_rise < 3) begin
          fail($sformatf("read taken at reg_clk edge %0d after reg_rst_n rose, earlier than the third", reg_edges_since_rise));
        end
        if (s_axi_arready === 1'b1 || reg_edges_since_rise >= 4) begin
          if (s_axi_arready !== 1'b1) begin
            fail("read offered from the rise of reg_rst_n not taken by the fourth reg_clk edge");
          end
          note($sformatf("read offered across the reset taken at reg_clk edge %0d after reg_rst_n rose", reg_edges_since_rise));
          read_offered_at_rise = 1'b0;
        end
      end
    end
  end

  // check the outputs while a reset is low: no handshake can complete
  always @(posedge clk) begin
    if (started && rst_n === 1'b0) begin
      if (s_req0_ready !== 1'b0 || s_req1_ready !== 1'b0 || s_tbl_fill_ready !== 1'b0 || s_upd_ready !== 1'b0) begin
        fail("a core ready output is not 0 while rst_n is low");
      end
      if (s_rsp0_valid !== 1'b0 || s_rsp1_valid !== 1'b0 || s_tbl_req_valid !== 1'b0) begin
        fail("a core valid output is not 0 while rst_n is low");
      end
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
        fail("s_axi_awready or s_axi_wready is not 0 while rst_n is low");
      end
    end
    if (checks_on && rst_n === 1'b1) begin
      if ($isunknown({s_req0_ready, s_req1_ready, s_rsp0_valid, s_rsp1_valid, s_tbl_req_valid, s_tbl_fill_ready, s_upd_ready})) begin
        fail("a core handshake output is unknown after reset");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (started && reg_rst_n === 1'b0) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("an AXI4-Lite ready or valid output is not 0 while reg_rst_n is low");
      end
    end
  end

  // reset the table side and the migration engine with the core
  always @(negedge rst_n) begin
    if (started) begin
      core_reset(cycle);
      foreach (reads_pending[index]) begin
        reads_cancelled.push_back(reads_pending[index]);
      end
      reads_pending.delete();
      if (fill_busy && !keep_inputs_in_reset) begin
        fill_busy = 1'b0;
      end else if (fill_busy) begin
        fill_current_stray = 1'b1;
      end
      if (upd_busy && !keep_inputs_in_reset) begin
        upd_busy = 1'b0;
      end
      for (int port = 0; port < 2; port++) begin
        if (req_busy[port]) begin
          tags_in_use[{port[0], req_tag_current[port]}] = 1;
        end
      end
      table_base = 0;
      enable_sent = 1'b0;
      core_resets = core_resets + 1;
      core_reset_cycle = cycle;
    end
  end

  always @(posedge rst_n) begin
    closed_until = cycle + SWEEP_CYCLES;
  end

  // drive AXI4-Lite; a reset of the register domain restarts the transfer
  // with its valid still high, since the slave forgets it
  // keep one write and one read in flight at most
  task automatic take_write_lock();
    while (write_lock) begin
      @(posedge reg_clk);
    end
    write_lock = 1'b1;
  endtask

  task automatic take_read_lock();
    while (read_lock) begin
      @(posedge reg_clk);
    end
    read_lock = 1'b1;
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    take_write_lock();
    @(posedge reg_clk);
    #(drive_ns);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    write_taken = -1;
    while (!b_done) begin
      bit awvalid;
      bit wvalid;
      bit bready;
      @(posedge reg_clk);
      waited = waited + 1;
      awvalid = axi_awvalid;
      wvalid = axi_wvalid;
      bready = axi_bready;
      if (reg_rst_n !== 1'b1) begin
        aw_done = 1'b0;
        w_done = 1'b0;
        awvalid = 1'b1;
        wvalid = 1'b1;
        bready = 1'b0;
      end else begin
        if (!aw_done && axi_awvalid && s_axi_awready === 1'b1) begin
          aw_done = 1'b1;
          awvalid = 1'b0;
        end
        if (!w_done && axi_wvalid && s_axi_wready === 1'b1) begin
          w_done = 1'b1;
          wvalid = 1'b0;
        end
        if (aw_done && w_done && write_taken < 0) begin
          write_taken = cycle;
        end
        if (aw_done && w_done && address == REG_CTRL && data[0]) begin
          enable_sent = 1'b1;
        end
        if (axi_bready && s_axi_bvalid === 1'b1) begin
          b_done = 1'b1;
          bready = 1'b0;
          if (s_axi_bresp !== 2'b00) begin
            fail($sformatf("write to %03h answered with BRESP %b", address, s_axi_bresp));
          end
        end else if (aw_done && w_done) begin
          bready = 1'b1;
        end
        if (s_axi_bvalid === 1'b1 && !axi_bready && !(aw_done && w_done)) begin
          fail($sformatf("BVALID before the write to %03h was taken", address));
        end
      end
      if (waited > 3000) begin
        fail($sformatf("write to %03h not answered in 3000 register cycles", address));
        b_done = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
      end
      #(drive_ns);
      axi_awvalid = awvalid;
      axi_wvalid = wvalid;
      axi_bready = bready;
    end
    if (address == REG_CTRL && !data[0]) begin
      enable_sent = 1'b0;
    end
    write_lock = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data);
    bit ar_done;
    bit r_done;
    int waited;
    take_read_lock();
    @(posedge reg_clk);
    #(drive_ns);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    data = 0;
    while (!r_done) begin
      bit arvalid;
      bit rready;
      @(posedge reg_clk);
      waited = waited + 1;
      arvalid = axi_arvalid;
      rready = axi_rready;
      if (reg_rst_n !== 1'b1) begin
        ar_done = 1'b0;
        arvalid = 1'b1;
        rready = 1'b0;
      end else begin
        if (axi_rready && s_axi_rvalid === 1'b1) begin
          r_done = 1'b1;
          data = s_axi_rdata;
          rready = 1'b0;
          if (s_axi_rresp !== 2'b00) begin
            fail($sformatf("read of %03h answered with RRESP %b", address, s_axi_rresp));
          end
          if ($isunknown(s_axi_rdata)) begin
            fail($sformatf("read of %03h returned unknown bits", address));
          end
        end
        if (!ar_done && axi_arvalid && s_axi_arready === 1'b1) begin
          ar_done = 1'b1;
          arvalid = 1'b0;
          rready = 1'b1;
        end else if (s_axi_rvalid === 1'b1 && !ar_done && !r_done) begin
          fail($sformatf("RVALID before the read of %03h was taken", address));
        end
      end
      if (waited > 3000) begin
        fail($sformatf("read of %03h not answered in 3000 register cycles", address));
        r_done = 1'b1;
        arvalid = 1'b0;
        rready = 1'b0;
      end
      #(drive_ns);
      axi_arvalid = arvalid;
      axi_rready = rready;
    end
    read_lock = 1'b0;
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // trace the register port for debugging
  always @(posedge reg_clk) begin
    if (trace_axi) begin
      $display("axi %0d: aw %b%b w %b%b b %b%b ar %b%b %03h r %b%b %08h rst %b", cycle, axi_awvalid, s_axi_awready, axi_wvalid,
               s_axi_wready, s_axi_bvalid, axi_bready, axi_arvalid, s_axi_arready, axi_araddr, s_axi_rvalid, axi_rready, s_axi_rdata,
               reg_rst_n);
    end
  end

  // poll UPD_SEQ
  initial begin
    bit [31:0] value;
    int accepted_before;
    longint resets_before;
    forever begin
      @(posedge reg_clk);
      if (poll_on && reg_rst_n === 1'b1 && rst_n === 1'b1) begin
        accepted_before = updates_accepted;
        resets_before = core_resets;
        axi_read(REG_UPD_SEQ, value);
        if (rst_n === 1'b1 && core_resets == resets_before) begin
          upd_seq_seen(value, cycle, accepted_before);
        end
        polls_done = polls_done + 1;
        repeat (4) @(posedge reg_clk);
      end
    end
  end

  // wait for cycles, quiet, updates and status
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(senders_idle() && quiet() && !fill_busy && fills_forced.size() == 0 && reads_pending.size() == 0 &&
             !upd_busy && update_queue.size() == 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not quiet after %0d cycles (%0d requests waiting, %0d reads open, %0d fills due, senders %0d %0d)",
                     what, limit, waiting.num(), read_open.num(), reads_pending.size(), send_queue[0].size(),
                     send_queue[1].size()));
      foreach (waiting[key]) begin
        $display("  waiting: port %0d tag %03h page %07h accepted at %0d", key[12], key[11:0], waiting[key].page,
                 waiting[key].accept_cycle);
      end
    end
  endtask

  task automatic wait_updates_applied(input int limit, input string what);
    longint start;
    bit [31:0] value;
    int accepted_before;
    start = cycle;
    while (updates_applied < updates_accepted && cycle - start < limit) begin
      accepted_before = updates_accepted;
      axi_read(REG_UPD_SEQ, value);
      upd_seq_seen(value, cycle, accepted_before);
    end
    if (updates_applied < updates_accepted) begin
      fail($sformatf("%s: UPD_SEQ shows %0d of %0d updates applied after %0d cycles", what, updates_applied - updates_base,
                     updates_accepted - updates_base, limit));
    end
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input int limit, input string what);
    longint start;
    bit [31:0] status;
    start = cycle;
    status = ~value;
    while ((status & mask) != value && cycle - start < limit) begin
      axi_read(REG_STATUS, status);
    end
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS %08h, waited %0d cycles for %08h under mask %08h", what, status, limit, value, mask));
    end
  endtask

  // configure after a core reset
  task automatic configure(input bit enable = 1'b1);
    bit [39:0] base;
    base[39:32] = 8'(random32());
    base[31:0] = random32();
    base[2:0] = 3'b000;
    base[39:38] = 2'b00;
    axi_write(REG_TABLE_BASE_LO, base[31:0]);
    axi_write(REG_TABLE_BASE_HI, {24'h0, base[39:32]});
    table_base = base;
    way_mask_written(32'h0, cycle);
    axi_write(REG_WAY_MASK, 32'h0);
    if (enable) begin
      axi_write(REG_CTRL, 32'h1);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    started = 1'b1;
    wait_cycles(2 * RST_CYCLES);
    $asserton;
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(4);
    checks_on = 1'b1;
    expect_register(REG_ID, 32'h524D4301, "ID after reset");
    wait_status(32'h2, 32'h2, 2 * SWEEP_CYCLES + 200, "initial sweep");
    expect_register(REG_STATUS, 32'h2, "STATUS before enable");
    configure();
    wait_status(32'h1, 32'h1, 100, "ports open after enable");
  endtask

  // pulse resets between edges
  task automatic pulse_reset(input bit core, input bit registers, input int clk_cycles, input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    if (core) begin
      rst_n = 1'b0;
    end
    if (registers) begin
      reg_rst_n = 1'b0;
      reg_resets = reg_resets + 1;
    end
    wait_cycles(clk_cycles);

    // release at the same phase, so that the pulse lasts exactly its cycles
    #(period_ns * fraction);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // compare the counters with the model at a quiet point
  task automatic check_counters(input string what, input longint fill_drops = -1, input longint upd_drops = -1,
                                input bit perr_zero = 1'b1);
    bit [31:0] value;
    expect_register(REG_LOOKUP_COUNT, 32'(count_lookups), {what, " LOOKUP_COUNT"});
    expect_register(REG_HIT_COUNT, 32'(count_hits), {what, " HIT_COUNT"});
    expect_register(REG_MISS_COUNT, 32'(count_reads), {what, " MISS_COUNT"});
    expect_register(REG_MERGE_COUNT, 32'(count_miss_answers - count_reads), {what, " MERGE_COUNT"});
    if (fill_drops >= 0) begin
      expect_register(REG_FILL_DROP_COUNT, 32'(fill_drops), {what, " FILL_DROP_COUNT"});
    end
    if (upd_drops >= 0) begin
      expect_register(REG_UPD_DROP_COUNT, 32'(upd_drops), {what, " UPD_DROP_COUNT"});
    end else begin
      axi_read(REG_UPD_DROP_COUNT, value);
      if (value > 32'(count_updates)) begin
        fail($sformatf("%s UPD_DROP_COUNT %0d above the %0d updates sent", what, value, count_updates));
      end
    end
    expect_register(REG_UPD_COUNT, 32'(count_updates), {what, " UPD_COUNT"});
    if (perr_zero) begin
      expect_register(REG_PERR_COUNT, 32'h0, {what, " PERR_COUNT"});
    end
    note($sformatf("%s: counters match (%0d lookups, %0d hits, %0d reads, %0d merges, %0d updates)", what, count_lookups,
                   count_hits, count_reads, count_miss_answers - count_reads, count_updates));
  endtask

  task automatic clear_counters();
    axi_write(REG_CTRL, 32'h5);
    clear_counts();
    expect_register(REG_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT after clear");
    expect_register(REG_HIT_COUNT, 32'h0, "HIT_COUNT after clear");
    expect_register(REG_CTRL, 32'h1, "CTRL after clear");
  endtask

  // cache a set of pages: miss each once and let the fills settle
  task automatic warm(input bit [28:0] pages [$], input string what, input int port = -1);
    foreach (pages[index]) begin
      send(port < 0 ? index % 2 : port, pages[index]);
    end
    wait_quiet(20000, what);
    wait_cycles(resident_delay + 10);
  endtask

  // pick a few pages in every bank, one per set, the banks interleaved
  function automatic void pick_hot(input int per_bank, output bit [28:0] pages [$]);
    pages.delete();
    for (int index = 0; index < per_bank; index++) begin
      for (int bank = 0; bank < 8; bank++) begin
        pages.push_back(fresh_page(bank, (index * 37 + bank * 11) % 256));
      end
    end
  endfunction

  function automatic void push_update(bit [28:0] page);
    update_t item;
    item.page = page;
    item.entry = 0;
    item.given = 1'b0;
    update_queue.push_back(item);
  endfunction

  function automatic void stop_traffic();
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
  endfunction

  task automatic wait_fill(input bit [28:0] page, input int limit, input string what);
    longint start;
    start = cycle;
    while (!fill_done_cycle.exists(page) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!fill_done_cycle.exists(page)) begin
      fail($sformatf("%s: no fill for page %07h within %0d cycles", what, page, limit));
    end
  endtask

  task automatic wait_read(input bit [28:0] page, input int limit, input string what);
    longint start;
    start = cycle;
    while (!read_open.exists(page) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!read_open.exists(page)) begin
      fail($sformatf("%s: no table read for page %07h within %0d cycles", what, page, limit));
    end
  endtask

  // wait until a port has sent everything and a page has no request waiting
  task automatic wait_page_answered(input bit [28:0] page, input int port, input int limit, input string what);
    longint start;
    bit unanswered;
    start = cycle;
    do begin
      @(posedge clk);
      unanswered = send_queue[port].size() > 0 || req_busy[port];
      foreach (waiting[key]) begin
        unanswered = unanswered || waiting[key].page == page;
      end
    end while (unanswered && cycle - start < limit);
    if (unanswered) begin
      fail($sformatf("%s: requests for page %07h not answered within %0d cycles", what, page, limit));
    end
  endtask

  task automatic expect_marks_hit(input int first, input int last, input bit hit, input string what);
    for (int mark = first; mark <= last; mark++) begin
      if (!mark_answer.exists(mark)) begin
        fail($sformatf("%s: request %0d not answered", what, mark));
      end else if (mark_hit[mark] != hit) begin
        fail($sformatf("%s: request %0d answered with hit %0d, expected %0d", what, mark, mark_hit[mark], hit));
      end
    end
  endtask

  int mark_next = 1;

  function automatic int new_mark();
    mark_next = mark_next + 1;
    return mark_next;
  endfunction

  // test hits, misses, merges and releases on both ports, registers and counters
  task automatic test_basic();
    bit [28:0] pages [$];
    bit [28:0] page;
    bit [31:0] value;
    int first;
    int reads_before;
    start_up();

    note("registers");
    expect_register(REG_CTRL, 32'h1, "CTRL after enable");
    expect_register(REG_TABLE_BASE_LO, table_base[31:0], "TABLE_BASE_LO");
    expect_register(REG_TABLE_BASE_HI, {24'h0, table_base[39:32]}, "TABLE_BASE_HI");
    axi_write(REG_TABLE_BASE_LO, table_base[31:0] | 32'h7);
    expect_register(REG_TABLE_BASE_LO, table_base[31:0], "TABLE_BASE_LO low bits");
    way_mask_written(32'h00FF_0000, cycle);
    axi_write(REG_WAY_MASK, 32'hFFFF_FFFF, 4'b0100);
    expect_register(REG_WAY_MASK, 32'h00FF_0000, "WAY_MASK byte strobe");
    way_mask_written(32'h0, cycle);
    axi_write(REG_WAY_MASK, 32'h0);
    wait_cycles(SWEEP_CYCLES + 50);
    axi_write(12'h100, 32'hDEAD_BEEF);
    expect_register(12'h100, 32'h0, "unmapped address");
    expect_register(12'h024, 32'h0, "unmapped address 024");
    expect_register(REG_UPD_SEQ, 32'h0, "UPD_SEQ before any update");
    expect_register(REG_PERR_LOG, 32'h0, "PERR_LOG after reset");
    expect_register(REG_STATUS, 32'h3, "STATUS open");
    check_counters("after reset", 0, 0);

    note("misses on both ports, then hits");
    pick_hot(4, pages);
    first = mark_next + 1;
    foreach (pages[index]) begin
      send(index % 2, pages[index], new_mark());
    end
    wait_quiet(5000, "first misses");
    expect_marks_hit(first, mark_next, 1'b0, "first misses");
    wait_cycles(resident_delay);
    first = mark_next + 1;
    foreach (pages[index]) begin
      send(1 - index % 2, pages[index], new_mark());
    end
    wait_quiet(2000, "hits");
    expect_marks_hit(first, mark_next, 1'b1, "hits");

    note("a fill sent twice");
    page = fresh_page(6, 201);
    send(0, page);
    wait_quiet(1000, "first fill");
    begin
      read_t again;
      again.page = page;
      again.entry = table_entry(page);
      again.due = 0;
      fills_forced.push_back(again);
    end
    wait_quiet(1000, "second fill");
    wait_cycles(40);
    expect_register(REG_FILL_DROP_COUNT, 32'h1, "FILL_DROP_COUNT after a fill sent twice");

    note("merges on one page from both ports, in every bank");
    for (int bank = 0; bank < 8; bank++) begin
      page = fresh_page(bank, 77);
      reads_before = count_reads;
      first = mark_next + 1;
      for (int index = 0; index < 5; index++) begin
        send(0, page, new_mark());
        send(1, page, new_mark());
      end
      wait_quiet(2000, "merges");
      expect_marks_hit(first, mark_next, 1'b0, "merged requests");
      if (count_reads != reads_before + 1) begin
        fail($sformatf("ten requests for one page made %0d table reads", count_reads - reads_before));
      end
    end
    check_counters("after merges", 1, 0);

    // fill four pages into one set of every bank: all four stay. A fifth and
    // a sixth then take round-robin victims, the sixth the way after the
    // fifth's. A fill into an empty way of another set and an update of the
    // page in the way after the sixth's choose no victim, so a seventh page
    // still takes that way. Of the first four, exactly the three in the ways
    // of the fifth, sixth and seventh then miss.
    note("four to seven pages in one set");
    table_latency = 30;
    for (int bank = 0; bank < 8; bank++) begin
      bit [28:0] seven [$];
      int ways [7];
      int next_way;
      int updated;
      seven.delete();
      for (int index = 0; index < 7; index++) begin
        seven.push_back(fresh_page(bank, 130 + bank));
      end
      for (int index = 0; index < 4; index++) begin
        send(index % 2, seven[index]);
        wait_quiet(1000, "four pages");
      end
      wait_cycles(40);
      first = mark_next + 1;
      for (int index = 0; index < 4; index++) begin
        send(index % 2, seven[index], new_mark());
      end
      wait_quiet(1000, "four pages again");
      expect_marks_hit(first, mark_next, 1'b1, "four pages in one set");
      for (int index = 0; index < 4; index++) begin
        ways[index] = find_way(bank, 130 + bank, seven[index]);
      end
      for (int index = 4; index < 6; index++) begin
        send(0, seven[index]);
        wait_quiet(1000, "fifth and sixth pages");
        wait_cycles(40);
        ways[index] = find_way(bank, 130 + bank, seven[index]);
      end
      first = mark_next + 1;
      send(0, seven[4], new_mark());
      send(1, seven[5], new_mark());
      wait_quiet(1000, "fifth and sixth pages again");
      expect_marks_hit(first, mark_next, 1'b1, "two pages that took round-robin victims");
      if (ways[4] < 0 || ways[5] != (ways[4] + 1) % 4) begin
        fail($sformatf("bank %0d: fifth page in way %0d, sixth in way %0d, expected the way after the fifth's", bank,
                       ways[4], ways[5]));
      end

      // write without a victim choice, then fill the seventh page
      next_way = (ways[5] + 1) % 4;
      updated = -1;
      for (int index = 0; index < 4; index++) begin
        if (ways[index] == next_way) begin
          updated = index;
        end
      end
      send(1, fresh_page(bank, 140 + bank));
      wait_quiet(1000, "a fill into an empty way");
      if (updated < 0) begin
        fail($sformatf("bank %0d: none of the first four pages is in way %0d", bank, next_way));
      end else begin
        push_update(seven[updated]);
        wait_quiet(1000, "an update in the way after the sixth's");
      end
      wait_cycles(40);
      send(0, seven[6]);
      wait_quiet(1000, "seventh page");
      wait_cycles(40);
      ways[6] = find_way(bank, 130 + bank, seven[6]);
      if (ways[6] != next_way) begin
        fail($sformatf("bank %0d: seventh page took way %0d, expected way %0d after the sixth's, since neither the update nor the fill into an empty way chose a victim",
                       bank, ways[6], next_way));
      end
      first = mark_next + 1;
      for (int index = 0; index < 4; index++) begin
        send(index % 2, seven[index], new_mark());
      end
      wait_quiet(1000, "four pages after the seventh");
      for (int index = 0; index < 4; index++) begin
        bit replaced;
        replaced = ways[index] == ways[4] || ways[index] == ways[5] || ways[index] == next_way;
        if (mark_hit[first + index] && replaced) begin
          fail($sformatf("bank %0d: page of way %0d hit after the fifth, sixth and seventh pages took ways %0d, %0d and %0d",
                         bank, ways[index], ways[4], ways[5], next_way));
        end
        if (!mark_hit[first + index] && !replaced) begin
          fail($sformatf("bank %0d: page of way %0d missed after the fifth, sixth and seventh pages took ways %0d, %0d and %0d",
                         bank, ways[index], ways[4], ways[5], next_way));
        end
      end
    end

    note("random traffic with back-pressure and reordered fills");
    hot_pages = pages;
    hot_percent = 60;
    repeat_percent = 30;
    idle_percent = 20;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    table_latency = 30;
    table_jitter = 120;
    fill_shuffle = 1'b1;
    table_ready_mode = 1;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(3000);
    stop_traffic();
    table_ready_mode = 0;
    wait_quiet(5000, "random traffic");
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    check_counters("after random traffic", 1, 0);

    note("clear");
    clear_counters();
    foreach (pages[index]) begin
      send(index % 2, pages[index]);
    end
    wait_quiet(2000, "after clear");
    check_counters("after clear", 0, 0);
  endtask

  // Park one miss in each of the 24 lowest group slots of a bank, which
  // keeps the bank clear of its hold reserve, with the fills held. Then let
  // the fills through one at a time from the highest slot down while port 0
  // streams hits to the bank. The fill's SRAM write then waits about 30
  // cycles while its group's request leaves, and port 1 looks the page up
  // again meanwhile, spaced wider than a release takes so that the group
  // empties between lookups. A lookup before the write must join the group
  // and one after it must hit, so the page is read from the table only once.
  task automatic check_write_window(input bit [28:0] pages [$]);
    bit [28:0] bank_pages [$];
    bit [28:0] page;
    note("lookups while a fill's write waits, in the 24 lowest group slots");
    table_latency = 20;
    for (int bank = 0; bank < 8; bank++) begin
      bit [28:0] slot_pages [$];
      bank_pages.delete();
      foreach (pages[index]) begin
        if (page_bank(pages[index]) == bank) begin
          bank_pages.push_back(pages[index]);
        end
      end
      slot_pages.delete();
      fill_hold = 1'b1;
      for (int slot = 0; slot < 24; slot++) begin
        slot_pages.push_back(fresh_page(bank, 190 + slot));
        send(1, slot_pages[slot]);
      end
      wait_read(slot_pages[23], 500, "reads of the slot pages");
      hot_pages = bank_pages;
      hot_percent = 100;
      generate_on[0] = 1'b1;
      for (int slot = 23; slot >= 0; slot--) begin
        page = slot_pages[slot];
        fill_pass[page] = 1'b1;
        wait_fill(page, 500, "fill of a slot page");
        for (int index = 0; index < 3; index++) begin
          send(1, page, 0, index == 0 ? 12 + slot % 4 : 9);
        end
        wait_page_answered(page, 1, 1000, "lookups while the write waits");
        if (reads_of_page[page] != 1) begin
          fail($sformatf("bank %0d slot %0d: page %07h read from the table %0d times; a lookup after its fill found neither its group nor its way",
                         bank, slot, page, reads_of_page[page]));
        end
      end
      stop_traffic();
      fill_hold = 1'b0;
      fill_pass.delete();
      wait_quiet(2000, "lookups while the write waits");
      note($sformatf("bank %0d: slots 23 to 0 looked up while their writes waited", bank));
    end
    hot_pages.delete();
  endtask

  // test the update and fill races and same-page order across ports
  task automatic test_update_race();
    bit [28:0] pages [$];
    bit [28:0] bank_pages [$];
    bit [28:0] page;
    bit [28:0] other;
    int first;
    int marks [4];
    start_up();
    pick_hot(4, pages);
    warm(pages, "warm");

    // read UPD_SEQ all along, so that an answer leaving after its update
    // counts as applied is held to the new entry
    poll_on = 1'b1;

    // update a group of twelve while it is released
    note("update while a group is released");
    table_latency = 60;
    for (int variant = 0; variant < 6; variant++) begin
      page = fresh_page(variant % 8, 100 + variant);
      ready_mode[0] = variant % 3 == 0 ? 0 : 1;
      ready_mode[1] = variant % 3 == 0 ? 0 : 1;
      ready_percent = 40;
      for (int index = 0; index < 6; index++) begin
        send(0, page);
        send(1, page);
      end
      wait_fill(page, 1000, "group fill");
      wait_cycles(variant * 2);
      push_update(page);
      wait_quiet(2000, "group release");
      wait_updates_applied(1000, "update during release");
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      first = mark_next + 1;
      send(0, page, new_mark());
      send(1, page, new_mark());
      wait_quiet(1000, "lookups after the update");
    end

    // send an older fill after the update of its page
    note("older fill after an update");
    for (int variant = 0; variant < 4; variant++) begin
      page = fresh_page((variant * 3) % 8, 140 + variant);
      fill_hold = 1'b1;
      send(variant % 2, page, new_mark());
      wait_read(page, 500, "held read");
      push_update(page);
      wait_updates_applied(1000, "update before fill");
      fill_hold = 1'b0;
      wait_quiet(1000, "older fill");
      wait_cycles(resident_delay);
      first = mark_next + 1;
      send(0, page, new_mark());
      send(1, page, new_mark());
      wait_quiet(1000, "lookups after older fill");
      expect_marks_hit(first, mark_next, 1'b1, "lookups after older fill");
    end

    // let an older fill's SRAM write wait behind a stream of hits
    note("older fill whose write waits while its group closes");
    for (int variant = 0; variant < 8; variant++) begin
      bank_pages.delete();
      foreach (pages[index]) begin
        if (page_bank(pages[index]) == variant) begin
          bank_pages.push_back(pages[index]);
        end
      end
      hot_pages = bank_pages;
      hot_percent = 100;
      table_latency = 30;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      wait_cycles(20);
      page = fresh_page(variant, 180 + variant);
      send(variant % 2, page);
      wait_read(page, 500, "read under hits");
      void'(table_write(page, new_entry(page)));
      update_queue.delete();
      wait_fill(page, 500, "fill under hits");
      wait_cycles(variant * 3);
      push_update(page);
      wait_cycles(120);
      stop_traffic();
      wait_quiet(2000, "stream of hits");
      wait_updates_applied(1000, "update after release");
      wait_cycles(resident_delay);
      first = mark_next + 1;
      send(0, page, new_mark());
      send(1, page, new_mark());
      wait_quiet(1000, "lookups after the waiting write");
      expect_marks_hit(first, mark_next, 1'b1, "lookups after the waiting write");
    end
    hot_pages.delete();

    check_write_window(pages);

    // fill every group slot of a bank: update half the pages before their
    // fills and the other half 6 to 15 cycles after their fills; the halves
    // swap every two banks
    note("updates against every group slot");
    table_latency = 20;
    for (int bank = 0; bank < 8; bank++) begin
      bit [28:0] slot_pages [$];
      int slot_marks [$];
      bit updated [$];
      int pending;
      slot_pages.delete();
      slot_marks.delete();
      updated.delete();
      fill_hold = 1'b1;
      for (int index = 0; index < 36; index++) begin
        slot_pages.push_back(fresh_page(bank, random_below(256)));
        slot_marks.push_back(new_mark());
        updated.push_back((index + bank / 2) % 2 == 0);
        send(index % 2, slot_pages[index], slot_marks[index]);
      end
      wait_cycles(150);
      for (int index = 0; index < 36; index++) begin
        if (updated[index]) begin
          push_update(slot_pages[index]);
        end
      end
      wait_cycles(100);
      fill_hold = 1'b0;
      pending = 18;
      while (pending > 0 && cycle < watchdog_cycles) begin
        @(posedge clk);
        for (int index = 0; index < 36; index++) begin
          if (!updated[index] && fill_done_cycle.exists(slot_pages[index]) &&
              cycle >= fill_done_cycle[slot_pages[index]] + 6 + index % 10) begin
            push_update(slot_pages[index]);
            updated[index] = 1'b1;
            pending = pending - 1;
          end
        end
      end
      wait_quiet(3000, "updates against every group slot");
      wait_updates_applied(2000, "updates against every group slot");
      foreach (slot_pages[index]) begin
        send(index % 2, slot_pages[index]);
      end
      wait_quiet(2000, "lookups after updates against every group slot");
    end

    // meet a closing group with a lookup, with and without the response
    // port held around the release
    note("lookup against a closing group");
    table_latency = 20;
    for (int variant = 0; variant < 37; variant++) begin
      int offset;
      int hold;
      offset = variant < 25 ? variant : (variant - 25) * 2;
      hold = variant < 25 ? 0 : 1 + (variant - 25) % 3;
      page = fresh_page(variant % 8, 230 + variant % 16);
      fill_hold = 1'b1;
      send(0, page);
      wait_read(page, 500, "read of the closing group");
      fill_hold = 1'b0;
      wait_fill(page, 200, "fill of the closing group");
      fork
        begin
          wait_cycles(offset);
          send(0, page);
        end
        if (hold > 0) begin
          wait_cycles(3);
          ready_mode[0] = 2;
          wait_cycles(hold);
          ready_mode[0] = 0;
        end
      join
      wait_quiet(1000, "closing group");
    end

    // order one page across ports: port 0 takes A behind a head that loses
    // a bank conflict, then port 1 takes B
    note("same-page order across ports");
    table_latency = 40;
    for (int variant = 0; variant < 12; variant++) begin
      int ahead;
      int bank;
      ahead = variant % 2;
      bank = (variant / 2) % 8;
      bank_pages.delete();
      foreach (pages[index]) begin
        if (page_bank(pages[index]) == bank) begin
          bank_pages.push_back(pages[index]);
        end
      end
      page = fresh_page((bank + 3) % 8, 200 + variant);
      marks[0] = new_mark();
      marks[1] = new_mark();
      marks[2] = new_mark();
      send(ahead, bank_pages[0]);
      send(1 - ahead, bank_pages[1]);
      send(ahead, page, marks[0]);
      send(1 - ahead, page, marks[1], variant / 4);
      send(ahead, page, marks[2], 1);
      wait_quiet(1000, "same-page order");
      for (int index = 0; index < 2; index++) begin
        int early;
        int late;
        early = marks[index];
        late = marks[index + 1];
        if (mark_serial[early] > mark_serial[late]) begin
          early = marks[index + 1];
          late = marks[index];
        end
        if (mark_answer[early] >= mark_answer[late]) begin
          fail($sformatf("same page %07h: request accepted at %0d on port %0d answered at %0d, not before the one accepted at %0d on port %0d (answered at %0d)",
                         page, mark_accept[early], mark_port[early], mark_answer[early], mark_accept[late],
                         mark_port[late], mark_answer[late]));
        end
      end
    end
    check_counters("after races", 0, -1);
  endtask

  // test releases under a stream of hits, with misses parked on both ports
  task automatic test_release_starve();
    bit [28:0] pages [$];
    int first;
    start_up();
    pick_hot(4, pages);
    warm(pages, "warm");
    hot_pages = pages;
    hot_percent = 100;
    table_latency = 50;
    bound_on = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      note($sformatf("hits stream on port %0d", stream));
      for (int index = 0; index < 3; index++) begin
        send(0, fresh_page_anywhere());
        send(1, fresh_page_anywhere());
      end
      generate_on[stream] = 1'b1;
      for (int round = 0; round < 6; round++) begin
        wait_cycles(100);
        send(stream, fresh_page_anywhere());
        send(1 - stream, fresh_page_anywhere());
        send(1 - stream, fresh_page_anywhere());
      end
      wait_cycles(200);
      stop_traffic();
      wait_quiet(2000, "stream");
    end

    // hold port 1: port 0's releases must not wait for it
    note("port 1 held while port 0 releases");
    bound_ports = 2'b01;
    ready_mode[1] = 2;
    for (int index = 0; index < 24; index++) begin
      send(1, fresh_page_anywhere());
    end
    wait_cycles(150);
    for (int round = 0; round < 8; round++) begin
      send(0, fresh_page_anywhere());
      send(0, fresh_page_anywhere());
      send(0, pages[round]);
      wait_cycles(40);
    end
    wait_cycles(200);
    if (waiting.num() < 24) begin
      fail($sformatf("only %0d answers wait behind the held port", waiting.num()));
    end
    ready_mode[1] = 0;
    wait_quiet(2000, "held port");
    bound_ports = 2'b11;
    bound_on = 1'b0;
    note($sformatf("every hit answered within %0d cycles and every release within the bound after its fill", hit_bound));

    // Park twelve misses in bank 7 and twelve in bank 0, two for each of six
    // pages and all on one port, and hold the port's response while every
    // fill arrives. Each bank then has several groups ready, so it shows a
    // releasable request at every turn, and the port's turns must go round
    // robin over the two banks. The first nine answers may have been in the
    // release queue, on their way to it or in the response register when the
    // port was let go; after them neither bank may leave more than two in a
    // row while the other still has requests parked.
    note("releases of one port from two banks");
    for (int port = 0; port < 2; port++) begin
      bit [28:0] two_bank_pages [$];
      int bank_of_mark [int];
      int order [$];
      int left [2];
      int run;
      int run_bank;
      int longest;
      string banks_seen;
      fill_hold = 1'b1;
      ready_mode[port] = 2;
      first = mark_next + 1;
      two_bank_pages.delete();
      for (int index = 0; index < 6; index++) begin
        for (int side = 0; side < 2; side++) begin
          two_bank_pages.push_back(fresh_page(side == 0 ? 7 : 0, 60 + 8 * port + index));
          for (int copy = 0; copy < 2; copy++) begin
            bank_of_mark[new_mark()] = side;
            send(port, two_bank_pages[$], mark_next);
          end
        end
      end
      wait_read(two_bank_pages[$], 500, "reads of two banks");
      fill_hold = 1'b0;
      foreach (two_bank_pages[index]) begin
        wait_fill(two_bank_pages[index], 500, "fills of two banks");
      end
      wait_cycles(60);
      ready_mode[port] = 0;
      wait_quiet(2000, "releases of two banks");

      // put the answers in the order they were taken
      order.delete();
      for (int mark = first; mark <= mark_next; mark++) begin
        order.push_back(mark);
      end
      order.sort() with (mark_answer[item]);
      left[0] = 12;
      left[1] = 12;
      run = 0;
      run_bank = -1;
      longest = 0;
      banks_seen = "";
      foreach (order[index]) begin
        int side;
        side = bank_of_mark[order[index]];
        banks_seen = {banks_seen, side == 0 ? "7" : "0"};
        run = side == run_bank && index > 9 ? run + 1 : 1;
        run_bank = side;
        left[side] = left[side] - 1;
        if (index >= 9 && left[1 - side] > 0 && run > longest) begin
          longest = run;
        end
      end
      note($sformatf("port %0d released from banks %s", port, banks_seen));
      if (longest > 2) begin
        fail($sformatf("port %0d: one bank released %0d in a row after the ninth answer while the other had requests parked; turns are not round robin over the banks",
                       port, longest));
      end
    end
    check_counters("after streams", 0, 0);
  endtask

  // test invalidate-all in mid-traffic with misses parked
  task automatic test_invalidate_all();
    bit [28:0] pages [$];
    longint start;
    int waiting_at_command;
    int limit;
    bit [31:0] status;
    int first;
    start_up();
    pick_hot(8, pages);
    warm(pages, "warm");
    for (int round = 0; round < 2; round++) begin
      note($sformatf("invalidate-all %0d", round));
      hot_pages = pages;
      hot_percent = 80;
      table_latency = 250;
      table_jitter = 100;
      fill_shuffle = 1'b1;
      poll_on = 1'b1;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      for (int index = 0; index < 8; index++) begin
        wait_cycles(60);
        push_update(pages[random_below(pages.size())]);
      end
      if (waiting.num() == 0 && read_open.num() == 0) begin
        fail("no miss parked when invalidate-all is issued");
      end
      note($sformatf("%0d requests waiting and %0d reads open at the command", waiting.num(), read_open.num()));
      poll_on = 1'b0;
      waiting_at_command = waiting.num();
      invalidate_started();
      axi_write(REG_CTRL, 32'h3);
      forget_cache();
      start = cycle;
      closed_until = cycle + SWEEP_CYCLES;
      axi_read(REG_STATUS, status);
      if (status[2] != 1'b1 || status[0] != 1'b0) begin
        fail($sformatf("STATUS %08h right after invalidate-all, expected INVALIDATING and not OPEN", status));
      end

      // bound the drain and sweep; the first round sends updates during the
      // drain, which delay it, and allows twice the bound
      limit = table_latency + table_jitter + 2 * waiting_at_command + 500;
      if (round == 0) begin
        for (int index = 0; index < 4; index++) begin
          push_update(pages[random_below(pages.size())]);
        end
        limit = 2 * limit;
      end
      wait_status(32'h7, 32'h3, limit, "invalidate-all done");
      note($sformatf("invalidate-all took %0d cycles", cycle - start));
      invalidate_done(cycle);
      stop_traffic();
      wait_quiet(3000, "after invalidate-all");
      table_jitter = 0;
      table_latency = 30;
      first = mark_next + 1;
      foreach (pages[index]) begin
        send(index % 2, pages[index], new_mark());
      end
      wait_quiet(3000, "lookups after invalidate-all");
      wait_updates_applied(2000, "updates around invalidate-all");
      wait_cycles(resident_delay);
    end

    // issue a second command during the sweep, which must be ignored
    note("invalidate-all issued twice");
    invalidate_started();
    axi_write(REG_CTRL, 32'h3);
    forget_cache();
    start = cycle;
    axi_write(REG_CTRL, 32'h3);
    wait_status(32'h7, 32'h3, SWEEP_CYCLES + 200, "invalidate-all issued twice");
    note($sformatf("invalidate-all issued twice took %0d cycles", cycle - start));
    invalidate_done(cycle);
    foreach (pages[index]) begin
      send(index % 2, pages[index]);
    end
    wait_quiet(3000, "lookups after the second invalidate-all");
    check_counters("after invalidate-all", 0, -1);
  endtask

  // measure the parked-entry capacity of every bank: send misses, about a
  // third of them joining the group of a page sent six pairs earlier, with
  // the fills held until the ports stop accepting
  task automatic measure_capacity(output int capacity [8]);
    longint last_accept;
    longint total;
    bit [28:0] leaders [$];
    for (int bank = 0; bank < 8; bank++) begin
      fill_hold = 1'b1;
      total = accepted[0] + accepted[1];
      leaders.delete();
      for (int index = 0; index < 30; index++) begin
        leaders.push_back(fresh_page(bank, random_below(256)));
        send(index % 2, leaders[index]);
        send(1 - index % 2, index >= 6 && (index + bank) % 3 != 0 ? leaders[index - 6] : fresh_page(bank, random_below(256)));
      end
      last_accept = cycle;
      while (cycle - last_accept < 150) begin
        longint previous;
        previous = accepted[0] + accepted[1];
        @(posedge clk);
        if (accepted[0] + accepted[1] != previous) begin
          last_accept = cycle;
        end
      end
      capacity[bank] = int'(accepted[0] + accepted[1] - total);
      fill_hold = 1'b0;
      wait_quiet(3000, "capacity");
    end
  endtask

  // test core resets in mid-traffic with reads outstanding, stray fills, an
  // access in the first cycle after each, and one in each cycle of a write
  task automatic test_reset_core();
    bit [28:0] pages [$];
    int capacity_before [8];
    int capacity_after [8];
    read_t stray;
    longint strays;
    bit [31:0] value;
    bit [7:0] high;
    start_up();
    measure_capacity(capacity_before);
    note($sformatf("parked capacity per bank: %p", capacity_before));
    foreach (capacity_before[bank]) begin
      if (capacity_before[bank] < 20) begin
        fail($sformatf("bank %0d parks only %0d misses", bank, capacity_before[bank]));
      end
    end
    pick_hot(4, pages);
    warm(pages, "warm");

    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset %0d in mid-traffic", round));
      hot_pages = pages;
      hot_percent = 70;
      table_latency = 200;
      table_jitter = 50;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      poll_on = 1'b1;
      for (int index = 0; index < 6; index++) begin
        wait_cycles(50);
        push_update(pages[random_below(pages.size())]);
      end
      if (read_open.num() == 0) begin
        fail("no table read outstanding at the core reset");
      end
      poll_on = 1'b0;

      // hold the fills back, then let a burst of them in just before the
      // reset, so that the banks' fill queues are not empty when it falls
      fill_hold = 1'b1;
      wait_cycles(60);
      fill_hold = 1'b0;
      wait_cycles(6 + 2 * round);

      // hold every input valid high across the reset
      keep_inputs_in_reset = 1'b1;
      stray.page = fresh_page_anywhere();
      stray.entry = table_entry(stray.page);
      stray.due = 0;
      fills_forced.push_back(stray);
      push_update(fresh_page_anywhere());
      reads_cancelled.delete();
      high = 8'(random32());
      fork
        pulse_reset(1'b1, 1'b0, RST_CYCLES, 0.2 + 0.25 * round);
        begin
          wait (rst_n === 1'b0);
          axi_write(REG_TABLE_BASE_HI, {24'h0, high});
        end
      join
      stop_traffic();
      keep_inputs_in_reset = 1'b0;
      note($sformatf("%0d reads cancelled by the reset", reads_cancelled.size()));

      // expect the write attempted during the reset to take effect after it
      expect_register(REG_TABLE_BASE_HI, {24'h0, high}, "TABLE_BASE_HI written during a core reset");
      expect_register(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO after a core reset");
      expect_register(REG_CTRL, 32'h0, "CTRL after a core reset");
      expect_register(REG_WAY_MASK, 32'h0, "WAY_MASK after a core reset");

      // send fills of the cancelled reads and strays before the ports open
      foreach (reads_cancelled[index]) begin
        fills_forced.push_back(reads_cancelled[index]);
      end
      for (int index = 0; index < 3; index++) begin
        stray.page = fresh_page_anywhere();
        stray.entry = table_entry(stray.page);
        fills_forced.push_back(stray);
      end
      wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep after core reset");
      while (fills_forced.size() > 0 || fill_busy) begin
        @(posedge clk);
      end
      wait_cycles(20);
      strays = count_fill_strays;
      note($sformatf("%0d fills sent with no group", strays));
      expect_register(REG_FILL_DROP_COUNT, 32'(strays), "FILL_DROP_COUNT after stray fills");
      configure();
      table_latency = 40;
      table_jitter = 0;
      for (int index = 0; index < reads_cancelled.size() && index < 8; index++) begin
        send(index % 2, reads_cancelled[index].page);
      end
      wait_quiet(3000, "requests held across the reset");
      wait_updates_applied(1000, "update held across the reset");
      warm(pages, "warm after reset");
      check_counters("after core reset", strays, -1);
    end

    note("parked capacity after the resets");
    measure_capacity(capacity_after);
    foreach (capacity_after[bank]) begin
      if (capacity_after[bank] != capacity_before[bank]) begin
        fail($sformatf("bank %0d parks %0d misses after the resets, %0d before", bank, capacity_after[bank],
                       capacity_before[bank]));
      end
    end

    note("register reads during a core reset");
    fork
      pulse_reset(1'b1, 1'b0, 60, 0.3);
      begin
        wait (rst_n === 1'b0);
        expect_register(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO read during a core reset");
        expect_register(REG_CTRL, 32'h0, "CTRL read during a core reset");
        expect_register(REG_LOOKUP_COUNT, 32'h0, "LOOKUP_COUNT read during a core reset");
        if (rst_n !== 1'b0) begin
          fail("core reset ended before the reads");
        end
      end
    join
    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep");
    configure();

    note("core reset in each cycle of a register write");
    for (int offset = 0; offset < 12; offset++) begin
      bit [31:0] written;
      written = random32() & 32'hFFFF_FFF8;
      fork
        axi_write(REG_TABLE_BASE_LO, written);
        begin
          wait_cycles(offset);
          pulse_reset(1'b1, 1'b0, RST_CYCLES, 0.5);
        end
      join
      // expect a write taken before the reset fell never to be applied, and
      // one held off by the reset to be taken and applied after it
      axi_read(REG_TABLE_BASE_LO, value);
      if (write_taken <= core_reset_cycle && value != 0) begin
        fail($sformatf("TABLE_BASE_LO reads %08h after a core reset that followed its write (taken at %0d, reset at %0d)",
                       value, write_taken, core_reset_cycle));
      end
      if (write_taken > core_reset_cycle && value != written) begin
        fail($sformatf("TABLE_BASE_LO reads %08h, written %08h after a core reset (taken at %0d, reset at %0d)", value,
                       written, write_taken, core_reset_cycle));
      end
      axi_read(REG_LOOKUP_COUNT, value);
      if (value != 0) begin
        fail($sformatf("LOOKUP_COUNT %0d after a core reset", value));
      end
      wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep");
      configure();
      send(offset % 2, pages[offset]);
      wait_quiet(1000, "lookup after a core reset");
    end
  endtask

  // test register-domain resets alone in mid-traffic
  task automatic test_reset_reg();
    bit [28:0] pages [$];
    bit [31:0] value;
    start_up();
    pick_hot(4, pages);
    warm(pages, "warm");
    hot_pages = pages;
    hot_percent = 80;
    table_latency = 80;
    table_jitter = 40;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    for (int offset = 0; offset < 10; offset++) begin
      note($sformatf("register reset %0d cycles into a register write", offset));
      push_update(pages[random_below(pages.size())]);
      push_update(pages[random_below(pages.size())]);
      fork
        axi_write(REG_TABLE_BASE_LO, table_base[31:0]);
        begin
          wait_cycles(offset);
          pulse_reset(1'b0, 1'b1, 2 * REG_RST_CYCLES, 0.3 + 0.05 * offset);
        end
      join
      expect_register(REG_TABLE_BASE_LO, table_base[31:0], "TABLE_BASE_LO after a register reset");
      expect_register(REG_TABLE_BASE_HI, {24'h0, table_base[39:32]}, "TABLE_BASE_HI after a register reset");
      expect_register(REG_CTRL, 32'h1, "CTRL after a register reset");
      expect_register(REG_STATUS, 32'h3, "STATUS after a register reset");

      // cut a read of a core counter with the reset
      fork
        axi_read(REG_LOOKUP_COUNT, value);
        begin
          wait_cycles(offset);
          pulse_reset(1'b0, 1'b1, 2 * REG_RST_CYCLES, 0.6);
        end
      join
      if (value > 32'(count_lookups)) begin
        fail($sformatf("LOOKUP_COUNT %0d read across a register reset, above the %0d accepted", value, count_lookups));
      end
      wait_updates_applied(1000, "updates across a register reset");
    end
    stop_traffic();
    wait_quiet(3000, "after register resets");
    check_counters("after register resets", 0, -1);
  endtask

  // test both resets together; no request may be accepted before CTRL.ENABLE
  task automatic test_reset_both();
    bit [28:0] pages [$];
    bit [31:0] value;
    read_t stray;
    start_up();
    pick_hot(4, pages);
    warm(pages, "warm");
    for (int offset = 0; offset < 6; offset++) begin
      note($sformatf("both resets %0d cycles into a register write", offset));
      hot_pages = pages;
      hot_percent = 80;
      table_latency = 100;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      push_update(pages[random_below(pages.size())]);
      wait_cycles(200);

      // hold every input valid high across the reset
      keep_inputs_in_reset = 1'b1;
      stray.page = fresh_page_anywhere();
      stray.entry = table_entry(stray.page);
      stray.due = 0;
      fills_forced.push_back(stray);
      push_update(fresh_page_anywhere());
      fork
        axi_write(REG_WAY_MASK, 32'h0);
        axi_read(REG_LOOKUP_COUNT, value);
        begin
          wait_cycles(offset);
          pulse_reset(1'b1, 1'b1, RST_CYCLES, 0.15 * (offset + 1));
        end
      join
      keep_inputs_in_reset = 1'b0;
      stop_traffic();
      wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep after both resets");
      wait_cycles(200);
      expect_register(REG_STATUS, 32'h2, "STATUS after both resets, before enable");
      expect_register(REG_CTRL, 32'h0, "CTRL after both resets");
      expect_register(REG_TABLE_BASE_LO, 32'h0, "TABLE_BASE_LO after both resets");
      configure();
      table_latency = 40;
      wait_quiet(3000, "after both resets");
      wait_updates_applied(1000, "update held across both resets");
      check_counters("after both resets", count_fill_strays, -1);
      warm(pages, "warm after both resets");
    end

    // run resets in test mode, where the pins act without their synchronizers
    note("both resets in test mode");
    test_mode = 1'b1;
    hot_pages = pages;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    wait_cycles(100);
    pulse_reset(1'b1, 1'b1, RST_CYCLES, 0.4);
    stop_traffic();
    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep in test mode");
    configure();
    wait_quiet(3000, "after resets in test mode");
    warm(pages, "warm in test mode");
    check_counters("in test mode", count_fill_strays, -1);
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, RST_CYCLES, 0.4);
    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep after test mode");
    configure();
  endtask

  // test parity errors, a stuck bit, the way mask and a way enabled again
  task automatic test_parity();
    bit [28:0] page;
    bit [28:0] set_pages_list [$];
    bit [31:0] value;
    int way;
    int bank;
    int set;
    int misses;
    int first;
    longint perr_before;
    start_up();
    if (unplaced != 0) begin
      fail($sformatf("%0d SRAM instances found no bank and way in their path", unplaced));
    end
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 4; w++) begin
        if (!placed.exists(b * 4 + w) || placed[b * 4 + w] != 1) begin
          fail($sformatf("bank %0d way %0d has %0d SRAM instances", b, w, placed.exists(b * 4 + w) ? placed[b * 4 + w] : 0));
        end
      end
    end
    table_latency = 30;

    // flip a bit of the entry field or the tag parity once
    for (int variant = 0; variant < 4; variant++) begin
      bank = variant * 2 + 1;
      set = 20 + variant;
      page = fresh_page(bank, set);
      send(0, page);
      wait_quiet(1000, "fill before transient error");
      wait_cycles(resident_delay);
      way = find_way(bank, set, page);
      if (way < 0) begin
        fail($sformatf("page %07h not found in bank %0d set %0d", page, bank, set));
        way = 0;
      end
      transient_bank = bank;
      transient_way = way;
      transient_set = set;
      transient_bit = variant % 2 == 0 ? 32 + 7 * variant : 30;
      transient_armed = 1'b1;
      hit_checks = 1'b0;
      first = mark_next + 1;
      send(1, page, new_mark());
      wait_quiet(1000, "transient error");
      expect_marks_hit(first, first, 1'b0, "lookup reading a parity error");
      if (transient_armed) begin
        fail("transient error was never read");
        transient_armed = 1'b0;
      end
      expect_register(REG_PERR_LOG, {1'b1, 18'h0, 3'(bank), 8'(set), 2'(way)}, "PERR_LOG after transient error");
      axi_read(REG_PERR_COUNT, value);
      if (value != 32'(variant + 1)) begin
        fail($sformatf("PERR_COUNT %0d after %0d transient errors", value, variant + 1));
      end
      axi_write(REG_PERR_LOG, 32'h8000_0000);
      expect_register(REG_PERR_LOG, 32'h0, "PERR_LOG after clearing");
      hit_checks = 1'b1;
      wait_cycles(resident_delay);
      first = mark_next + 1;
      send(0, page, new_mark());
      wait_quiet(1000, "after transient error");
      expect_marks_hit(first, first, 1'b1, "lookup after the refill");
    end

    // fail every way of a set in every bank at once, then two of them: the
    // lowest failing way is logged
    note("parity errors in several ways at once");
    for (int b = 0; b < 8; b++) begin
      for (int pass = 0; pass < 2; pass++) begin
        int low;
        low = pass == 0 ? 0 : 1 + b % 2;
        set = 200 + b + 8 * pass;
        page = fresh_page(b, set);
        for (int w = low; w < 4; w++) begin
          if (pass == 0 || w == low || w == 3) begin
            flip_bit[word_key(b, w, set)] = 30;
            flip_reads[word_key(b, w, set)] = 1;
          end
        end
        axi_write(REG_PERR_LOG, 32'h8000_0000);
        send(b % 2, page);
        wait_quiet(1000, "failing ways");
        expect_register(REG_PERR_LOG, {1'b1, 18'h0, 3'(b), 8'(set), 2'(low)}, "PERR_LOG with several failing ways");
        flip_reads.delete();
        flip_bit.delete();
      end
    end
    axi_write(REG_PERR_LOG, 32'h8000_0000);

    // show an entry error to the lookup and to the fill's probe, then update
    // and fill another page in the set: never the entry from before the error
    note("entry error seen by lookup and probe");
    for (int variant = 0; variant < 2; variant++) begin
      bit [28:0] other;
      bank = 6 - variant;
      set = 40 + variant;
      page = fresh_page(bank, set);
      other = fresh_page(bank, set);
      send(0, page);
      wait_quiet(1000, "fill before the entry error");
      wait_cycles(resident_delay);
      way = find_way(bank, set, page);
      if (way < 0) begin
        fail($sformatf("page %07h not found in bank %0d set %0d", page, bank, set));
        way = 0;
      end
      transient_bank = bank;
      transient_way = way;
      transient_set = set;
      transient_bit = 45;
      transient_reads = 2;
      transient_armed = 1'b1;
      hit_checks = 1'b0;
      first = mark_next + 1;
      send(1, page, new_mark());
      wait_quiet(1000, "entry error");
      expect_marks_hit(first, first, 1'b0, "lookup reading an entry error");
      note($sformatf("entry error read %0d times by the lookup and the refill", 2 - (transient_armed ? transient_reads : 0)));
      transient_armed = 1'b0;
      transient_reads = 1;
      wait_cycles(40);
      push_update(page);
      wait_updates_applied(1000, "update after an entry error");
      for (int index = 0; index < 4; index++) begin
        send(index % 2, page);
      end
      send(0, other);
      wait_quiet(1000, "another page in the set");
      wait_cycles(40);
      for (int index = 0; index < 4; index++) begin
        send(index % 2, page);
      end
      wait_quiet(1000, "lookups after another page");
      axi_write(REG_PERR_LOG, 32'h8000_0000);
      hit_checks = 1'b1;
    end
    axi_read(REG_PERR_COUNT, value);
    perr_before = value;

    // stick a valid bit: four pages in one set, one way always failing
    note("stuck bit");
    bank = 5;
    set = 99;
    set_pages_list.delete();
    for (int index = 0; index < 4; index++) begin
      set_pages_list.push_back(fresh_page(bank, set));
    end
    send(0, set_pages_list[0]);
    wait_quiet(1000, "first page of the stuck set");
    wait_cycles(20);
    way = find_way(bank, set, set_pages_list[0]);
    if (way < 0) begin
      fail("first page of the stuck set not found");
      way = 2;
    end
    stuck_bank = bank;
    stuck_way = way;
    stuck_set = set;
    stuck_bit = 29;
    stuck_value = 1'b0;
    stuck_on = 1'b1;
    hit_checks = 1'b0;
    for (int round = 0; round < 6; round++) begin
      first = mark_next + 1;
      foreach (set_pages_list[index]) begin
        send(index % 2, set_pages_list[index], new_mark());
      end
      wait_quiet(2000, "stuck set round");
      wait_cycles(40);
      misses = 0;
      for (int mark = first; mark <= mark_next; mark++) begin
        misses = misses + (mark_hit[mark] ? 0 : 1);
      end
      if (round > 0 && misses == 0) begin
        fail("four pages hit in a set with a stuck way");
      end
    end
    expect_register(REG_PERR_LOG, {1'b1, 18'h0, 3'(bank), 8'(set), 2'(way)}, "PERR_LOG with a stuck bit");
    axi_read(REG_PERR_COUNT, value);
    if (value <= 32'd4) begin
      fail($sformatf("PERR_COUNT %0d with a stuck bit read over six rounds", value));
    end

    // mask the way: three pages then hit every time
    way_mask_written(32'(1) << (4 * bank + way), cycle);
    axi_write(REG_WAY_MASK, 32'(1) << (4 * bank + way));
    wait_cycles(SWEEP_CYCLES + 50);
    axi_read(REG_PERR_COUNT, value);
    perr_before = value;
    axi_write(REG_PERR_LOG, 32'h8000_0000);
    for (int round = 0; round < 4; round++) begin
      first = mark_next + 1;
      for (int index = 0; index < 3; index++) begin
        send(index % 2, set_pages_list[index], new_mark());
      end
      wait_quiet(2000, "masked set round");
      wait_cycles(60);
      if (round > 0) begin
        expect_marks_hit(first, mark_next, 1'b1, "masked set");
      end
    end
    expect_register(REG_PERR_COUNT, 32'(perr_before), "PERR_COUNT with the stuck way masked");
    expect_register(REG_PERR_LOG, 32'h0, "PERR_LOG with the stuck way masked");
    stuck_on = 1'b0;
    way_mask_written(32'h0, cycle);
    axi_write(REG_WAY_MASK, 32'h0);
    wait_cycles(SWEEP_CYCLES + 50);

    // enable one way in every bank: a second page in a set replaces the first
    note("one way enabled in every bank");
    begin
      bit [31:0] mask;
      bit [28:0] first_page;
      bit [28:0] second_page;
      mask = 0;
      for (int b = 0; b < 8; b++) begin
        mask = mask | ((32'hF & ~(32'h1 << (b % 4))) << (4 * b));
      end
      way_mask_written(mask, cycle);
      axi_write(REG_WAY_MASK, mask);
      hit_checks = 1'b0;
      for (int b = 0; b < 8; b++) begin
        first_page = fresh_page(b, 60 + b);
        second_page = fresh_page(b, 60 + b);
        send(0, first_page);
        wait_quiet(1000, "first page with one way");
        wait_cycles(30);
        if (find_way(b, 60 + b, first_page) != b % 4) begin
          fail($sformatf("bank %0d filled way %0d with only way %0d enabled", b, find_way(b, 60 + b, first_page), b % 4));
        end
        send(1, second_page);
        wait_quiet(1000, "second page with one way");
        wait_cycles(30);
        first = mark_next + 1;
        send(0, first_page, new_mark());
        wait_quiet(1000, "first page again");
        expect_marks_hit(first, first, 1'b0, "page replaced in a bank with one way enabled");
      end
      way_mask_written(32'h0, cycle);
      axi_write(REG_WAY_MASK, 32'h0);
      wait_cycles(SWEEP_CYCLES + 50);
      hit_checks = 1'b1;
    end

    // disable a way, refill elsewhere, update, enable again: never the old frame
    note("way enabled again after an update");
    hit_checks = 1'b1;
    for (int variant = 0; variant < 3; variant++) begin
      bank = variant + 2;
      set = 150 + variant;
      page = fresh_page(bank, set);
      send(0, page);
      wait_quiet(1000, "page before disabling its way");
      wait_cycles(resident_delay);
      way = find_way(bank, set, page);
      if (way < 0) begin
        fail("page to disable not found");
        way = 1;
      end
      way_mask_written(32'(1) << (4 * bank + way), cycle);
      axi_write(REG_WAY_MASK, 32'(1) << (4 * bank + way));
      first = mark_next + 1;
      send(1, page, new_mark());
      wait_quiet(1000, "lookup with its way disabled");
      expect_marks_hit(first, first, 1'b0, "lookup with its way disabled");
      wait_cycles(resident_delay);
      push_update(page);
      wait_updates_applied(1000, "update of the refilled page");
      way_mask_written(32'h0, cycle);
      axi_write(REG_WAY_MASK, 32'h0);
      for (int index = 0; index < 20; index++) begin
        send(index % 2, page, 0, index < 4 ? 0 : 8);
      end
      wait_quiet(2000, "lookups after enabling the way");
    end
    hit_checks = 1'b1;
    stuck_on = 1'b0;

    // cache and hit a page in every way of every bank once the masks are clear
    note("every way usable after the masks");
    wait_cycles(SWEEP_CYCLES + 50);
    for (int b = 0; b < 8; b++) begin
      bit [28:0] four [$];
      four.delete();
      for (int index = 0; index < 4; index++) begin
        four.push_back(fresh_page(b, 240 + b));
        send(index % 2, four[index]);
      end
      wait_quiet(1000, "four ways");
      wait_cycles(40);
      first = mark_next + 1;
      for (int index = 0; index < 4; index++) begin
        send(index % 2, four[index], new_mark());
      end
      wait_quiet(1000, "four ways again");
      expect_marks_hit(first, mark_next, 1'b1, "a page in every way after the masks");
    end
  endtask

  // test bursts of updates across banks and the applied limit behind a held port
  task automatic test_update_burst();
    bit [28:0] pages [$];
    bit [28:0] page;
    bit [31:0] value;
    longint drops;
    longint handshakes;
    int first;
    start_up();
    pick_hot(4, pages);
    warm(pages, "warm");
    poll_on = 1'b1;
    hot_pages = pages;
    hot_percent = 100;
    drops = 0;
    for (int burst = 0; burst < 3; burst++) begin
      note($sformatf("update burst %0d", burst));
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      for (int index = 0; index < 40; index++) begin
        if (index % 5 == 4) begin
          push_update(fresh_page_anywhere());
          drops = drops + 1;
        end else begin
          push_update(pages[(index * 7 + burst) % pages.size()]);
        end
      end
      wait_cycles(400);
      stop_traffic();
      wait_quiet(3000, "update burst");
      wait_updates_applied(2000, "update burst");
      first = mark_next + 1;
      foreach (pages[index]) begin
        send(index % 2, pages[index], new_mark());
      end
      wait_quiet(2000, "lookups after an update burst");
      expect_marks_hit(first, mark_next, 1'b1, "lookups after an update burst");
      expect_register(REG_UPD_SEQ, {23'h0, 1'b1, 4'h0, 4'(updates_accepted - updates_base - 1 + sequence_offset)},
                      "UPD_SEQ after a burst");
      check_counters("after update burst", 0, drops);
    end

    note("updates while an old answer waits behind a held response port");
    page = pages[5];
    ready_mode[0] = 2;
    for (int index = 0; index < 3; index++) begin
      send(0, page);
    end
    wait_cycles(40);
    handshakes = upd_handshakes;
    push_update(page);
    for (int index = 0; index < 15; index++) begin
      push_update(pages[(index * 3 + 1) % pages.size()]);
    end
    first = mark_next + 1;
    send(1, page, new_mark());
    wait_cycles(400);
    if (upd_handshakes - handshakes != 15) begin
      fail($sformatf("%0d updates accepted while an answer waits behind a held port, expected 15",
                     upd_handshakes - handshakes));
    end
    ready_mode[0] = 0;
    wait_quiet(2000, "held port released");
    wait_updates_applied(2000, "updates after the held port");
    first = mark_next + 1;
    send(0, page, new_mark());
    send(1, page, new_mark());
    wait_quiet(1000, "lookups after the held port");
    expect_marks_hit(first, mark_next, 1'b1, "lookups after the held port");
    poll_on = 1'b0;
    check_counters("after held port", 0, drops);

    // stop a failing run here, since each check below would wait out its limits
    if (errors > 0) begin
      note("stopping after the errors above");
      return;
    end
    check_update_ways();
    check_update_turns(drops);
    check_high_chain();
    check_counters("after the way, turn and chain checks", 0, drops);
    clear_counters();
    check_counters("after clear", 0, 0);
  endtask

  // Fill four pages into an empty set of each bank, so that they take ways
  // 0 to 3 in order, then update all four: every way must take its update.
  task automatic check_update_ways();
    note("updates of pages in each of the four ways");
    for (int bank = 0; bank < 8; bank++) begin
      bit [28:0] four [$];
      int first;
      four.delete();
      for (int way = 0; way < 4; way++) begin
        four.push_back(fresh_page(bank, 200 + bank));
        send(way % 2, four[way]);
        wait_quiet(1000, "four pages into an empty set");
        wait_cycles(20);
        if (find_way(bank, 200 + bank, four[way]) != way) begin
          fail($sformatf("bank %0d: page filled into a set with ways %0d to 3 empty took way %0d", bank, way,
                         find_way(bank, 200 + bank, four[way])));
        end
      end
      foreach (four[way]) begin
        push_update(four[way]);
      end
      wait_quiet(1000, "updates of the four ways");
      wait_updates_applied(2000, "updates of the four ways");
      first = mark_next + 1;
      foreach (four[way]) begin
        send(way % 2, four[way], new_mark());
      end
      wait_quiet(1000, "lookups after updates of the four ways");
      expect_marks_hit(first, mark_next, 1'b1, "lookups after updates of the four ways");
    end
  endtask

  // Fills and updates waiting together in a bank take turns. Fill a set and
  // a fifth page X, so that the next four victims are the ways after X's and
  // then X's own. Let four fills into the set arrive back to back and hand
  // an update of X in after the first: it must be served before the fourth
  // fill replaces X, so it is applied and not dropped.
  task automatic check_update_turns(input longint drops);
    note("an update between four fills of its bank");
    for (int bank = 0; bank < 8; bank++) begin
      bit [28:0] pages [$];
      bit [28:0] page;
      pages.delete();
      for (int index = 0; index < 9; index++) begin
        pages.push_back(fresh_page(bank, 210 + bank));
      end
      for (int index = 0; index < 5; index++) begin
        send(0, pages[index]);
        wait_quiet(1000, "five pages into one set");
      end
      page = pages[4];
      wait_cycles(20);
      if (find_way(bank, 210 + bank, page) < 0) begin
        fail($sformatf("bank %0d: fifth page of a set not written", bank));
      end
      fill_hold = 1'b1;
      for (int index = 5; index < 9; index++) begin
        send(index % 2, pages[index]);
      end
      for (int index = 5; index < 9; index++) begin
        wait_read(pages[index], 500, "reads of four pages");
      end
      fill_hold = 1'b0;
      wait_fill(pages[5], 200, "first of four fills");
      push_update(page);
      wait_quiet(1000, "an update between four fills");
      wait_updates_applied(2000, "an update between four fills");
      expect_register(REG_UPD_DROP_COUNT, 32'(drops), "UPD_DROP_COUNT after an update between four fills");
    end
  endtask

  // Park thirty misses in a bank, then three requests for one page, which
  // take entries 30 to 32 and link in that order. All three must be
  // released once the fills come.
  task automatic check_high_chain();
    note("three requests of one page in parked entries 30 to 32");
    for (int bank = 0; bank < 8; bank++) begin
      bit [28:0] parked [$];
      bit [28:0] page;
      int first;
      parked.delete();
      fill_hold = 1'b1;
      for (int index = 0; index < 30; index++) begin
        parked.push_back(fresh_page(bank, random_below(256)));
        send(1, parked[index]);
      end
      foreach (parked[index]) begin
        wait_read(parked[index], 500, "reads of thirty parked misses");
      end
      page = fresh_page(bank, random_below(256));
      first = mark_next + 1;
      for (int index = 0; index < 3; index++) begin
        send(0, page, new_mark());
      end
      wait_read(page, 500, "read of the page in entries 30 to 32");
      fill_hold = 1'b0;
      wait_quiet(2000, "releases from entries 30 to 32");
      expect_marks_hit(first, mark_next, 1'b0, "three requests in entries 30 to 32");
    end
  endtask

  // measure the hit latency of every bank with no contention
  task automatic test_latency();
    bit [28:0] pages [$];
    int latency_min [8];
    int latency_max [8];
    int latency_hits [8];
    int overall_min;
    int overall_max;
    int mark;
    int latency;
    start_up();
    pick_hot(2, pages);

    // warm through port 0 alone, so that the first bank conflict after
    // reset is the one below
    warm(pages, "warm", 0);
    for (int bank = 0; bank < 8; bank++) begin
      latency_min[bank] = 1000;
      latency_max[bank] = 0;
      latency_hits[bank] = 0;
    end
    for (int round = 0; round < 4; round++) begin
      foreach (pages[index]) begin
        mark = new_mark();
        send(round % 2, pages[index], mark);
        wait_quiet(200, "latency lookup");
        wait_cycles(4);
        if (!mark_hit[mark]) begin
          fail($sformatf("latency lookup of page %07h missed", pages[index]));
        end else begin
          latency = int'(mark_answer[mark] - mark_accept[mark]);
          latency_hits[page_bank(pages[index])] = latency_hits[page_bank(pages[index])] + 1;
          if (latency < latency_min[page_bank(pages[index])]) begin
            latency_min[page_bank(pages[index])] = latency;
          end
          if (latency > latency_max[page_bank(pages[index])]) begin
            latency_max[page_bank(pages[index])] = latency;
          end
        end
      end
    end
    overall_min = 1000;
    overall_max = 0;
    for (int bank = 0; bank < 8; bank++) begin
      $display("bank %0d hit latency %0d to %0d cycles over %0d hits", bank, latency_min[bank], latency_max[bank],
               latency_hits[bank]);
      if (latency_hits[bank] == 0) begin
        fail($sformatf("no hit latency measured in bank %0d", bank));
      end
      overall_min = latency_min[bank] < overall_min ? latency_min[bank] : overall_min;
      overall_max = latency_max[bank] > overall_max ? latency_max[bank] : overall_max;
    end
    $display("FIGURE hit_latency_min %0d", overall_min);
    $display("FIGURE hit_latency_max %0d", overall_max);
    if (overall_min != 9 || overall_max != 9) begin
      fail($sformatf("hit latency %0d to %0d cycles, expected 9", overall_min, overall_max));
    end

    // send two hits for one bank in one cycle: the winner alternates
    note("bank conflicts");
    for (int round = 0; round < 6; round++) begin
      int marks [2];
      int bank;
      bit [28:0] pair [$];
      bank = round % 8;
      pair.delete();
      foreach (pages[index]) begin
        if (page_bank(pages[index]) == bank) begin
          pair.push_back(pages[index]);
        end
      end
      marks[0] = new_mark();
      marks[1] = new_mark();
      send(0, pair[0], marks[0]);
      send(1, pair[1], marks[1]);
      wait_quiet(200, "bank conflict");
      wait_cycles(4);
      latency = int'(mark_answer[marks[0]] - mark_accept[marks[0]]);
      mark = int'(mark_answer[marks[1]] - mark_accept[marks[1]]);
      if (mark_accept[marks[0]] != mark_accept[marks[1]]) begin
        fail("conflicting requests were not accepted in one cycle");
      end else if (!((latency == 9 && mark == 10) || (latency == 10 && mark == 9))) begin
        fail($sformatf("bank conflict answered after %0d and %0d cycles, expected 9 and 10", latency, mark));
      end else begin
        overall_min = latency == 9 ? 0 : 1;
        if (round == 0 && overall_min != 0) begin
          fail("port 1 won the first bank conflict after reset");
        end
        if (round > 0 && overall_min == overall_max) begin
          fail($sformatf("port %0d won two bank conflicts in a row", overall_min));
        end
        overall_max = overall_min;
      end
    end
  endtask

  // offer both ports a request every cycle at a 90% hit rate, table latency 450
  task automatic test_workload();
    bit [28:0] pages [$];
    longint start_accepts;
    longint start_hits;
    longint start_answers;
    longint window;
    start_up();
    table_latency = 450;
    pick_hot(64, pages);
    note($sformatf("warming %0d pages", pages.size()));
    warm(pages, "warm");
    hot_pages = pages;
    hot_percent = 90;
    repeat_percent = 10;
    idle_percent = 0;
    poll_on = 1'b1;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    note("workload running");
    for (int index = 0; index < 15; index++) begin
      wait_cycles(100);
      push_update(pages[random_below(pages.size())]);
    end
    window = 10000;
    start_accepts = accepted[0] + accepted[1];
    start_hits = count_hits;
    start_answers = count_hits + count_miss_answers;
    for (int index = 0; index < window / 100; index++) begin
      wait_cycles(100);
      push_update(pages[random_below(pages.size())]);
      if (index % 20 == 19) begin
        note($sformatf("%0d lookups accepted", accepted[0] + accepted[1] - start_accepts));
      end
    end
    $display("rmc_tb: %0d lookups in %0d cycles, %0d%% of answers hits", accepted[0] + accepted[1] - start_accepts, window,
             (count_hits - start_hits) * 100 / (count_hits + count_miss_answers - start_answers));
    $display("FIGURE lookups_per_kcycle %0d", (accepted[0] + accepted[1] - start_accepts) * 1000 / window);
    stop_traffic();
    poll_on = 1'b0;
    wait_quiet(5000, "workload drain");
    wait_updates_applied(2000, "workload updates");
    check_counters("after workload", 0, -1);
  endtask

  // mix traffic, back-pressure, updates and commands at random
  task automatic test_mixed();
    bit [28:0] pages [$];
    start_up();
    pick_hot(6, pages);
    warm(pages, "warm");
    hot_pages = pages;
    poll_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      hot_percent = 50 + random_below(45);
      repeat_percent = random_below(40);
      idle_percent = random_below(30);
      ready_mode[0] = random_below(2);
      ready_mode[1] = random_below(2);
      ready_percent = 40 + random_below(60);
      table_latency = 20 + random_below(300);
      table_jitter = random_below(200);
      fill_shuffle = chance(50);
      table_ready_mode = random_below(2);
      withdraw_percent = random_below(2) * 10;
      note($sformatf("phase %0d: hits %0d%%, table latency %0d+%0d", phase, hot_percent, table_latency, table_jitter));
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      for (int index = 0; index < 20; index++) begin
        wait_cycles(40);
        if (chance(60)) begin
          push_update(chance(80) ? pages[random_below(pages.size())] : fresh_page_anywhere());
        end
      end
      if (phase == 2) begin
        pulse_reset(1'b0, 1'b1, 2 * REG_RST_CYCLES, 0.4);
      end
      if (phase == 4) begin
        invalidate_started();
        axi_write(REG_CTRL, 32'h3);
        forget_cache();
        closed_until = cycle + SWEEP_CYCLES;
        wait_status(32'h7, 32'h3, 400 + table_latency + table_jitter + SWEEP_CYCLES, "invalidate-all");
        invalidate_done(cycle);
      end
    end
    stop_traffic();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    table_ready_mode = 0;
    withdraw_percent = 0;
    note($sformatf("%0d requests withdrawn before they were taken", withdrawn));
    wait_quiet(5000, "mixed drain");
    wait_updates_applied(2000, "mixed updates");
    poll_on = 1'b0;
    check_counters("after mixed traffic", 0, -1);
  endtask

  task automatic run_test();
    case (test_name)
      "basic": test_basic();
      "update_race": test_update_race();
      "release_starve": test_release_starve();
      "invalidate_all": test_invalidate_all();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "parity": test_parity();
      "update_burst": test_update_burst();
      "latency": test_latency();
      "workload": test_workload();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "workload" && test_name != "latency") begin
      stop_traffic();
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_quiet(5000, "end of test");
    end
  endtask

  // run the test
  initial begin
    // start the design's assertions once the first reset has reached it,
    // since a random start state is no reset
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req0_valid = 1'b0;
    req0_page = '0;
    req0_tag = '0;
    req0_opcode = '0;
    req1_valid = 1'b0;
    req1_page = '0;
    req1_tag = '0;
    req1_opcode = '0;
    rsp_ready_q[0] = 1'b1;
    rsp_ready_q[1] = 1'b1;
    tbl_req_ready = 1'b0;
    tbl_fill_valid = 1'b0;
    tbl_fill_data = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    for (int port = 0; port < 2; port++) begin
      req_busy[port] = 1'b0;
      req_gap[port] = 0;
      accepted[port] = 0;
      generate_on[port] = 1'b0;
      ready_mode[port] = 0;
      tag_next[port] = 12'(port * 1000);
      last_hit_serial[port] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_axi = $test$plusargs("trace_axi");
    seed_random(seed);
    $display("rmc_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    if (errors == 0) begin
      $display("rmc_tb: %0d requests answered, %0d table reads, %0d updates, %0d UPD_SEQ polls, %0d core and %0d register resets",
               total_answers, reads_seen, upd_handshakes, polls_done, core_resets, reg_resets);
      $display("BENCH PASS");
    end else begin
      $display("rmc_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
