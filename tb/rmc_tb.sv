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

  // sample the reset pins and reg_clk at the same time; reg_clk is low just
  // before each of its rising edges
  logic s_rst_n;
  logic s_reg_rst_n;
  logic s_test_mode;
  logic s_reg_clk;

  function automatic void sample_pins();
    s_rst_n = rst_n;
    s_reg_rst_n = reg_rst_n;
    s_test_mode = test_mode;
    s_reg_clk = reg_clk;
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
      sample_pins();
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

  // offer an update in every cycle, to the banks in turn, while stream_on is set
  bit stream_on = 1'b0;
  bit [28:0] stream_pages [$];
  int stream_next = 0;

  // Offer a new update only for an edge of one parity (0 even, 1 odd) when
  // stream_parity is set, so that the stream takes one every second edge at
  // a known phase. Stream to the target pages instead while there are any.
  int stream_parity = -1;
  bit [28:0] stream_targets [$];

  // Stream to pages that are never looked up in the swept resets, so that
  // every update there is a probe alone and each drain lasts the same.
  bit [28:0] sweep_pages [$];

  // log the update and request ports for the edges of the update hold; the
  // edge process logs each update taken with its page and version
  bit port_log_on = 1'b0;
  longint update_taken_edges [$];
  bit [28:0] update_taken_pages [$];
  int update_taken_versions [$];
  longint update_ready_edges [$];
  longint request_ready_edges [$];
  longint write_handshake_edges [$];

  // track the register port
  bit write_lock = 1'b0;
  bit read_lock = 1'b0;
  longint write_taken = -1;
  logic [1:0] write_response = 2'b00;
  longint read_taken = -1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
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
        if (port_log_on) begin
          update_taken_edges.push_back(cycle);
          update_taken_pages.push_back(upd_current.page);
          update_taken_versions.push_back(upd_current_version);
        end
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
      if (stream_on && update_queue.size() == 0) begin
        if (stream_targets.size() > 0) begin
          push_update(stream_targets[stream_next % stream_targets.size()]);
        end else begin
          push_update(stream_pages[stream_next % stream_pages.size()]);
        end
        stream_next = stream_next + 1;
      end
      if (!upd_busy && (stream_parity < 0 || (cycle + 1) % 2 == stream_parity)) begin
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

  // log upd_ready and the request ports' readies for the edges of the hold
  always @(posedge clk) begin
    if (port_log_on) begin
      if (s_upd_ready === 1'b1) begin
        update_ready_edges.push_back(cycle);
      end
      if (s_req0_ready === 1'b1 || s_req1_ready === 1'b1) begin
        request_ready_edges.push_back(cycle);
      end
    end
  end

  function automatic longint first_edge(longint edges [$], longint from);
    foreach (edges[index]) begin
      if (edges[index] >= from) begin
        return edges[index];
      end
    end
    return -1;
  endfunction

  function automatic longint last_edge(longint edges [$], longint end_edge);
    longint found;
    found = -1;
    foreach (edges[index]) begin
      if (edges[index] < end_edge) begin
        found = edges[index];
      end
    end
    return found;
  endfunction

  function automatic int count_edges(longint edges [$], longint from, longint end_edge);
    int count;
    count = 0;
    foreach (edges[index]) begin
      if (edges[index] >= from && edges[index] < end_edge) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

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
      core_reset(cycle, test_mode === 1'b1);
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
    core_release_cycle = cycle;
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
    write_response = 2'bxx;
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
          write_response = s_axi_bresp;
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
    if (address == REG_CTRL && (!data[0] || write_response !== 2'b00)) begin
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
    read_taken = -1;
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
          read_taken = cycle;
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

  // Follow the register port at the pins. Every write and read handshake
  // gets exactly one response, at the edge and with the answer that the
  // reference model gives, and none comes without one. A reset of the
  // register domain drops the transfers in flight, as it resets the master.
  typedef struct {
    longint taken;
    bit [9:0] word;
    bit [31:0] data;
    bit [3:0] strobe;
    bit shown;
    bit late;
    logic [1:0] response;
  } port_transfer_t;

  port_transfer_t port_writes_open [$];
  port_transfer_t port_reads_open [$];
  longint port_writes = 0;
  longint port_write_answers = 0;
  longint port_writes_dropped = 0;
  longint port_slverrs = 0;
  longint port_withdrawn = 0;
  longint port_reads = 0;
  longint port_read_answers = 0;
  longint port_reads_dropped = 0;
  longint port_reset_edges = 0;

  function automatic void judge_write_readies();
    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
      if (s_test_mode !== 1'b1 && core_in_reset_at(cycle)) begin
        fail("axi_awready or axi_wready is 1 at a reg_clk edge at which the core is in reset");
      end else if (core_notice_at(cycle - 2)) begin
        fail("axi_awready or axi_wready is 1 at the reg_clk edge after one that saw the core reset coming");
      end
    end
    if (s_test_mode !== 1'b1 && core_in_reset_at(cycle)) begin
      port_reset_edges = port_reset_edges + 1;
    end
  endfunction

  function automatic void judge_writes();
    logic [1:0] response;
    bit withdrawn;
    longint due;

    // expect the oldest write's answer at the edge that the model gives
    if (port_writes_open.size() > 0 && !port_writes_open[0].shown) begin
      due = -1;
      if (cycle <= port_writes_open[0].taken + 16) begin
        due = write_answer(port_writes_open[0].taken, cycle, response, withdrawn);
      end
      if (s_axi_bvalid === 1'b1) begin
        if (due != cycle) begin
          fail($sformatf("write to %03h taken at edge %0d answered at edge %0d, expected at %0d", {port_writes_open[0].word, 2'b00},
                         port_writes_open[0].taken, cycle, due));
        end else if (s_axi_bresp !== response) begin
          fail($sformatf("write to %03h taken at edge %0d answered with BRESP %b, expected %b", {port_writes_open[0].word, 2'b00},
                         port_writes_open[0].taken, s_axi_bresp, response));
        end
        port_writes_open[0].shown = 1'b1;
        port_writes_open[0].response = s_axi_bresp;
        if (s_axi_bresp === 2'b00) begin
          config_written(port_writes_open[0].word, port_writes_open[0].data, port_writes_open[0].strobe, cycle - 2, cycle - 2,
                         1'b0);
        end else begin
          port_slverrs = port_slverrs + 1;
          port_withdrawn = port_withdrawn + longint'(withdrawn);
        end
      end else if (!port_writes_open[0].late && ((due >= 0 && due <= cycle) || cycle > port_writes_open[0].taken + 16)) begin
        fail($sformatf("write to %03h taken at edge %0d not answered at edge %0d", {port_writes_open[0].word, 2'b00},
                       port_writes_open[0].taken, due >= 0 ? due : cycle));
        port_writes_open[0].late = 1'b1;
      end
    end else if (s_axi_bvalid === 1'b1 && port_writes_open.size() == 0) begin
      fail("BVALID with no write handshake waiting for its response");
    end

    // hold the answer until the master takes it
    if (port_writes_open.size() > 0 && port_writes_open[0].shown) begin
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== port_writes_open[0].response) begin
        fail($sformatf("response to the write to %03h withdrawn or changed before it was taken", {port_writes_open[0].word, 2'b00}));
        void'(port_writes_open.pop_front());
      end else if (axi_bready === 1'b1) begin
        void'(port_writes_open.pop_front());
        port_write_answers = port_write_answers + 1;
      end
    end

    // count a new handshake of address and data
    if (axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      port_transfer_t write;
      write.taken = cycle;
      write.word = axi_awaddr[11:2];
      write.data = axi_wdata;
      write.strobe = axi_wstrb;
      write.shown = 1'b0;
      write.late = 1'b0;
      write.response = 2'bxx;
      port_writes_open.push_back(write);
      port_writes = port_writes + 1;
      if (port_log_on) begin
        write_handshake_edges.push_back(cycle);
      end
    end else if ((axi_awvalid === 1'b1 && s_axi_awready === 1'b1) || (axi_wvalid === 1'b1 && s_axi_wready === 1'b1)) begin
      fail("write address and data taken at different reg_clk edges");
    end
  endfunction

  function automatic void judge_reads();

    // expect each read's data at the next reg_clk edge, as the model gives it
    if (port_reads_open.size() > 0 && !port_reads_open[0].shown) begin
      if (s_axi_rvalid === 1'b1) begin
        if (cycle != port_reads_open[0].taken + 2) begin
          fail($sformatf("read of %03h taken at edge %0d answered at edge %0d, expected at %0d", {port_reads_open[0].word, 2'b00},
                         port_reads_open[0].taken, cycle, port_reads_open[0].taken + 2));
        end
        if (s_axi_rresp !== 2'b00) begin
          fail($sformatf("read of %03h answered with RRESP %b", {port_reads_open[0].word, 2'b00}, s_axi_rresp));
        end
        if (port_reads_open[0].word == 0 && s_axi_rdata !== 32'h524D_4303) begin
          fail($sformatf("ID reads %08h", s_axi_rdata));
        end
        config_read(port_reads_open[0].word, port_reads_open[0].taken, s_axi_rdata);
        port_reads_open[0].shown = 1'b1;
        port_reads_open[0].data = s_axi_rdata;
      end else if (!port_reads_open[0].late && cycle >= port_reads_open[0].taken + 2) begin
        fail($sformatf("read of %03h taken at edge %0d not answered at edge %0d", {port_reads_open[0].word, 2'b00},
                       port_reads_open[0].taken, port_reads_open[0].taken + 2));
        port_reads_open[0].late = 1'b1;
      end
    end else if (s_axi_rvalid === 1'b1 && port_reads_open.size() == 0) begin
      fail("RVALID with no read handshake waiting for its response");
    end

    // hold the data until the master takes it
    if (port_reads_open.size() > 0 && port_reads_open[0].shown) begin
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== port_reads_open[0].data) begin
        fail($sformatf("read data of %03h withdrawn or changed before it was taken", {port_reads_open[0].word, 2'b00}));
        void'(port_reads_open.pop_front());
      end else if (axi_rready === 1'b1) begin
        void'(port_reads_open.pop_front());
        port_read_answers = port_read_answers + 1;
      end
    end

    // count a new read handshake
    if (axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      port_transfer_t read;
      read.taken = cycle;
      read.word = axi_araddr[11:2];
      read.shown = 1'b0;
      read.late = 1'b0;
      port_reads_open.push_back(read);
      port_reads = port_reads + 1;
    end
  endfunction

  // judge the port at each rising edge of reg_clk, after feeding the model
  // the reset pin of every clk edge
  always @(posedge clk) begin : register_port
    reset_pin_sampled(cycle, s_rst_n !== 1'b1, s_test_mode === 1'b1);
    if (started && s_reg_clk === 1'b0) begin
      if (s_reg_rst_n !== 1'b1) begin
        foreach (port_writes_open[index]) begin
          if (!port_writes_open[index].shown) begin
            config_written(port_writes_open[index].word, port_writes_open[index].data, port_writes_open[index].strobe,
                           port_writes_open[index].taken + 4, port_writes_open[index].taken + 8, 1'b1);
          end
        end
        port_writes_dropped = port_writes_dropped + port_writes_open.size();
        port_reads_dropped = port_reads_dropped + port_reads_open.size();
        port_writes_open.delete();
        port_reads_open.delete();
      end else begin
        if (checks_on && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
          fail("an AXI4-Lite ready or valid output is unknown after reset");
        end
        judge_write_readies();
        judge_writes();
        judge_reads();
      end
    end
  end

  // check at the end that every handshake was answered once
  function automatic void check_register_port();
    if (port_writes_open.size() > 0 || port_reads_open.size() > 0) begin
      fail($sformatf("%0d writes and %0d reads taken at the pins are still unanswered at the end", port_writes_open.size(),
                     port_reads_open.size()));
    end
    if (port_write_answers + port_writes_dropped + port_writes_open.size() != port_writes ||
        port_read_answers + port_reads_dropped + port_reads_open.size() != port_reads) begin
      fail("register port counts disagree");
    end
    note($sformatf("register port: %0d writes taken and answered (%0d SLVERR, %0d of them withdrawn), %0d reads, %0d and %0d dropped by reg_rst_n, readies checked at %0d edges in a core reset, %0d reads judged exact and %0d in a window",
                   port_write_answers, port_slverrs, port_withdrawn, port_read_answers, port_writes_dropped, port_reads_dropped,
                   port_reset_edges, config_reads_certain, config_reads_either));
  endfunction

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

  // Start from power-up with each reset pin low for its own number of clk
  // cycles, released 0.3 of a period after an edge. The core's registers
  // read their reset values from then on.
  task automatic start_up(input int core_cycles = 2 * RST_CYCLES, input int reg_cycles = 2 * RST_CYCLES);
    int first;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    started = 1'b1;
    config_start();
    config_reset(cycle, 1'b0);
    first = core_cycles < reg_cycles ? core_cycles : reg_cycles;
    wait_cycles(first);
    $asserton;
    #(period_ns * 0.3);
    if (reg_cycles == first) begin
      reg_rst_n = 1'b1;
    end
    if (core_cycles == first) begin
      rst_n = 1'b1;
    end
    if (core_cycles != reg_cycles) begin
      wait_cycles(core_cycles + reg_cycles - 2 * first);
      #(period_ns * 0.3);
      reg_rst_n = 1'b1;
      rst_n = 1'b1;
    end
    wait_cycles(4);
    checks_on = 1'b1;
    expect_register(REG_ID, 32'h524D4303, "ID after reset");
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
    bit [31:0] drops_before;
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

    // Release one page's group, accepted before its fill: 12 requests from
    // each port in turn, 12 from one port (as many as its entry budget takes
    // at once), or 6 from port 1 followed by 6 from port 0. The last kind runs
    // behind misses of other pages of the bank, parked with their fills held
    // until the group has left, so that the first request that waits for the
    // other port takes a higher entry (6 more than those parked). Each port's
    // answers and, with both ports ready, the answers across the ports leave
    // in acceptance order.
    note("release of one group from both ports and from one");
    table_latency = 200;
    for (int shape = 0; shape < 8; shape++) begin
      int group_marks [$];
      longint last_answer;
      int group_bank [8] = '{6, 6, 6, 6, 6, 6, 3, 5};
      int group_kind [8] = '{0, 1, 2, 2, 2, 2, 1, 2};
      int parked_first [8] = '{0, 0, 0, 7, 13, 19, 0, 15};
      page = fresh_page(group_bank[shape], 170 + shape);
      group_marks.delete();
      if (group_kind[shape] == 2) begin
        fill_hold = 1'b1;
        fill_pass[page] = 1'b1;
        for (int index = 0; index < parked_first[shape]; index++) begin
          send(index % 2, fresh_page(group_bank[shape], 100 + index));
        end
        for (int index = 0; index < 6; index++) begin
          group_marks.push_back(new_mark());
          send(1, page, group_marks[$]);
        end
        for (int index = 0; index < 6; index++) begin
          group_marks.push_back(new_mark());
          send(0, page, group_marks[$], index == 0 ? 10 : 0);
        end
      end else begin
        for (int index = 0; index < 12; index++) begin
          group_marks.push_back(new_mark());
          send(0, page, group_marks[$]);
          if (group_kind[shape] == 0) begin
            group_marks.push_back(new_mark());
            send(1, page, group_marks[$]);
          end
        end
      end

      // let the held fills go once the group has left
      if (group_kind[shape] == 2) begin
        for (int waited = 0; waited < 1000 && !mark_answer.exists(group_marks[$]); waited++) begin
          @(posedge clk);
        end
        fill_hold = 1'b0;
        fill_pass.delete();
      end
      wait_quiet(3000, "one group's release");
      expect_list_hit(group_marks, 1'b0, "one group's requests");
      group_marks.sort() with (mark_serial[item]);
      last_answer = 0;
      foreach (group_marks[index]) begin
        if (mark_answer.exists(group_marks[index])) begin
          if (mark_answer[group_marks[index]] <= last_answer) begin
            fail($sformatf("group of page %07h: request %0d of port %0d answered at %0d, not after the one before it (%0d)",
                           page, index, mark_port[group_marks[index]], mark_answer[group_marks[index]], last_answer));
          end
          last_answer = mark_answer[group_marks[index]];
        end
      end
      if (mark_answer.exists(group_marks[0]) && mark_answer.exists(group_marks[$])) begin
        note($sformatf("group of %0d requests in bank %0d %s: answered from cycle %0d to %0d, %0d cycles from first to last",
                       group_marks.size(), group_bank[shape], group_kind[shape] == 0 ? "from both ports in turn" :
                       group_kind[shape] == 1 ? "from one port" :
                       $sformatf("from port 1 and then port 0 behind %0d parked", parked_first[shape]),
                       mark_answer[group_marks[0]], mark_answer[group_marks[$]],
                       mark_answer[group_marks[$]] - mark_answer[group_marks[0]]));
      end
    end

    // Hold both response ports while 15 misses of new pages from each port
    // park in bank 3 and are filled, so that up to 15 releases of each port
    // wait in the bank at once, then let both go. Each turn must take one
    // request, and every miss must be answered once.
    note("many releases waiting in one bank");
    table_latency = 30;
    begin
      int many_marks [$];
      ready_mode[0] = 2;
      ready_mode[1] = 2;
      for (int index = 0; index < 15; index++) begin
        for (int port = 0; port < 2; port++) begin
          many_marks.push_back(new_mark());
          send(port, fresh_page(3, 130 + 2 * index + port), many_marks[$]);
        end
      end
      wait_cycles(400);
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_quiet(3000, "many releases in one bank");
      expect_list_hit(many_marks, 1'b0, "many releases in one bank");
    end

    // Fill a bank beyond its hold: with the fills held, both ports send 20
    // requests each into one bank, and those still in flight when the bank
    // holds at 31 entries take entries up to 38. In bank 3 every request
    // leads a group of its own, and port 1 starts a cycle late so that
    // entry 37 takes a request of port 0. In bank 5 the last 9 join the
    // groups of the first 9. The fills then come with both response ports held, so
    // that many releases wait at once, and both ports are let go.
    for (int deep = 0; deep < 2; deep++) begin
      int deep_marks [$];
      bit [28:0] deep_pages [$];
      int deep_bank;
      deep_bank = deep == 0 ? 3 : 5;
      note($sformatf("bank %0d filled beyond its hold", deep_bank));
      fill_hold = 1'b1;
      ready_mode[0] = 2;
      ready_mode[1] = 2;
      for (int index = 0; index < 40; index++) begin
        if (deep == 1 && index >= 31) begin
          deep_pages.push_back(deep_pages[index - 31]);
        end else begin
          deep_pages.push_back(fresh_page(deep_bank, 20 + index));
        end
        deep_marks.push_back(new_mark());
        send(index % 2, deep_pages[$], deep_marks[$], (deep == 0 && index == 1) ? 1 : 0);
      end
      wait_cycles(300);
      fill_hold = 1'b0;
      wait_cycles(400);
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_quiet(5000, "bank filled beyond its hold");
      foreach (deep_marks[index]) begin
        if (!mark_answer.exists(deep_marks[index])) begin
          fail($sformatf("bank %0d filled beyond its hold: request %0d not answered", deep_bank, index));
        end
      end
    end

    // An update that meets its page's open group while the fill is still
    // held is taken by the group, so it must not count as dropped.
    note("update ahead of a held fill in every bank");
    table_latency = 20;
    axi_read(REG_UPD_DROP_COUNT, drops_before);
    for (int bank = 0; bank < 8; bank++) begin
      page = fresh_page(bank, 150 + bank);
      fill_hold = 1'b1;
      send(bank % 2, page, new_mark());
      wait_read(page, 500, "held read");
      push_update(page);
      wait_updates_applied(1000, "update ahead of its fill");
      fill_hold = 1'b0;
      wait_quiet(1000, "fill after its update");
      wait_cycles(resident_delay);
      first = mark_next + 1;
      send(0, page, new_mark());
      send(1, page, new_mark());
      wait_quiet(1000, "lookups after the held fill");
      expect_marks_hit(first, mark_next, 1'b1, "lookups after the held fill");
    end
    expect_register(REG_UPD_DROP_COUNT, drops_before, "UPD_DROP_COUNT after updates ahead of their fills");

    // A group stays open while requests of one port are parked in it, after
    // those of the other port have left. With the fills held, misses of new
    // pages take group slots 0 to 23 of bank 7. Port O then sends two
    // requests for page A, which lead its group in slot 24, and port H, whose
    // response port is held with its release queue full, sends four that
    // join it. A's fill comes and O's requests leave, then O sends a new
    // page B, whose group must not take the slot of A's. Once H is let go,
    // H's requests must carry A's entry. Each port is held in turn.
    for (int held = 0; held < 2; held++) begin
      bit [28:0] slot_pages [$];
      bit [28:0] page_a;
      bit [28:0] page_b;
      int joined_marks [$];
      int other;
      other = 1 - held;
      note($sformatf("port %0d requests parked in group slot 24 of bank 7 after port %0d's have left", held, other));
      table_latency = 20;

      // fill the held port's release queue and response register from bank 6
      ready_mode[held] = 2;
      for (int index = 0; index < 10; index++) begin
        page = fresh_page(6, 40 + index);
        send(held, page);
      end
      wait_fill(page, 500, "fills of bank 6 for the held port");
      wait_cycles(60);

      // take group slots 0 to 23 of bank 7
      fill_hold = 1'b1;
      slot_pages.delete();
      for (int slot = 0; slot < 24; slot++) begin
        slot_pages.push_back(fresh_page(7, 200 + slot));
        send(slot % 2, slot_pages[slot]);
      end
      foreach (slot_pages[slot]) begin
        wait_read(slot_pages[slot], 500, "reads of group slots 0 to 23");
      end

      // lead A's group from port O and join it from port H
      page_a = fresh_page(7, 230 + held);
      fill_pass[page_a] = 1'b1;
      send(other, page_a);
      send(other, page_a);
      joined_marks.delete();
      for (int index = 0; index < 4; index++) begin
        joined_marks.push_back(new_mark());
        send(held, page_a, joined_marks[$], index == 0 ? 6 : 0);
      end
      wait_fill(page_a, 500, "fill of the group in slot 24");
      wait_cycles(60);

      // send a new page from port O while H's requests stay parked
      page_b = fresh_page(7, 240 + held);
      fill_pass[page_b] = 1'b1;
      send(other, page_b);
      wait_fill(page_b, 500, "fill of a new page beside the group in slot 24");
      wait_cycles(60);
      expect_none_answered(held, joined_marks);

      // let the held port and the fills go
      ready_mode[held] = 0;
      fill_hold = 1'b0;
      fill_pass.delete();
      wait_quiet(3000, "requests parked in group slot 24");
      expect_list_hit(joined_marks, 1'b0, "requests parked in group slot 24");
      foreach (joined_marks[index]) begin
        if (mark_answer.exists(joined_marks[index]) && mark_version[joined_marks[index]] < 0) begin
          fail($sformatf("port %0d request %0d for page %07h, parked in group slot 24 of bank 7, answered with no entry of its page",
                         held, index, page_a));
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
    test_held_port();
    test_held_port_parked();
    test_held_port_behind();
    test_release_order();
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

  // Judge the fall of the hold two edges after it. The last update before
  // it is taken at the last edge of the stream's phase before H+10, or at
  // H+8 or H+9 when the stream takes whichever edge it can, and upd_ready
  // is 0 at H+10 and H+11 whatever the phase.
  function automatic void judge_fall(input string what, input longint handshake, input int parity);
    longint last_before;
    longint expected;
    longint early_ready;
    last_before = last_edge(update_taken_edges, handshake + 10);
    note($sformatf("%s: last update before the hold taken at edge H+%0d", what, last_before - handshake));
    if (parity >= 0) begin
      expected = (handshake + 9) % 2 == parity ? handshake + 9 : handshake + 8;
      if (last_before != expected) begin
        fail($sformatf("%s: last update before the hold taken at edge H+%0d, expected H+%0d with one offered at every edge of its phase",
                       what, last_before - handshake, expected - handshake));
      end
    end else if (last_before < handshake + 8) begin
      fail($sformatf("%s: last update before the hold taken at edge H+%0d, expected H+8 or H+9 with one offered in every cycle",
                     what, last_before - handshake));
    end
    early_ready = first_edge(update_ready_edges, handshake + 10);
    if (early_ready >= 0 && early_ready <= handshake + 11) begin
      fail($sformatf("%s: upd_ready 1 at edge H+%0d, after the hold must have fallen at H+10", what, early_ready - handshake));
    end
  endfunction

  // find the version of the last update of a page taken before an edge, or -1
  function automatic int version_before(bit [28:0] page, longint end_edge, output longint edge_taken);
    int version;
    version = -1;
    edge_taken = -1;
    foreach (update_taken_edges[index]) begin
      if (update_taken_edges[index] < end_edge && update_taken_pages[index] == page) begin
        version = update_taken_versions[index];
        edge_taken = update_taken_edges[index];
      end
    end
    return version;
  endfunction

  // Issue invalidate-all into a stream of updates, with misses parked, and
  // check the update hold at the ports. No update is taken from the tenth
  // edge after the command's write handshake until six edges after the
  // sweep starts, which is 259 edges before the request ports reopen, and
  // INVALIDATING falls within L + 2P + 16 (U + 5) + 500 cycles of the write
  // response. Two variants pin the last update before the hold to H+8 or
  // H+9 and stream to pages with a miss parked, whose answers must carry
  // the last update of each. Others add a second command, a WAY_MASK write
  // or a reset while the hold stands, start the command while a way sweep
  // runs, or hold the most updates unapplied that the port allows.
  task automatic invalidate_under_stream(input string variant);
    string what;
    bit core;
    bit registers;
    bit targeted;
    bit most_unapplied;
    bit way_running;
    int parity;
    bit [31:0] value;
    bit [31:0] status;
    bit [28:0] targets [$];
    int latency;
    int parked;
    int unapplied;
    int bound;
    int accepted_before;
    int applied_before;
    int taken_after_release;
    int first_mark;
    int version;
    longint handshake;
    longint response;
    longint action;
    longint mask_taken;
    longint started_at;
    longint last_taken;
    longint first_taken;
    longint release_edge;
    longint reopen;
    longint expected;
    longint edge_taken;
    string acted;
    what = {"update stream, ", variant};
    core = variant == "core reset" || variant == "both resets";
    registers = variant == "register reset" || variant == "both resets";
    targeted = variant == "last update at H+9" || variant == "last update at H+8";
    most_unapplied = variant == "15 updates unapplied";
    way_running = variant == "way sweep running";
    parity = -1;
    if (variant == "last update at H+9") begin
      parity = 0;
    end else if (variant == "last update at H+8") begin
      parity = 1;
    end
    note($sformatf("invalidate-all under a stream of updates: %s", variant));
    latency = 120;
    table_latency = latency;
    table_jitter = 0;
    fill_shuffle = 1'b0;
    update_taken_edges.delete();
    update_taken_pages.delete();
    update_taken_versions.delete();
    update_ready_edges.delete();
    request_ready_edges.delete();
    port_log_on = 1'b1;
    stream_parity = parity;
    stream_on = 1'b1;
    wait_cycles(40);

    // disable way 1 of bank 3 and enable it again, so that its way sweep
    // still runs when the command comes
    mask_taken = -1;
    if (way_running) begin
      way_mask_written(32'h0000_2000, cycle);
      axi_write(REG_WAY_MASK, 32'h0000_2000);
      wait_cycles(20);
      way_mask_written(32'h0, cycle);
      axi_write(REG_WAY_MASK, 32'h0);
      mask_taken = write_taken;
    end

    // Hold an answer at response port 0, which keeps every update from
    // counting as applied, and stream to the pages of bank 3 until the port
    // stops at its limit.
    if (most_unapplied) begin
      ready_mode[0] = 2;
      send(0, stream_pages[0]);
      started_at = cycle;
      while (s_rsp0_valid !== 1'b1 && cycle - started_at < 600) begin
        @(posedge clk);
      end
      if (s_rsp0_valid !== 1'b1) begin
        fail($sformatf("%s: no answer waiting at response port 0", what));
      end
      stream_targets = '{stream_pages[3], stream_pages[11]};
      started_at = cycle;
      last_taken = cycle;
      while (cycle - last_taken < 40 && cycle - started_at < 1000) begin
        @(posedge clk);
        if (update_taken_edges.size() > 0 && update_taken_edges[update_taken_edges.size() - 1] == cycle) begin
          last_taken = cycle;
        end
      end
    end

    // park misses for the drain to wait on, one in each bank whose page the
    // stream then updates, and learn which updates are applied just before
    // the command
    first_mark = mark_next + 1;
    if (targeted) begin
      for (int bank = 0; bank < 8; bank++) begin
        targets.push_back(fresh_page(bank, 60 + bank));
        send(bank % 2, targets[bank], new_mark());
      end
      stream_targets = targets;
    end else begin
      for (int index = 0; index < 4; index++) begin
        send(most_unapplied ? 1 : index % 2, fresh_page_anywhere());
      end
    end
    wait_cycles(8);
    accepted_before = updates_accepted;
    axi_read(REG_UPD_SEQ, value);
    upd_seq_seen(value, cycle, accepted_before);
    applied_before = updates_applied;
    parked = waiting.num() + send_queue[0].size() + send_queue[1].size() + int'(req_busy[0]) + int'(req_busy[1]);

    // let port 0 take its answers from the handshake on, and stream to
    // every bank again from the hold
    invalidate_started();
    write_taken = -1;
    fork
      begin
        axi_write(REG_CTRL, 32'h3);
        response = cycle;
      end
      begin
        wait (write_taken >= 0);
        ready_mode[0] = 0;
        while (cycle < write_taken + 10) begin
          @(posedge clk);
        end
        stream_targets.delete();
      end
    join
    forget_cache();
    closed_until = response + SWEEP_CYCLES;
    handshake = write_taken;
    while (cycle < handshake + 12) begin
      @(posedge clk);
    end
    judge_fall(what, handshake, parity);

    // bound the drain with the bench's own counts, which can only be high
    unapplied = updates_accepted - count_edges(update_taken_edges, handshake + 1, cycle + 1) - applied_before;
    if (most_unapplied && unapplied != 15) begin
      fail($sformatf("%s: %0d updates accepted and not applied at the command, expected the port's limit of 15", what, unapplied));
    end
    unapplied = unapplied > 15 ? 15 : unapplied;
    bound = latency + 2 * parked + 16 * (unapplied + 5) + 500;

    // A WAY_MASK write in the drain adds its way sweep, but one that already
    // runs at the command ends within 256 cycles and adds nothing.
    if (variant == "way mask") begin
      bound = bound + 300;
    end
    note($sformatf("%s: write handshake at edge %0d, response at %0d, L %0d, P %0d, U %0d", what, handshake, response, latency,
                   parked, unapplied));
    if (way_running) begin
      note($sformatf("%s: WAY_MASK write that enables way 1 of bank 3 taken at edge H-%0d", what, handshake - mask_taken));
    end

    // act while the hold stands
    action = -1;
    if (variant == "second command") begin
      axi_write(REG_CTRL, 32'h3);
      action = write_taken;
      acted = "second INVALIDATE write taken at";
      if (write_response !== 2'b00) begin
        fail($sformatf("%s: second INVALIDATE write answered %b", what, write_response));
      end
    end else if (variant == "way mask") begin
      way_mask_written(32'h0, cycle);
      axi_write(REG_WAY_MASK, 32'h0);
      action = write_taken;
      acted = "WAY_MASK write taken at";
    end else if (core || registers) begin
      while (cycle < handshake + 30) begin
        @(posedge clk);
      end
      keep_inputs_in_reset = core;
      action = cycle + 1;
      acted = "reset fell after";
      pulse_reset(core, registers, core ? RST_CYCLES : 2 * REG_RST_CYCLES, 0.4);
      keep_inputs_in_reset = 1'b0;
    end
    if (action >= 0) begin
      note($sformatf("%s: %s edge H+%0d", what, acted, action - handshake));
    end

    if (core) begin

      // expect no update from the tenth edge to the reset, and the first one
      // after it at the edge that the reset rule gives, which the rise check
      // above judges
      @(posedge clk);
      if (!update_offered_at_rise) begin
        fail($sformatf("%s: no update offered at the rise of rst_n", what));
      end
      wait_cycles(8);
      first_taken = first_edge(update_taken_edges, handshake + 12);
      if (first_taken >= 0 && first_taken <= rise_cycle) begin
        fail($sformatf("%s: update taken at edge H+%0d, while the hold stands, before rst_n rose after H+%0d", what,
                       first_taken - handshake, rise_cycle - handshake));
      end
      note($sformatf("%s: rst_n fell after H+%0d and rose after H+%0d, first update taken at edge %0d after the rise", what,
                     action - handshake, rise_cycle - handshake, first_taken - rise_cycle));
      wait_status(32'h6, 32'h2, SWEEP_CYCLES + 200, {what, ": sweep after the reset, no invalidate-all"});
      configure();
      wait_status(32'h1, 32'h1, 100, {what, ": ports open after enable"});
    end else begin

      // read STATUS until INVALIDATING falls
      status = 32'h4;
      while (status[2] && cycle - response < bound) begin
        axi_read(REG_STATUS, status);
      end
      if (status[2]) begin
        fail($sformatf("%s: the sweep did not start within the bound, INVALIDATING still 1 %0d cycles after the write response (bound %0d)",
                       what, cycle - response, bound));
        stream_on = 1'b0;
        wait_status(32'h4, 32'h0, 3000, {what, ": invalidate-all once the stream stops"});
      end else if (read_taken - response > bound) begin
        fail($sformatf("%s: INVALIDATING seen 0 only %0d cycles after the write response, bound %0d", what, read_taken - response,
                       bound));
      end
      invalidate_done(cycle);
      note($sformatf("%s: INVALIDATING 0 at a read %0d cycles after the write response, bound %0d", what, read_taken - response,
                     bound));

      // a second command must have been ignored: the ports stay open
      if (variant == "second command") begin
        for (int index = 0; index < 4; index++) begin
          wait_cycles(80);
          expect_register(REG_STATUS, 32'h3, {what, ": STATUS after invalidate-all"});
        end
      end else begin
        wait_cycles(120);
      end

      // judge the release from the ports
      reopen = first_edge(request_ready_edges, response + 1);
      expected = reopen - 259;
      release_edge = first_edge(update_ready_edges, handshake + 12);
      first_taken = first_edge(update_taken_edges, handshake + 12);
      if (reopen < 0) begin
        fail($sformatf("%s: request ports not open again", what));
      end else begin
        note($sformatf("%s: request ports reopen at edge H+%0d, upd_ready first 1 after the hold at H+%0d", what,
                       reopen - handshake, release_edge - handshake));
        if (first_taken >= 0 && first_taken < expected) begin
          fail($sformatf("%s: update taken at edge H+%0d, while the hold stands until H+%0d", what, first_taken - handshake,
                         expected - handshake));
        end
        if (release_edge != expected) begin
          fail($sformatf("%s: upd_ready first 1 after the hold at edge H+%0d, expected H+%0d, 259 edges before the request ports reopen",
                         what, release_edge - handshake, expected - handshake));
        end else if (first_taken != expected) begin
          fail($sformatf("%s: first update after the hold taken at edge H+%0d, expected at the release, H+%0d", what,
                         first_taken - handshake, expected - handshake));
        end
        taken_after_release = count_edges(update_taken_edges, expected, expected + 100);
        note($sformatf("%s: %0d updates taken in the 100 cycles from the release", what, taken_after_release));
        if (taken_after_release < 15) begin
          fail($sformatf("%s: only %0d updates taken in the 100 cycles from the release", what, taken_after_release));
        end
        if (action >= 0 && (action < handshake + 10 || action >= expected - 6)) begin
          fail($sformatf("%s: action at edge H+%0d, outside the drain with the hold standing (H+10 to H+%0d)", what,
                         action - handshake, expected - 6 - handshake));
        end

        // The sweep starts six edges before the release, and INVALIDATING
        // falls at S + 264, which the reads above see only to a few cycles.
        if (most_unapplied || way_running) begin
          note($sformatf("%s: the sweep started at H+%0d, INVALIDATING fell at edge %0d after the write response, %0d%% of the bound %0d",
                         what, expected - 6 - handshake, expected - 6 + 264 - response,
                         100 * (expected - 6 + 264 - response) / bound, bound));
        end
        if (most_unapplied) begin
          note($sformatf("%s: %0d more updates taken from H+1 to H+9, all of them and the 15 unapplied at the command in bank 3",
                         what, count_edges(update_taken_edges, handshake + 1, handshake + 10)));
        end
        if (way_running) begin
          note($sformatf("%s: the sweep started %0d edges after the WAY_MASK write", what, expected - 6 - mask_taken));
        end
      end
    end

    // every accepted update is applied, and each page answers with its last
    stream_on = 1'b0;
    stream_parity = -1;
    wait_quiet(3000, what);
    port_log_on = 1'b0;
    wait_updates_applied(2000, what);
    expect_register(REG_UPD_SEQ, {23'h0, 1'b1, 4'h0, 4'(updates_accepted - updates_base - 1 + sequence_offset)},
                    {what, ": UPD_SEQ"});

    // Each parked miss is answered with the last update of its page taken
    // before the hold, since none is taken during it and the answers leave
    // before the sweep.
    if (targeted) begin
      foreach (targets[index]) begin
        version = version_before(targets[index], handshake + 10, edge_taken);
        if (version < 0) begin
          fail($sformatf("%s: no update of page %07h taken before the hold", what, targets[index]));
        end else if (!mark_answer.exists(first_mark + index)) begin
          fail($sformatf("%s: parked request for page %07h not answered", what, targets[index]));
        end else if (mark_version[first_mark + index] != version) begin
          fail($sformatf("%s: parked request for page %07h answered with version %0d, expected %0d of the update taken at edge H+%0d",
                         what, targets[index], mark_version[first_mark + index], version, edge_taken - handshake));
        end else if (edge_taken >= handshake + 8) begin
          note($sformatf("%s: update of page %07h taken at edge H+%0d is applied: its parked request answered with its version %0d",
                         what, targets[index], edge_taken - handshake, version));
        end
      end
    end
    foreach (stream_pages[index]) begin
      send(index % 2, stream_pages[index]);
    end
    wait_quiet(3000, {what, ": lookups of the stream's pages"});
    check_counters(what, count_fill_strays, -1);
  endtask

  // One invalidate-all under a stream of updates, with a reset pin low for
  // its minimum length from the cycle after edge H + offset: kind 1 is
  // reg_rst_n alone, 2 rst_n alone and 3 both. Kind 0 has no reset and
  // gives the sweep's start S, which sets the offsets of the other kinds
  // and the release that a core reset after S + 6 must find. A reset of
  // the register domain alone leaves the hold and its release as they
  // were, and a read offered through it is taken at the fourth reg_clk
  // edge after the rise. A core reset ends the hold, and the updates
  // offered through it are taken at the fourth edge after the rise and
  // at every second edge after that, a fill there too, and a write at the
  // third reg_clk edge. Kind 4 holds rst_n low for 4 + offset cycles from
  // H+12, below the minimum, which must clear the hold as well; only
  // upd_ready is judged there, and a reset of minimum length follows.
  task automatic reset_trial(input int kind, input int offset, inout longint sweep_offset);
    string kinds [5];
    string what;
    string accesses;
    bit core;
    bit registers;
    int length;
    real fraction;
    bit [31:0] status;
    longint handshake;
    longint fall;
    longint rise;
    longint read_edge;
    longint first_reg_edge;
    longint expected;
    longint found;
    longint reopen;
    longint release_edge;
    bit [31:0] read_status;
    bit [28:0] stray_page;
    read_t stray;
    longint write_edge;
    kinds = '{"no reset", "register reset", "core reset", "both resets", "short core reset"};
    core = kind >= 2;
    registers = kind == 1 || kind == 3;
    length = registers && 2 * REG_RST_CYCLES > RST_CYCLES ? 2 * REG_RST_CYCLES : RST_CYCLES;
    if (kind == 4) begin
      length = 4 + offset;
      offset = 12;
      what = $sformatf("core reset of %0d cycles from H+12", length);
    end else if (kind == 0) begin
      what = kinds[kind];
    end else begin
      what = $sformatf("%s from H+%0d", kinds[kind], offset);
    end
    fraction = 0.15 + 0.3 * (offset % 3);
    update_taken_edges.delete();
    update_taken_pages.delete();
    update_taken_versions.delete();
    update_ready_edges.delete();
    request_ready_edges.delete();
    write_handshake_edges.delete();
    port_log_on = 1'b1;
    stream_parity = 1;
    stream_targets = sweep_pages;
    stream_next = 0;
    @(posedge reg_clk);
    stream_on = 1'b1;
    wait_cycles(24);

    invalidate_started();
    write_taken = -1;
    fall = -1;
    rise = -1;
    status = 32'hFFFF_FFFF;
    stray_page = fresh_page_anywhere();
    fork
      axi_write(REG_CTRL, 32'h3);
      begin
        wait (write_taken >= 0);
        handshake = write_taken;
        if (kind > 0) begin
          while (cycle < handshake + offset) begin
            @(posedge clk);
          end
          #(period_ns * fraction);
          keep_inputs_in_reset = core;
          if (core) begin
            rst_n = 1'b0;
            stream_parity = -1;
            if (kind != 4) begin
              stray.page = stray_page;
              stray.entry = table_entry(stray.page);
              stray.due = 0;
              fills_forced.push_back(stray);
            end
          end
          if (registers) begin
            reg_rst_n = 1'b0;
            reg_resets = reg_resets + 1;
          end
          fall = cycle;
          wait_cycles(length);
          #(period_ns * fraction);
          rst_n = 1'b1;
          reg_rst_n = 1'b1;
          rise = cycle;
          keep_inputs_in_reset = 1'b0;
        end
      end

      // offer a STATUS read from the fall of reg_rst_n, and a write once the
      // core's registers are in reset and the write readies are held
      begin
        if (registers) begin
          wait (reg_rst_n === 1'b0);
          axi_read(REG_STATUS, status);
        end
      end
      begin
        if (kind == 2) begin
          wait (rst_n === 1'b0);
          wait_cycles(6);
          axi_write(REG_CTRL, 32'h1);
          if (write_response !== 2'b00) begin
            fail($sformatf("%s: CTRL write offered through the reset answered %b", what, write_response));
          end
        end
      end
    join
    read_edge = read_taken;
    read_status = status;
    write_edge = write_handshake_edges.size() > 0 ? write_handshake_edges[write_handshake_edges.size() - 1] : -1;
    forget_cache();
    // reg_clk rises at the odd edges of clk
    if (registers) begin
      first_reg_edge = (rise + 1) % 2 == 1 ? rise + 1 : rise + 2;
      if (read_edge != first_reg_edge + 6) begin
        fail($sformatf("%s: STATUS read offered through the reset taken at edge %0d after reg_rst_n rose, expected the fourth reg_clk edge, %0d",
                       what, read_edge - rise, first_reg_edge + 6 - rise));
      end
    end

    if (core) begin

      // up to the fall, the hold as without a reset
      while (cycle < rise + 12) begin
        @(posedge clk);
      end
      stream_on = 1'b0;
      if (fall >= handshake + 9) begin
        judge_fall(what, handshake, 1);
      end
      expected = handshake + sweep_offset + 6;
      found = first_edge(update_taken_edges, handshake + 12);
      if (found >= 0 && found <= fall && found != expected) begin
        fail($sformatf("%s: update taken at edge H+%0d, while the hold stands until H+%0d", what, found - handshake,
                       expected - handshake));
      end else if (fall >= expected && found != expected) begin
        fail($sformatf("%s: first update after the hold taken at edge H+%0d, expected H+%0d as without a reset", what,
                       found - handshake, expected - handshake));
      end

      // after the rise, a fill at the fourth edge, a write at the third
      // reg_clk edge, and no hold: the first update at the fourth edge
      if (kind != 4 && (!fill_done_cycle.exists(stray_page) || fill_done_cycle[stray_page] != rise + 4)) begin
        fail($sformatf("%s: fill offered through the reset taken at edge %0d after rst_n rose, expected 4", what,
                       fill_done_cycle.exists(stray_page) ? fill_done_cycle[stray_page] - rise : -1));
      end
      first_reg_edge = (rise + 1) % 2 == 1 ? rise + 1 : rise + 2;
      if (kind == 2 && write_edge != first_reg_edge + 4) begin
        fail($sformatf("%s: CTRL write offered through the reset taken at edge %0d after rst_n rose, expected the third reg_clk edge, %0d",
                       what, write_edge - rise, first_reg_edge + 4 - rise));
      end
      found = rise;
      for (int index = 0; index < 4; index++) begin
        found = first_edge(update_taken_edges, found + 1);
        if (found != rise + 4 + 2 * index) begin
          fail($sformatf("%s: update %0d after the reset taken at edge %0d after rst_n rose, expected %0d with one offered in every cycle",
                         what, index + 1, found - rise, 4 + 2 * index));
          break;
        end
      end

      // the reset ends the invalidate-all
      if (kind != 4 && !registers) begin
        axi_read(REG_STATUS, status);
      end
      if (kind != 4 && status[2] !== 1'b0) begin
        fail($sformatf("%s: STATUS reads %08h after the core reset, INVALIDATING still 1", what, status));
      end
      accesses = "";
      if (kind == 2) begin
        accesses = ", the fill at 4 and the CTRL write at the third reg_clk edge";
      end else if (kind == 3) begin
        accesses = ", the fill at 4 and the STATUS read at the fourth reg_clk edge";
      end
      note($sformatf("%s: pin low after H+%0d to after H+%0d, updates after the rise taken at its edges 4, 6, 8 and 10%s",
                     what, fall - handshake, rise - handshake, accesses));

      // The interface promises nothing else after a reset below the
      // minimum, so reset the core again at its minimum length.
      if (kind == 4) begin
        pulse_reset(1'b1, 1'b0, RST_CYCLES, 0.4);
      end

      // bring the ports up again, after the invalidate-all of a command
      // repeated after the register domain's reset, if any
      wait_status(32'h6, 32'h2, 2 * SWEEP_CYCLES + 200, {what, ": sweep after the reset"});
      axi_write(REG_CTRL, 32'h1);
      wait_status(32'h1, 32'h1, 100, {what, ": ports open after enable"});
    end else begin

      // read STATUS until INVALIDATING falls, and judge the hold
      status = 32'h4;
      while (status[2] && cycle - handshake < 2000) begin
        axi_read(REG_STATUS, status);
      end
      stream_on = 1'b0;
      wait_cycles(8);
      invalidate_done(cycle);

      // The command is applied whatever the register domain's reset does to
      // its response, and the bench's repeat of a lost write is ignored.
      judge_fall(what, handshake, 1);
      reopen = first_edge(request_ready_edges, handshake + 8);
      release_edge = first_edge(update_ready_edges, handshake + 12);
      found = first_edge(update_taken_edges, handshake + 12);
      expected = reopen - 259;
      if (reopen < 0) begin
        fail($sformatf("%s: request ports not open again", what));
      end else if (found >= 0 && found < expected) begin
        fail($sformatf("%s: update taken at edge H+%0d, while the hold stands until H+%0d", what, found - handshake,
                       expected - handshake));
      end else if (release_edge != expected) begin
        fail($sformatf("%s: upd_ready first 1 after the hold at edge H+%0d, expected H+%0d, 259 edges before the request ports reopen",
                       what, release_edge - handshake, expected - handshake));
      end else if (found != expected) begin
        fail($sformatf("%s: first update after the hold taken at edge H+%0d, expected at the release, H+%0d", what,
                       found - handshake, expected - handshake));
      end else if (kind == 0) begin
        sweep_offset = expected - 6 - handshake;
        note($sformatf("%s: the sweep starts at H+%0d, so resets start from H+0 to H+%0d", what, sweep_offset,
                       sweep_offset + 6));
      end else if (expected - 6 - handshake != sweep_offset) begin
        fail($sformatf("%s: the sweep started at H+%0d, at H+%0d without the reset", what, expected - 6 - handshake,
                       sweep_offset));
      end
      if (registers && read_status[2] !== 1'b1) begin
        fail($sformatf("%s: STATUS read through the reset at edge H+%0d reads %08h, INVALIDATING 0 during the drain", what,
                       read_edge - handshake, read_status));
      end
    end
    stream_parity = -1;
    stream_targets.delete();
    wait_updates_applied(2000, what);
    port_log_on = 1'b0;
  endtask

  // Start each reset at its minimum length in every cycle from the
  // command's write handshake to the sixth edge after the sweep starts,
  // each in an invalidate-all of its own under a stream of updates, and
  // stop at the first trial that fails. The trials share one call, which
  // keeps the bench's Verilator build small.
  task automatic check_reset_sweep();
    longint sweep_offset;
    note("resets swept across invalidate-all under a stream of updates");
    pick_hot(2, sweep_pages);
    sweep_offset = 0;
    for (int kind = 0; kind < 5 && errors == 0; kind++) begin
      for (int offset = 0; offset <= (kind == 0 ? 0 : kind == 4 ? 3 : sweep_offset + 6) && errors == 0; offset++) begin
        reset_trial(kind, offset, sweep_offset);
      end
    end
    configure();
    wait_status(32'h1, 32'h1, 100, "ports open after the swept resets");
    check_counters("after the swept resets", count_fill_strays, -1);
  endtask

  // Test invalidate-all under a stream of updates: with the last update
  // before the hold at H+9 and at H+8, a second command, a WAY_MASK write
  // or a reset while the hold stands, a way sweep running at the command,
  // and the most updates unapplied; then each reset swept across it. The
  // rounds share one call, which keeps the bench's Verilator build small.
  task automatic check_update_stream();
    string variants [9];
    variants = '{"last update at H+9", "last update at H+8", "second command", "way mask", "way sweep running",
                 "15 updates unapplied", "register reset", "core reset", "both resets"};
    pick_hot(2, stream_pages);
    stream_next = 0;
    warm(stream_pages, "warm the stream's pages");
    foreach (variants[index]) begin

      // disable way 1 of bank 3, which the round enables during the drain
      if (variants[index] == "way mask") begin
        way_mask_written(32'h0000_2000, cycle);
        axi_write(REG_WAY_MASK, 32'h0000_2000);
      end
      invalidate_under_stream(variants[index]);

      // Stop a failing run after the two rounds that judge both phases of
      // the fall, since each round below would wait out its bound.
      if (errors > 0 && index > 0) begin
        note("stopping after the errors above");
        return;
      end
    end
    check_reset_sweep();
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

  // Sweep a core reset across a register write and a stream of reads. The
  // fall comes at each clk edge from the write's start to past its answer,
  // at three phases of each, so at six phases of reg_clk, and the rise at
  // three phases too. In functional mode an update is offered from the
  // fall, so that the release checks see each rise. In test mode the reset
  // has no lead and the release no synchronizer.
  task automatic sweep_core_reset_port(input int offsets, input bit bypass);
    int before_fall = 0;
    int refused = 0;
    int held = 0;
    int reads_old = 0;
    int reads_either = 0;
    int reads_reset = 0;
    longint withdrawn_before;
    int old_last;
    int reset_first;
    withdrawn_before = port_withdrawn;
    old_last = bypass ? 1 : 5;
    reset_first = bypass ? 2 : 7;
    note($sformatf("core reset swept across a register write and reads%s", bypass ? " in test mode" : ""));
    keep_inputs_in_reset = 1'b1;
    for (int offset = 0; offset < offsets; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        real fall_fraction;
        real rise_fraction;
        bit reading;
        longint fall;
        longint rise;
        fall_fraction = 0.1 + 0.35 * phase;
        rise_fraction = 0.1 + 0.35 * ((phase + offset) % 3);
        old_value = (random32() & 32'hFFFF_FFF8) | 32'h100;
        do begin
          new_value = random32() & 32'hFFFF_FFF8;
        end while (new_value == old_value || new_value == 0);
        axi_write(REG_TABLE_BASE_LO, old_value);
        if (write_response !== 2'b00) begin
          fail($sformatf("write away from any reset answered %b", write_response));
        end

        fall = -1;
        rise = -1;
        reading = 1'b1;
        fork
          axi_write(REG_TABLE_BASE_LO, new_value);
          begin
            bit [31:0] value;
            while (reading) begin
              axi_read(REG_TABLE_BASE_LO, value);
              if (fall < 0 || read_taken <= fall) begin
                continue;
              end
              if (read_taken <= fall + old_last) begin
                reads_old = reads_old + 1;
              end else if (read_taken < fall + reset_first) begin
                reads_either = reads_either + 1;
              end else if (rise < 0 || read_taken <= rise) begin
                reads_reset = reads_reset + 1;
                if (value != 0) begin
                  fail($sformatf("TABLE_BASE_LO read at edge %0d after the fall of rst_n returns %08h, expected 0",
                                 read_taken - fall, value));
                end
              end
            end
          end
          begin
            wait_cycles(offset);
            @(posedge clk);
            #(period_ns * fall_fraction);
            rst_n = 1'b0;
            fall = cycle;
            if (!bypass) begin
              push_update(fresh_page_anywhere());
            end
            wait_cycles(RST_CYCLES + (rise_fraction < fall_fraction ? 1 : 0));
            #(period_ns * rise_fraction);
            rst_n = 1'b1;
            rise = cycle;
            wait_cycles(12);
            reading = 1'b0;
          end
        join

        // Judge the write by its handshake edge, as in the loop below, and
        // check what the register holds after the reset. In test mode the
        // core takes the reset at once, so a write taken in the last three
        // edges before the fall is refused as well.
        begin
          bit [31:0] value;
          bit [31:0] expected;
          axi_read(REG_TABLE_BASE_LO, value);
          expected = 0;
          if (write_taken <= fall) begin
            before_fall = before_fall + 1;
            if (write_response !== (bypass && write_taken > fall - 3 ? 2'b10 : 2'b00)) begin
              fail($sformatf("write taken %0d edges before the fall answered %b", fall - write_taken, write_response));
            end
          end else if (write_taken <= rise) begin
            refused = refused + 1;
            if (write_response !== 2'b10) begin
              fail($sformatf("write taken at edge %0d after the fall of rst_n answered %b", write_taken - fall, write_response));
            end
          end else begin
            held = held + 1;
            expected = new_value;
            if (write_response !== 2'b00) begin
              fail($sformatf("write taken at edge %0d after the rise of rst_n answered %b", write_taken - rise, write_response));
            end
          end
          if (value != expected) begin
            fail($sformatf("TABLE_BASE_LO reads %08h after the swept reset, expected %08h (written %08h, taken at %0d, fall at %0d)",
                           value, expected, new_value, write_taken, fall));
          end
        end
      end
    end
    keep_inputs_in_reset = 1'b0;
    note($sformatf("swept writes: %0d taken before the fall, %0d refused, %0d held to the rise; reads: %0d old, %0d either, %0d reset, %0d withdrawn",
                   before_fall, refused, held, reads_old, reads_either, reads_reset, port_withdrawn - withdrawn_before));
    if (before_fall == 0 || refused == 0 || held == 0 || reads_old == 0 || (reads_either == 0 && !bypass) || reads_reset == 0) begin
      fail("the swept resets missed a case of the register port");
    end
    if (bypass && port_withdrawn == withdrawn_before) begin
      fail("no write request was withdrawn by a reset in test mode");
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

      // Expect the write attempted during the reset to be held off by the
      // readies and applied after the release, or answered SLVERR and not
      // applied if it was taken while rst_n was low.
      if (write_response === 2'b00 && write_taken > core_reset_cycle && write_taken <= core_release_cycle) begin
        fail($sformatf("TABLE_BASE_HI write taken at edge %0d, while rst_n was low, answered OKAY", write_taken));
      end
      expect_register(REG_TABLE_BASE_HI, write_response === 2'b00 ? {24'h0, high} : 32'h0,
                      "TABLE_BASE_HI written during a core reset");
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

    // A read taken up to the 5th clk edge after the fall returns the value
    // from before it, one from the 7th edge on the reset value.
    note("register reads during a core reset");
    value = table_base[31:0];
    fork
      pulse_reset(1'b1, 1'b0, 60, 0.3);
      begin
        bit [31:0] earlier;
        earlier = value;
        wait (rst_n === 1'b0);
        axi_read(REG_TABLE_BASE_LO, value);
        if (read_taken <= core_reset_cycle + 5 && value !== earlier) begin
          fail($sformatf("TABLE_BASE_LO read at edge %0d after the fall of rst_n returns %08h, expected %08h",
                         read_taken - core_reset_cycle, value, earlier));
        end
        if (read_taken >= core_reset_cycle + 7 && value !== 0) begin
          fail($sformatf("TABLE_BASE_LO read at edge %0d after the fall of rst_n returns %08h, expected 0",
                         read_taken - core_reset_cycle, value));
        end
        wait (cycle >= core_reset_cycle + 7);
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

    sweep_core_reset_port(14, 1'b0);
    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep");
    configure();
    wait_updates_applied(1000, "updates held across the swept resets");

    note("core reset in each cycle of a register write");
    for (int offset = 0; offset < 12; offset++) begin
      bit [31:0] written;
      written = random32() & 32'hFFFF_FFF8;
      fork
        axi_write(REG_TABLE_BASE_LO, written);
        begin
          wait_cycles(offset);
          pulse_reset(1'b1, 1'b0, RST_CYCLES, 0.15 + 0.25 * (offset % 4));
        end
      join

      // A write taken before the fall is answered OKAY and cleared by the
      // reset that follows. One taken while rst_n is low is answered SLVERR
      // and never applied. One held off until after the rise is applied.
      axi_read(REG_TABLE_BASE_LO, value);
      if (write_taken <= core_reset_cycle) begin
        if (write_response !== 2'b00 || value != 0) begin
          fail($sformatf("write taken before a core reset answered %b, TABLE_BASE_LO reads %08h after it (taken at %0d, reset at %0d)",
                         write_response, value, write_taken, core_reset_cycle));
        end
      end else if (write_taken <= core_release_cycle) begin
        if (write_response !== 2'b10 || value != 0) begin
          fail($sformatf("write taken in a core reset answered %b, TABLE_BASE_LO reads %08h (taken at %0d, reset at %0d)",
                         write_response, value, write_taken, core_reset_cycle));
        end
      end else if (write_response !== 2'b00 || value != written) begin
        fail($sformatf("write taken after a core reset answered %b, TABLE_BASE_LO reads %08h, written %08h (taken at %0d, released at %0d)",
                       write_response, value, written, write_taken, core_release_cycle));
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
    start_up(2 * RST_CYCLES, 2 * REG_RST_CYCLES);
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
    start_up(RST_CYCLES, 2 * REG_RST_CYCLES);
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
    sweep_core_reset_port(8, 1'b1);
    wait_status(32'h2, 32'h2, SWEEP_CYCLES + 200, "sweep after resets in test mode");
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

  // Park thirty misses in a bank, fifteen from each port, since one port
  // may not fill thirty entries of a bank, then three requests for one
  // page, which take entries 30 to 32 and link in that order. All three
  // must be released once the fills come.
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
        send(index % 2, parked[index]);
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

  // A response port held not ready stops none of the other port's hits ("Where requests meet",
  // row "One response port held not ready and the other port's answers"). With port H held,
  // H is sent 18 hits, P0 to P17 over the eight banks, one a cycle: H takes the 16 that its
  // response credits cover and no more. The other port O then sends a hit for P17, one for
  // Q in a third bank, and eight more hits: each is answered 9 cycles after its handshake while
  // H stays held, and O stays ready. Once H is let go, every request is answered. Each port is
  // held in turn.
  task automatic test_held_port();
    for (int held = 0; held < 2; held++) begin
      int other;
      bit [28:0] pages [$];
      bit [28:0] more [$];
      bit [28:0] page_q;
      int held_marks [$];
      int other_marks [$];
      longint taken;
      other = 1 - held;
      note($sformatf("port %0d held while port %0d sends hits", held, other));
      pages.delete();
      more.delete();
      for (int index = 0; index < 18; index++) begin
        pages.push_back(fresh_page(index % 8, 200 + 2 * held + index / 8));
      end
      page_q = fresh_page((page_bank(pages[17]) + 3) % 8, 210 + held);
      for (int index = 0; index < 8; index++) begin
        more.push_back(fresh_page(index, 220 + held));
      end
      begin
        bit [28:0] all [$];
        all = {pages, page_q, more};
        warm(all, "warm held-port pages");
      end
      ready_mode[held] = 2;
      wait_cycles(4);
      taken = accepted[held];
      foreach (pages[index]) begin
        held_marks.push_back(new_mark());
        send(held, pages[index], held_marks[$]);
      end
      wait_cycles(200);
      if (accepted[held] - taken != 16) begin
        fail($sformatf("port %0d took %0d of 18 hits while its response port was held, expected the 16 its credits cover",
                       held, accepted[held] - taken));
      end
      other_marks.push_back(new_mark());
      send(other, pages[17], other_marks[$]);
      other_marks.push_back(new_mark());
      send(other, page_q, other_marks[$]);
      foreach (more[index]) begin
        other_marks.push_back(new_mark());
        send(other, more[index], other_marks[$]);
      end
      wait_cycles(100);
      foreach (other_marks[index]) begin
        if (!mark_answer.exists(other_marks[index])) begin
          fail($sformatf("port %0d request %0d for page %07h not answered within 100 cycles while port %0d is held",
                         other, index, index == 0 ? pages[17] : index == 1 ? page_q : more[index - 2], held));
        end else if (!mark_hit[other_marks[index]]) begin
          fail($sformatf("port %0d request %0d answered as a miss", other, index));
        end else if (mark_answer[other_marks[index]] - mark_accept[other_marks[index]] != 9) begin
          fail($sformatf("port %0d hit %0d answered %0d cycles after its handshake while port %0d is held, expected 9",
                         other, index, mark_answer[other_marks[index]] - mark_accept[other_marks[index]], held));
        end
      end
      foreach (held_marks[index]) begin
        if (mark_answer.exists(held_marks[index])) begin
          fail($sformatf("port %0d answered request %0d while its response port was held", held, index));
        end
      end
      ready_mode[held] = 0;
      wait_quiet(2000, "held port let go");
      expect_marks_hit(held_marks[0], held_marks[$], 1'b1, "held port's hits");
      expect_marks_hit(other_marks[0], other_marks[$], 1'b1, "other port's hits");
    end
  endtask

  // A response port held not ready while its misses park ("Where requests meet", row "One
  // response port held not ready and the other port's answers"). Each port H is held in turn
  // while the other port O goes on, in three phases.
  //
  // Misses of new pages: pages Pb in bank B, Pc in bank C and Pd in bank D are cached. H offers
  // 48 misses of new pages of bank B, one a cycle while it is ready, each fill 30 cycles after its
  // read. H takes the 36 that its entry budget in bank B allows: 27 stay parked, and 9 are
  // released to its release queue and response register. At cycle 800 O sends Pb and then Pc:
  // both are answered 9 cycles after their handshakes, as are four more hits to bank B behind
  // them. H offers 12 misses more and takes none.
  //
  // Requests behind the held port's: with the fills held, H offers 40 misses of new pages of
  // bank B and takes 27. O sends requests for the pages of H's last two requests taken, then
  // Pc, Pb and a miss of a new page of bank B whose fill is let through. The two hits are
  // answered 9 cycles after their handshakes and the miss once its fill has come, while H stays
  // held. Once their fills are let through, the two requests behind H's are answered as misses
  // within 300 cycles, with H still held.
  //
  // Requests that join groups: H's release queue and response register are first filled from
  // bank E. O then parks misses of 20 new pages of bank D with their fills held, and H sends the
  // same 20 pages, which join O's groups. H takes 14, as each may keep two entries in use. The
  // fills come, O's requests leave, and H's stay, each with its group's entry: 28 entries in all.
  // O's hits to bank D are answered 9 cycles after their handshakes.
  //
  // Once H is let go, every request is answered, the misses that H took as misses.
  task automatic test_held_port_parked();
    for (int held = 0; held < 2; held++) begin
      int other;
      int bank_b;
      int bank_c;
      int bank_d;
      int bank_e;
      bit [28:0] page_b;
      bit [28:0] page_c;
      bit [28:0] page_d;
      bit [28:0] misses [$];
      bit [28:0] joined [$];
      bit [28:0] fresh;
      int held_marks [$];
      int taken_marks [$];
      int hit_marks [$];
      int behind_marks [$];
      int miss_mark;
      longint taken;
      other = 1 - held;
      bank_b = 3 + held;
      bank_c = (bank_b + 3) % 8;
      bank_d = (bank_b + 2) % 8;
      bank_e = (bank_b + 5) % 8;
      page_b = fresh_page(bank_b, 250 + held);
      page_c = fresh_page(bank_c, 250 + held);
      page_d = fresh_page(bank_d, 250 + held);
      begin
        bit [28:0] all [$];
        all = {page_b, page_c, page_d};
        warm(all, "warm held-port-parked pages");
      end
      table_latency = 30;

      note($sformatf("port %0d held with misses of new pages of bank %0d, port %0d sends hits", held, bank_b, other));
      ready_mode[held] = 2;
      wait_cycles(4);
      taken = accepted[held];
      misses.delete();
      held_marks.delete();
      for (int index = 0; index < 48; index++) begin
        misses.push_back(fresh_page(bank_b, (100 * held + index) % 240));
        held_marks.push_back(new_mark());
        send(held, misses[index], held_marks[index]);
      end
      wait_cycles(800);
      note($sformatf("port %0d took %0d of 48 misses of bank %0d while held", held, accepted[held] - taken, bank_b));
      if (accepted[held] - taken != 36) begin
        fail($sformatf("port %0d took %0d of 48 misses of bank %0d while its response port was held, expected 36",
                       held, accepted[held] - taken, bank_b));
      end
      taken_marks = held_marks[0:35];
      hit_marks.delete();
      hit_marks.push_back(new_mark());
      send(other, page_b, hit_marks[$]);
      hit_marks.push_back(new_mark());
      send(other, page_c, hit_marks[$]);
      for (int index = 0; index < 4; index++) begin
        hit_marks.push_back(new_mark());
        send(other, page_b, hit_marks[$]);
      end
      wait_cycles(100);
      check_held_hits(held, other, hit_marks, "behind misses of new pages");
      taken = accepted[held];
      for (int index = 0; index < 12; index++) begin
        held_marks.push_back(new_mark());
        send(held, fresh_page(bank_b, (100 * held + 48 + index) % 240), held_marks[$]);
      end
      wait_cycles(200);
      if (accepted[held] != taken) begin
        fail($sformatf("port %0d took %0d misses of bank %0d beyond its entry budget", held, accepted[held] - taken,
                       bank_b));
      end
      expect_none_answered(held, held_marks);
      ready_mode[held] = 0;
      wait_quiet(5000, "held port let go");
      expect_list_hit(taken_marks, 1'b0, "held port's misses");

      note($sformatf("port %0d held with its fills held, port %0d sends requests behind its last two, hits and a miss",
                     held, other));
      ready_mode[held] = 2;
      wait_cycles(4);
      fill_hold = 1'b1;
      taken = accepted[held];
      misses.delete();
      held_marks.delete();
      for (int index = 0; index < 40; index++) begin
        misses.push_back(fresh_page(bank_b, (100 * held + 60 + index) % 240));
        held_marks.push_back(new_mark());
        send(held, misses[index], held_marks[index]);
      end
      wait_cycles(300);
      note($sformatf("port %0d took %0d of 40 misses of bank %0d with their fills held", held, accepted[held] - taken,
                     bank_b));
      if (accepted[held] - taken != 27) begin
        fail($sformatf("port %0d took %0d of 40 misses of bank %0d with their fills held, expected 27", held,
                       accepted[held] - taken, bank_b));
      end
      taken_marks = held_marks[0:26];
      behind_marks.delete();
      for (int index = 25; index < 27; index++) begin
        behind_marks.push_back(new_mark());
        send(other, misses[index], behind_marks[$]);
      end
      hit_marks.delete();
      hit_marks.push_back(new_mark());
      send(other, page_c, hit_marks[$]);
      hit_marks.push_back(new_mark());
      send(other, page_b, hit_marks[$]);
      fresh = fresh_page(bank_b, 245);
      fill_pass[fresh] = 1'b1;
      miss_mark = new_mark();
      send(other, fresh, miss_mark);
      wait_cycles(200);
      check_held_hits(held, other, hit_marks, "behind a request for a page of the held port");
      if (!mark_answer.exists(miss_mark)) begin
        fail($sformatf("port %0d miss of bank %0d not answered within 200 cycles while port %0d is held", other,
                       bank_b, held));
      end else if (mark_hit[miss_mark]) begin
        fail($sformatf("port %0d request for a new page answered as a hit", other));
      end
      fill_hold = 1'b0;
      fill_pass.delete();
      wait_cycles(300);
      foreach (behind_marks[index]) begin
        if (!mark_answer.exists(behind_marks[index])) begin
          fail($sformatf("port %0d request for page %07h not answered within 300 cycles while the older request of held port %0d waits",
                         other, misses[25 + index], held));
        end else if (mark_hit[behind_marks[index]]) begin
          fail($sformatf("port %0d request for page %07h behind the held port's answered as a hit", other,
                         misses[25 + index]));
        end
      end
      expect_none_answered(held, held_marks);
      ready_mode[held] = 0;
      wait_quiet(5000, "held port let go");
      expect_list_hit(taken_marks, 1'b0, "held port's misses with their fills held");
      expect_list_hit(behind_marks, 1'b0, "requests behind the held port's");

      note($sformatf("port %0d held, its requests join groups of port %0d in bank %0d", held, other, bank_d));
      ready_mode[held] = 2;
      wait_cycles(4);
      held_marks.delete();
      for (int index = 0; index < 12; index++) begin
        fresh = fresh_page(bank_e, (100 * held + index) % 240);
        held_marks.push_back(new_mark());
        send(held, fresh, held_marks[$]);
        wait_fill(fresh, 500, "fills of bank E");
      end
      wait_cycles(100);
      fill_hold = 1'b1;
      joined.delete();
      for (int index = 0; index < 20; index++) begin
        joined.push_back(fresh_page(bank_d, (100 * held + index) % 240));
        send(other, joined[index]);
      end
      wait_read(joined[$], 500, "reads of the groups of the other port");
      taken = accepted[held];
      foreach (joined[index]) begin
        held_marks.push_back(new_mark());
        send(held, joined[index], held_marks[$]);
      end
      wait_cycles(200);
      note($sformatf("port %0d took %0d of 20 requests that join groups of bank %0d", held, accepted[held] - taken,
                     bank_d));
      if (accepted[held] - taken != 14) begin
        fail($sformatf("port %0d took %0d of 20 requests that join groups while held, expected 14", held,
                       accepted[held] - taken));
      end
      taken_marks = held_marks[0:25];
      fill_hold = 1'b0;
      foreach (joined[index]) begin
        wait_fill(joined[index], 500, "fills of the joined groups");
      end
      wait_cycles(100);
      hit_marks.delete();
      for (int index = 0; index < 6; index++) begin
        hit_marks.push_back(new_mark());
        send(other, page_d, hit_marks[$]);
      end
      wait_cycles(100);
      check_held_hits(held, other, hit_marks, "beside requests that joined groups");
      expect_none_answered(held, held_marks);
      ready_mode[held] = 0;
      wait_quiet(5000, "held port let go");
      expect_list_hit(taken_marks, 1'b0, "held port's requests that joined groups");
    end
  endtask

  // Requests of the other port behind a held port's misses (design review, F4). Pages Pb in
  // bank B and Pc in bank C are cached, and each fill comes 200 cycles after its read. From
  // cycle 0 the held port H offers 72 misses of new pages of bank B and takes 27 in the first
  // 60 cycles. At cycle 60 the other port O sends requests for the pages of H's 13th to 16th
  // requests taken, each joining its page's group behind H's request, and in a second round 14
  // such requests, for H's 13th to 26th, as many as O's entry budget takes in one bank. Each is
  // answered as a miss while H stays held, within 100 cycles of its fill, and by cycle 960 H has
  // taken 36. At cycle 960 O sends Pb and then Pc, each answered 9 cycles after its handshake.
  // Once H is let go, every request is answered. Each port is held in turn.
  task automatic test_held_port_behind();
    int latency_before;
    bit [28:0] cached [$];
    latency_before = table_latency;
    for (int held = 1; held >= 0; held--) begin
      cached.push_back(fresh_page(2 + 4 * held, 252));
      cached.push_back(fresh_page((5 + 4 * held) % 8, 252));
    end
    warm(cached, "warm held-port-behind pages");

    for (int held = 1; held >= 0; held--) begin
      int other;
      int bank_b;
      bit [28:0] page_b;
      bit [28:0] page_c;
      other = 1 - held;
      page_b = cached[2 * (1 - held)];
      page_c = cached[2 * (1 - held) + 1];
      bank_b = page_bank(page_b);
      for (int round = 0; round < 2; round++) begin
        bit [28:0] misses [$];
        int held_marks [$];
        int behind_marks [$];
        int hit_marks [$];
        int behind_count;
        int delay;
        int delay_min;
        int delay_max;
        longint start;
        longint taken;
        behind_count = round == 0 ? 4 : 14;
        misses.delete();
        held_marks.delete();
        behind_marks.delete();
        hit_marks.delete();
        note($sformatf("port %0d held with 72 misses of bank %0d, port %0d sends %0d requests behind them",
                       held, bank_b, other, behind_count));
        table_latency = 200;
        ready_mode[held] = 2;
        wait_cycles(4);

        // offer the held port's misses
        start = cycle;
        taken = accepted[held];
        for (int index = 0; index < 72; index++) begin
          misses.push_back(fresh_page(bank_b, 72 * round + index));
          held_marks.push_back(new_mark());
          send(held, misses[index], held_marks[index]);
        end
        wait_cycles(60);
        note($sformatf("port %0d took %0d misses in the first 60 cycles", held, accepted[held] - taken));
        if (accepted[held] - taken != 27) begin
          fail($sformatf("port %0d took %0d misses of bank %0d in the first 60 cycles, expected 27", held,
                         accepted[held] - taken, bank_b));
        end

        // join the groups of the held port's 13th and later requests
        for (int index = 12; index < 12 + behind_count; index++) begin
          behind_marks.push_back(new_mark());
          send(other, misses[index], behind_marks[$]);
        end
        while (cycle < start + 960) begin
          @(posedge clk);
        end
        note($sformatf("port %0d took %0d misses by cycle 960", held, accepted[held] - taken));
        if (accepted[held] - taken != 36) begin
          fail($sformatf("port %0d took %0d misses of bank %0d by cycle 960 while held, expected 36", held,
                         accepted[held] - taken, bank_b));
        end

        // check the requests behind the held port's against their fills
        delay_min = 1 << 30;
        delay_max = -1;
        foreach (behind_marks[index]) begin
          if (!mark_answer.exists(behind_marks[index])) begin
            fail($sformatf("port %0d request %0d for page %07h not answered while the older request of held port %0d waits",
                           other, index, misses[12 + index], held));
          end else if (mark_hit[behind_marks[index]]) begin
            fail($sformatf("port %0d request %0d behind the held port's answered as a hit", other, index));
          end else if (!fill_done_cycle.exists(misses[12 + index])) begin
            fail($sformatf("port %0d request %0d for page %07h answered with no fill", other, index, misses[12 + index]));
          end else begin
            delay = int'(mark_answer[behind_marks[index]] - fill_done_cycle[misses[12 + index]]);
            delay_min = delay < delay_min ? delay : delay_min;
            delay_max = delay > delay_max ? delay : delay_max;
            if (delay > 100) begin
              fail($sformatf("port %0d request %0d for page %07h answered %0d cycles after its fill while port %0d is held, bound 100",
                             other, index, misses[12 + index], delay, held));
            end
          end
        end
        if (delay_max >= 0) begin
          note($sformatf("port %0d answered its requests behind the held port's %0d to %0d cycles after their fills",
                         other, delay_min, delay_max));
        end

        // send the hits
        hit_marks.push_back(new_mark());
        send(other, page_b, hit_marks[$]);
        hit_marks.push_back(new_mark());
        send(other, page_c, hit_marks[$]);
        wait_cycles(50);
        check_held_hits(held, other, hit_marks, "behind requests of the held port's pages");
        expect_none_answered(held, held_marks);

        // restore the table latency to shorten the drain
        table_latency = latency_before;
        ready_mode[held] = 0;
        wait_quiet(5000, "held port let go");
        expect_list_hit(held_marks, 1'b0, "held port's misses");
        expect_list_hit(behind_marks, 1'b0, "requests behind the held port's");
        expect_list_hit(hit_marks, 1'b1, "hits behind the held port's pages");
      end
    end
    check_pass_before_fill();
    table_latency = latency_before;
  endtask

  // A bank passes a held port only for requests whose fill has come. Port 1
  // is held until one of its misses waits in bank 7 for a turn, so the bank
  // passes it. With the fills held, port 0 parks 12 misses there, then port 1
  // sends R and port 0 sends X for one page, X joining behind R in entry 14.
  // Port 1 is let go and drains before the page's fill comes, so R and X are
  // filled with both ports taking answers and nothing else to release: R's
  // answer must leave first.
  task automatic check_pass_before_fill();
    bit [28:0] page;
    int held_marks [$];
    int other_marks [$];
    int pair_marks [$];
    note("pass of a held port before the fill of a request behind it");
    table_latency = 30;
    ready_mode[1] = 2;
    for (int index = 0; index < 10; index++) begin
      held_marks.push_back(new_mark());
      send(1, fresh_page(7, 40 + index), held_marks[$]);
    end
    wait_cycles(300);
    fill_hold = 1'b1;
    for (int index = 0; index < 12; index++) begin
      other_marks.push_back(new_mark());
      send(0, fresh_page(7, 60 + index), other_marks[$]);
    end
    wait_cycles(40);
    page = fresh_page(7, 80);
    pair_marks.push_back(new_mark());
    send(1, page, pair_marks[0]);
    wait_cycles(4);
    pair_marks.push_back(new_mark());
    send(0, page, pair_marks[1]);
    wait_cycles(100);
    ready_mode[1] = 0;
    wait_cycles(200);
    fill_pass[page] = 1'b1;
    for (int waited = 0; waited < 1000 && !mark_answer.exists(pair_marks[1]); waited++) begin
      @(posedge clk);
    end
    fill_hold = 1'b0;
    fill_pass.delete();
    wait_quiet(3000, "pass before the fill");
    expect_list_hit(held_marks, 1'b0, "held port's misses before the pass");
    expect_list_hit(other_marks, 1'b0, "misses parked before the pair");
    expect_list_hit(pair_marks, 1'b0, "pair of one page");
    if (mark_answer.exists(pair_marks[0]) && mark_answer.exists(pair_marks[1]) &&
        mark_answer[pair_marks[1]] <= mark_answer[pair_marks[0]]) begin
      fail($sformatf("page %07h: port 0's request answered at %0d, not after port 1's older one (%0d)", page,
                     mark_answer[pair_marks[1]], mark_answer[pair_marks[0]]));
    end
  endtask

  // each of the other port's hits is answered 9 cycles after its handshake
  task automatic check_held_hits(input int held, input int other, input int marks [$], input string what);
    foreach (marks[index]) begin
      if (!mark_answer.exists(marks[index])) begin
        fail($sformatf("%s: port %0d hit %0d not answered while port %0d is held", what, other, index, held));
      end else if (!mark_hit[marks[index]]) begin
        fail($sformatf("%s: port %0d request %0d answered as a miss", what, other, index));
      end else if (mark_answer[marks[index]] - mark_accept[marks[index]] != 9) begin
        fail($sformatf("%s: port %0d hit %0d answered %0d cycles after its handshake while port %0d is held, expected 9",
                       what, other, index, mark_answer[marks[index]] - mark_accept[marks[index]], held));
      end
    end
  endtask

  // no request of the held port is answered while it is held
  task automatic expect_none_answered(input int held, input int marks [$]);
    foreach (marks[index]) begin
      if (mark_answer.exists(marks[index])) begin
        fail($sformatf("port %0d answered request %0d while its response port was held", held, index));
      end
    end
  endtask

  task automatic expect_list_hit(input int marks [$], input bit hit, input string what);
    foreach (marks[index]) begin
      if (!mark_answer.exists(marks[index])) begin
        fail($sformatf("%s: request %0d not answered", what, index));
      end else if (mark_hit[marks[index]] != hit) begin
        fail($sformatf("%s: request %0d answered with hit %0d, expected %0d", what, index, mark_hit[marks[index]], hit));
      end
    end
  endtask

  // pick a new page of a bank in the first set from the cursor that no fill has reached
  function automatic bit [28:0] page_in_empty_set(input int bank, inout int set);
    bit [28:0] page;
    while (set < 255 && set_pages.exists(11'({8'(set), 3'(bank)}))) begin
      set = set + 1;
    end
    page = fresh_page(bank, set % 256);
    set = set + 1;
    return page;
  endfunction

  // Release order of one page under a hit stream of the older request's port. Both response
  // ports take every answer, and the table answers every read 100 cycles after its handshake.
  // Four pages in every bank are cached. From cycle 0 port P sends 12 misses of new pages, one a
  // cycle, to the seven banks other than B in turn, then at cycle 26 a miss of page X in bank B,
  // and port Q sends X at cycle 29. From cycle 32 P sends a hit to one of the 28 cached pages of
  // those banks whenever it is ready, so its release queue stays full and its releases take only
  // withheld slots. An update of X goes to the update port as Q's answer for X leaves. Bank B
  // must release P's request before Q's, since P never refuses an answer, so both answers carry
  // the fill's entry.
  //
  // At the ports, P's request holds one of P's 8 release credits from its turn until it leaves
  // the release queue, and its turn comes before Q's request leaves the bank. At most 7 releases
  // of P wait ahead of it in the queue then, and one more in the response register, so at most 8
  // of P's releases leave port P between Q's answer for X and P's. Each port is P in turn, with
  // its own bank B.
  task automatic test_release_order();
    int latency_before;
    int hot_percent_before;
    bit [28:0] hot_before [$];
    int set_cursor [8];
    bit [28:0] warmed [$];
    latency_before = table_latency;
    hot_percent_before = hot_percent;
    hot_before = hot_pages;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    foreach (set_cursor[bank]) begin
      set_cursor[bank] = 0;
    end

    // cache four pages in every bank
    warmed.delete();
    for (int index = 0; index < 4; index++) begin
      for (int bank = 0; bank < 8; bank++) begin
        warmed.push_back(page_in_empty_set(bank, set_cursor[bank]));
      end
    end
    warm(warmed, "warm release-order pages");

    for (int port_p = 0; port_p < 2; port_p++) begin
      int port_q;
      int bank_b;
      bit [28:0] cached [$];
      bit [28:0] page_x;
      int miss_marks [$];
      int mark_p;
      int mark_q;
      int fill_version;
      int update_version;
      int between;
      longint start;
      longint hits_before;
      longint waited;
      bit update_sent;
      port_q = 1 - port_p;
      bank_b = port_p == 0 ? 5 : 2;
      note($sformatf("release order of a page of bank %0d: port %0d older under its own hits, port %0d younger",
                     bank_b, port_p, port_q));

      // hit the cached pages of the other banks
      cached.delete();
      foreach (warmed[index]) begin
        if (page_bank(warmed[index]) != bank_b) begin
          cached.push_back(warmed[index]);
        end
      end
      table_latency = 100;
      hot_pages = cached;
      hot_percent = 100;

      // queue both ports' requests, timed by gaps from P's first handshake
      @(posedge clk);
      #(drive_ns);
      miss_marks.delete();
      for (int index = 0; index < 12; index++) begin
        int bank;
        bank = (bank_b + 1 + index % 7) % 8;
        miss_marks.push_back(new_mark());
        send(port_p, page_in_empty_set(bank, set_cursor[bank]), miss_marks[$]);
      end
      page_x = page_in_empty_set(bank_b, set_cursor[bank_b]);
      mark_p = new_mark();
      send(port_p, page_x, mark_p, 14);
      send(port_p, cached[0], 0, 5);
      mark_q = new_mark();
      send(port_q, page_x, mark_q, 29);
      generate_on[port_p] = 1'b1;
      hits_before = count_hits;

      // Send the update as Q's answer for X leaves. Each look comes after its edge's handshakes
      // are recorded, so the update is offered from the next edge in every simulator.
      fill_version = latest_version(page_x);
      update_sent = 1'b0;
      waited = 0;
      while (!(mark_answer.exists(mark_p) && mark_answer.exists(mark_q)) && waited < 2000) begin
        @(posedge clk);
        #(drive_ns);
        waited = waited + 1;
        if (!update_sent && mark_answer.exists(mark_q)) begin
          push_update(page_x);
          update_sent = 1'b1;
        end
      end
      generate_on[port_p] = 1'b0;
      start = mark_accept.exists(miss_marks[0]) ? mark_accept[miss_marks[0]] : 0;
      if (!mark_accept.exists(mark_p) || !mark_accept.exists(mark_q)) begin
        fail($sformatf("page %07h: a request of port %0d or %0d not taken within 2000 cycles", page_x, port_p, port_q));
      end else begin
        note($sformatf("port %0d took X at cycle %0d from its first miss, port %0d at cycle %0d, %0d hits answered by cycle %0d",
                       port_p, mark_accept[mark_p] - start, port_q, mark_accept[mark_q] - start,
                       count_hits - hits_before, cycle - start));
        if (mark_accept[mark_p] >= mark_accept[mark_q]) begin
          fail($sformatf("page %07h: port %0d's request taken at cycle %0d, not before port %0d's at cycle %0d", page_x,
                         port_p, mark_accept[mark_p] - start, port_q, mark_accept[mark_q] - start));
        end
      end
      wait_quiet(3000, "release order");
      wait_updates_applied(1000, "update of the release-order page");
      update_version = latest_version(page_x);

      // check both answers for X
      if (!mark_answer.exists(mark_q)) begin
        fail($sformatf("port %0d request for page %07h of bank %0d not answered", port_q, page_x, bank_b));
      end else begin
        note($sformatf("port %0d answered X at cycle %0d with version %0d", port_q, mark_answer[mark_q] - start,
                       mark_version[mark_q]));
        if (mark_version[mark_q] != fill_version) begin
          fail($sformatf("port %0d request for page %07h answered with version %0d, expected the fill's %0d", port_q,
                         page_x, mark_version[mark_q], fill_version));
        end
      end
      if (!mark_answer.exists(mark_p)) begin
        fail($sformatf("port %0d request for page %07h of bank %0d not answered", port_p, page_x, bank_b));
      end else begin
        note($sformatf("port %0d answered X at cycle %0d with version %0d", port_p, mark_answer[mark_p] - start,
                       mark_version[mark_p]));
        if (mark_version[mark_p] == update_version && update_version != fill_version) begin
          fail($sformatf("port %0d request for page %07h answered at cycle %0d with the update's version %0d, so bank %0d released it after port %0d's younger request",
                         port_p, page_x, mark_answer[mark_p] - start, update_version, bank_b, port_q));
        end else if (mark_version[mark_p] != fill_version) begin
          fail($sformatf("port %0d request for page %07h answered with version %0d, expected the fill's %0d", port_p,
                         page_x, mark_version[mark_p], fill_version));
        end
      end
      if (mark_answer.exists(mark_p) && mark_answer.exists(mark_q)) begin
        between = 0;
        foreach (miss_marks[index]) begin
          if (mark_answer.exists(miss_marks[index]) && mark_answer[miss_marks[index]] > mark_answer[mark_q] &&
              mark_answer[miss_marks[index]] < mark_answer[mark_p]) begin
            between = between + 1;
          end
        end
        note($sformatf("port %0d released %0d of its misses between the two answers for X", port_p, between));
        if (between > 8) begin
          fail($sformatf("port %0d released %0d requests between port %0d's answer for page %07h and its own, more than the 8 that its release queue and response register hold",
                         port_p, between, port_q, page_x));
        end
      end
      expect_list_hit(miss_marks, 1'b0, "misses ahead of X");
      if (!update_sent) begin
        fail($sformatf("no update of page %07h sent", page_x));
      end
    end
    table_latency = latency_before;
    hot_percent = hot_percent_before;
    hot_pages = hot_before;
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
      "held_port": begin
        start_up();
        test_held_port();
      end
      "held_port_parked": begin
        start_up();
        test_held_port_parked();
      end
      "held_port_behind": begin
        start_up();
        test_held_port_behind();
      end
      "release_order": begin
        start_up();
        test_release_order();
      end
      "invalidate_all": test_invalidate_all();
      "update_stream": start_up();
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
    if (test_name == "invalidate_all" || test_name == "update_stream") begin
      check_update_stream();
    end
    if (test_name != "workload" && test_name != "latency") begin
      stop_traffic();
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_quiet(5000, "end of test");
    end
    check_register_port();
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
