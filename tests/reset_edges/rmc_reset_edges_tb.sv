// Reset release edges of rmc_top

module rmc_reset_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        req0_valid;
  logic        req0_ready;
  logic [28:0] req0_page;
  logic [11:0] req0_tag;
  logic [6:0]  req0_opcode;
  logic        req1_valid;
  logic        req1_ready;
  logic [28:0] req1_page;
  logic [11:0] req1_tag;
  logic [6:0]  req1_opcode;
  logic        rsp0_valid;
  logic        rsp0_ready;
  logic [63:0] rsp0_data;
  logic        rsp1_valid;
  logic        rsp1_ready;
  logic [63:0] rsp1_data;
  logic        tbl_req_valid;
  logic        tbl_req_ready;
  logic [39:0] tbl_req_addr;
  logic        tbl_fill_valid;
  logic        tbl_fill_ready;
  logic [63:0] tbl_fill_data;
  logic        upd_valid;
  logic        upd_ready;
  logic [63:0] upd_data;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  rmc_top dut (.*);

  localparam logic [31:0] BLOCK_ID = 32'h524D_4303;
  localparam int EDGES_WATCHED = 12;

  string test_name = "core";
  real period_ns = 0.8;
  real high_ns = 0.0;
  real low_ns = 0.0;
  real drive_ns = 0.0;
  int errors = 0;
  int trials = 0;

  function automatic void fail(string text);
    errors = errors + 1;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Rise phases as fractions of the clock period, with the two ends moved
  // 1 ps inside it: just after an edge and just before the next.
  real core_phases [4] = '{0.0, 0.3, 0.6, 1.0};
  real reg_phases [5] = '{0.0, 0.3, 0.5, 0.8, 1.0};

  function automatic real rise_offset(real fraction, real clock_ns);
    if (fraction <= 0.0) begin
      return 0.001;
    end else if (fraction >= 1.0) begin
      return clock_ns - 0.001;
    end
    return fraction * clock_ns;
  endfunction

  // Sample pins 10 ps before each rising edge of clk, so that every
  // handshake is judged on the values that the edge itself sees.
  logic s_fill;
  logic s_update;
  logic s_read;
  logic s_write;
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic s_rvalid;

  function automatic void sample_pins();
    s_fill = tbl_fill_valid & tbl_fill_ready;
    s_update = upd_valid & upd_ready;
    s_read = axi_arvalid & axi_arready;
    s_write = axi_awvalid & axi_wvalid & axi_awready & axi_wready;
    s_awready = axi_awready;
    s_wready = axi_wready;
    s_bvalid = axi_bvalid & axi_bready;
    s_rvalid = axi_rvalid & axi_rready;
  endfunction

  // Toggle reg_clk at every rising edge of clk, so that its rising edges
  // fall on those of clk. The counts and reg_edge are updated before the
  // edge, so a process woken by it reads them for that edge.
  longint cycle = 0;
  longint reg_cycle = 0;
  bit reg_edge = 1'b0;

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    wait (drive_ns > 0.0);
    forever begin
      #(low_ns - 0.010);
      sample_pins();
      #(0.010);
      cycle = cycle + 1;
      reg_edge = ~reg_clk;
      if (reg_edge) begin
        reg_cycle = reg_cycle + 1;
      end
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // count the responses that the write and read handshakes are owed
  int writes_taken = 0;
  int reads_taken = 0;
  int writes_answered = 0;
  int reads_answered = 0;

  always @(posedge clk) begin
    if (reg_edge && reg_rst_n === 1'b1) begin
      if (s_write) begin
        writes_taken = writes_taken + 1;
      end
      if (s_read) begin
        reads_taken = reads_taken + 1;
      end
      if (s_bvalid) begin
        writes_answered = writes_answered + 1;
        if (axi_bresp !== 2'b00) begin
          fail($sformatf("write to an unmapped address answered %b, not OKAY", axi_bresp));
        end
      end
      if (s_rvalid) begin
        reads_answered = reads_answered + 1;
        if (axi_rdata !== BLOCK_ID) begin
          fail($sformatf("ID read returned %h", axi_rdata));
        end
      end
    end
  end

  // Offer a fill, an update, a write and a read. The fill answers no open
  // read and is dropped, the write goes to an unmapped address and the read
  // to ID, so that none of them changes what the next trial sees.
  task automatic offer(input bit core_ports, input bit write, input bit read);
    tbl_fill_valid = core_ports;
    upd_valid = core_ports;
    axi_awvalid = write;
    axi_wvalid = write;
    axi_arvalid = read;
  endtask

  task automatic settle();
    offer(1'b0, 1'b0, 1'b0);
    repeat (12) @(posedge clk);
    #(drive_ns);
    if (writes_taken != writes_answered || reads_taken != reads_answered) begin
      fail($sformatf("%0d writes and %0d reads taken but %0d and %0d answered",
                     writes_taken, reads_taken, writes_answered, reads_answered));
    end
  endtask

  // Move to drive time after a clk edge that is (or is not) a reg_clk edge.
  task automatic align(input bit on_reg_edge);
    do begin
      @(posedge clk);
    end while (reg_edge != on_reg_edge);
  endtask

  // Raise the chosen pins after the edge that align stopped at, and return
  // the counts of the last clk and reg_clk edges before the rise. A missed
  // rise comes 1 ps after that edge, which then counts as the first after
  // the rise: in zero-delay simulation the first stage takes every rise
  // before an edge, so this stands for a rise inside the edge's setup
  // window that the stage resolves to the old value.
  task automatic raise(input bit core, input bit register, input bit missed, input real offset_ns,
                       output longint rise_cycle, output longint rise_reg_cycle);
    #(missed ? 0.001 : offset_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (register) begin
      reg_rst_n = 1'b1;
    end
    rise_cycle = missed ? cycle - 1 : cycle;
    rise_reg_cycle = missed && reg_edge ? reg_cycle - 1 : reg_cycle;
  endtask

  // Watch the edges after a rise and record the edge of each port's first
  // handshake, counted in its own clock, or 0 when none came. A valid is
  // dropped after its handshake.
  task automatic watch(input longint rise_cycle, input longint rise_reg_cycle,
                       output int fill_edge, output int update_edge,
                       output int write_edge, output int read_edge);
    fill_edge = 0;
    update_edge = 0;
    write_edge = 0;
    read_edge = 0;
    repeat (EDGES_WATCHED) begin
      @(posedge clk);
      if (s_fill && fill_edge == 0) begin
        fill_edge = int'(cycle - rise_cycle);
      end
      if (s_update && update_edge == 0) begin
        update_edge = int'(cycle - rise_cycle);
      end
      if (reg_edge) begin
        if (s_awready !== s_wready) begin
          fail("axi_awready and axi_wready differ");
        end
        if (s_write && write_edge == 0) begin
          write_edge = int'(reg_cycle - rise_reg_cycle);
        end
        if (s_read && read_edge == 0) begin
          read_edge = int'(reg_cycle - rise_reg_cycle);
        end
      end
      #(drive_ns);
      tbl_fill_valid = tbl_fill_valid & (fill_edge == 0);
      upd_valid = upd_valid & (update_edge == 0);
      axi_awvalid = axi_awvalid & (write_edge == 0);
      axi_wvalid = axi_wvalid & (write_edge == 0);
      axi_arvalid = axi_arvalid & (read_edge == 0);
    end
  endtask

  function automatic void expect_edge(string trial, string port, string clock, int seen, int expected);
    if (seen == 0) begin
      fail($sformatf("%s: no handshake on %s within %0d clk edges of the rise", trial, port, EDGES_WATCHED));
    end else if (seen != expected) begin
      fail($sformatf("%s: first handshake on %s at %s edge %0d after the rise, expected %0d",
                     trial, port, clock, seen, expected));
    end else begin
      $display("rmc_reset_edges_tb: %s: %s handshake at %s edge %0d", trial, port, clock, seen);
    end
  endfunction

  // Core reset with the register domain running: hold rst_n low for 10
  // cycles, offer the fill, the update and a write, raise the pin and watch.
  // The write readies follow the core's synchronizer, which counts clk
  // edges, so they open a reg_clk edge before the core ports' rule would
  // put them.
  task automatic core_trial(input bit on_reg_edge, input bit missed, input real fraction);
    string trial;
    real offset_ns;
    longint rise_cycle;
    longint rise_reg_cycle;
    int fill_edge;
    int update_edge;
    int write_edge;
    int read_edge;
    trials = trials + 1;
    offset_ns = rise_offset(fraction, period_ns);
    trial = missed ? "rst_n rise missed at a clk edge"
                   : $sformatf("rst_n rise %0.3f ns after a clk edge", offset_ns);
    trial = {trial, on_reg_edge ? " that is a reg_clk edge" : " between reg_clk edges"};

    align(1'b0);
    #(drive_ns);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(drive_ns);
    offer(1'b1, 1'b1, 1'b0);
    align(on_reg_edge);
    raise(1'b1, 1'b0, missed, offset_ns, rise_cycle, rise_reg_cycle);
    watch(rise_cycle, rise_reg_cycle, fill_edge, update_edge, write_edge, read_edge);

    expect_edge(trial, "tbl_fill_ready", "clk", fill_edge, missed ? 5 : 4);
    expect_edge(trial, "upd_ready", "clk", update_edge, missed ? 5 : 4);
    expect_edge(trial, "axi_awready and axi_wready", "reg_clk", write_edge, missed && on_reg_edge ? 4 : 3);
    settle();
  endtask

  // Register-domain reset with the core running: hold reg_rst_n low for 5
  // reg_clk cycles, offer a read and a write, raise the pin and watch.
  task automatic reg_trial(input bit missed, input real fraction);
    string trial;
    real offset_ns;
    longint rise_cycle;
    longint rise_reg_cycle;
    int fill_edge;
    int update_edge;
    int write_edge;
    int read_edge;
    trials = trials + 1;
    offset_ns = rise_offset(fraction, 2.0 * period_ns);
    trial = missed ? "reg_rst_n rise missed at a reg_clk edge"
                   : $sformatf("reg_rst_n rise %0.3f ns after a reg_clk edge", offset_ns);

    align(1'b1);
    #(drive_ns);
    reg_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(drive_ns);
    offer(1'b0, 1'b1, 1'b1);
    align(1'b1);
    raise(1'b0, 1'b1, missed, offset_ns, rise_cycle, rise_reg_cycle);
    watch(rise_cycle, rise_reg_cycle, fill_edge, update_edge, write_edge, read_edge);

    expect_edge(trial, "axi_arready", "reg_clk", read_edge, missed ? 5 : 4);
    expect_edge(trial, "axi_awready and axi_wready", "reg_clk", write_edge, missed ? 5 : 4);
    settle();
  endtask

  // Both pins from power-up, raised together: the core ports and the read
  // open as after either reset alone.
  task automatic power_up_trial();
    string trial;
    longint rise_cycle;
    longint rise_reg_cycle;
    int fill_edge;
    int update_edge;
    int write_edge;
    int read_edge;
    trials = trials + 1;
    trial = "rst_n and reg_rst_n rise together from power-up";
    repeat (10) @(posedge clk);
    #(drive_ns);
    tbl_fill_valid = 1'b1;
    upd_valid = 1'b1;
    axi_arvalid = 1'b1;
    align(1'b1);
    raise(1'b1, 1'b1, 1'b0, rise_offset(0.3, period_ns), rise_cycle, rise_reg_cycle);
    watch(rise_cycle, rise_reg_cycle, fill_edge, update_edge, write_edge, read_edge);
    expect_edge(trial, "tbl_fill_ready", "clk", fill_edge, 4);
    expect_edge(trial, "upd_ready", "clk", update_edge, 4);
    expect_edge(trial, "axi_arready", "reg_clk", read_edge, 4);
    settle();
  endtask

  // each test runs the trials of one reset pin
  task automatic run_test();
    case (test_name)
      "core": begin
        power_up_trial();
        foreach (core_phases[i]) begin
          core_trial(1'b0, 1'b0, core_phases[i]);
          core_trial(1'b1, 1'b0, core_phases[i]);
        end
        core_trial(1'b0, 1'b1, 0.0);
        core_trial(1'b1, 1'b1, 0.0);
      end
      "reg": begin
        repeat (10) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        foreach (reg_phases[i]) begin
          reg_trial(1'b0, reg_phases[i]);
        end
        reg_trial(1'b1, 0.0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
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
    rsp0_ready = 1'b1;
    rsp1_ready = 1'b1;
    tbl_req_ready = 1'b1;
    tbl_fill_valid = 1'b0;
    tbl_fill_data = 64'h0000_0000_0012_3456;
    upd_valid = 1'b0;
    upd_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h800;
    axi_wvalid = 1'b0;
    axi_wdata = 32'hFFFF_FFFF;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h000;
    axi_rready = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = 0.2 * period_ns;
    $display("rmc_reset_edges_tb: test %s period %0.3f ns", test_name, period_ns);

    run_test();
    if (errors == 0) begin
      $display("rmc_reset_edges_tb: %0d trials", trials);
      $display("BENCH PASS");
    end else begin
      $display("rmc_reset_edges_tb: %0d errors in %0d trials", errors, trials);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    wait (cycle > 5000);
    fail("watchdog: still running after 5000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
