// Four-state reset testbench of rmc_top

`timescale 1ns/1ps

module fourstate_tb;

  int check_cycles = 600;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n, reg_rst_n, scan_en, test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic req0_valid, req1_valid, rsp0_ready, rsp1_ready;
  logic req0_ready, req1_ready, rsp0_valid, rsp1_valid;
  logic [28:0] req0_page, req1_page;
  logic [11:0] req0_tag, req1_tag;
  logic [6:0] req0_opcode, req1_opcode;
  logic [63:0] rsp0_data, rsp1_data;

  logic tbl_req_valid, tbl_req_ready, tbl_fill_valid, tbl_fill_ready;
  logic [39:0] tbl_req_addr;
  logic [63:0] tbl_fill_data;

  logic upd_valid, upd_ready;
  logic [63:0] upd_data;

  logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  logic axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [11:0] axi_awaddr, axi_araddr;
  logic [31:0] axi_wdata, axi_rdata;
  logic [3:0] axi_wstrb;
  logic [1:0] axi_bresp, axi_rresp;

  rmc_top dut (.*);

  // Both clocks rise in the same time step, and reg_clk at half the rate, so that every
  // reg_clk edge meets a clk edge as the clock generator makes them.
  always begin
    #0.4445;
    clk = 1'b1;
    reg_clk = ~reg_clk;
    #0.4445;
    clk = 1'b0;
  end

  // control outputs by name, each with the data it qualifies
  typedef struct {
    string name;
    logic [1:0] value;
    logic data_known;
  } control_t;

  function automatic void sample(ref control_t controls[$]);
    controls.delete();
    controls.push_back('{"req0_ready", 2'(req0_ready), 1'b1});
    controls.push_back('{"req1_ready", 2'(req1_ready), 1'b1});
    controls.push_back('{"rsp0_valid", 2'(rsp0_valid), !rsp0_valid || !$isunknown(rsp0_data)});
    controls.push_back('{"rsp1_valid", 2'(rsp1_valid), !rsp1_valid || !$isunknown(rsp1_data)});
    controls.push_back('{"tbl_req_valid", 2'(tbl_req_valid), !tbl_req_valid || !$isunknown(tbl_req_addr)});
    controls.push_back('{"tbl_fill_ready", 2'(tbl_fill_ready), 1'b1});
    controls.push_back('{"upd_ready", 2'(upd_ready), 1'b1});
    controls.push_back('{"axi_awready", 2'(axi_awready), 1'b1});
    controls.push_back('{"axi_wready", 2'(axi_wready), 1'b1});
    controls.push_back('{"axi_bvalid", 2'(axi_bvalid), 1'b1});
    controls.push_back('{"axi_bresp", axi_bresp, 1'b1});
    controls.push_back('{"axi_arready", 2'(axi_arready), 1'b1});
    controls.push_back('{"axi_rvalid", 2'(axi_rvalid), !axi_rvalid || !$isunknown(axi_rdata)});
    controls.push_back('{"axi_rresp", axi_rresp, 1'b1});
    for (int chain = 0; chain < 20; chain++) begin
      controls.push_back('{$sformatf("scan_out[%0d]", chain), 2'(scan_out[chain]), 1'b1});
    end
  endfunction

  // the outputs that the rst_n pin holds at 0 without a clock
  function automatic bit pin_gated(string name);
    return name inside {"req0_ready", "req1_ready", "tbl_fill_ready", "upd_ready", "rsp0_valid",
                        "rsp1_valid", "tbl_req_valid"};
  endfunction

  int unknown [string];
  int bad_data [string];
  int errors = 0;
  int checks = 0;

  task automatic check(string phase, int cycle, bit only_pin_gated);
    control_t controls[$];
    sample(controls);
    foreach (controls[i]) begin
      if (only_pin_gated && !pin_gated(controls[i].name)) continue;
      checks++;
      if ($isunknown(controls[i].value)) begin
        unknown[controls[i].name] = unknown.exists(controls[i].name) ? unknown[controls[i].name] + 1 : 1;
        errors++;
        if (unknown[controls[i].name] <= 2)
          $display("X on %s (%b) in %s, cycle %0d", controls[i].name, controls[i].value, phase, cycle);
      end else if (only_pin_gated && controls[i].value != 0) begin
        errors++;
        $display("%s is %b in %s, cycle %0d, while rst_n is low", controls[i].name, controls[i].value,
                 phase, cycle);
      end
      if (!controls[i].data_known) begin
        bad_data[controls[i].name] = bad_data.exists(controls[i].name) ? bad_data[controls[i].name] + 1 : 1;
        errors++;
        if (bad_data[controls[i].name] <= 2)
          $display("%s is 1 with unknown data in %s, cycle %0d", controls[i].name, phase, cycle);
      end
    end
  endtask

  // Drive every input but the clocks to its idle value. With +payload_x the data beside a
  // valid that is 0 stays unknown, as a protocol allows.
  task automatic drive_idle();
    logic payload;
    payload = $test$plusargs("payload_x") ? 1'bx : 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {req0_valid, req1_valid} = '0;
    {req0_page, req0_tag, req0_opcode, req1_page, req1_tag, req1_opcode} = {96{payload}};
    {rsp0_ready, rsp1_ready} = '0;
    tbl_req_ready = 1'b0;
    tbl_fill_valid = 1'b0;
    tbl_fill_data = {64{payload}};
    upd_valid = 1'b0;
    upd_data = {64{payload}};
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
    {axi_awaddr, axi_araddr, axi_wdata, axi_wstrb} = {60{payload}};
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", check_cycles)) $display("checking %0d cycles", check_cycles);
    if ($test$plusargs("payload_x")) $display("payload inputs unknown while their valid is 0");

    // start from unknown inputs
    {rst_n, reg_rst_n, scan_en, test_mode, scan_in} = 'x;
    {req0_valid, req1_valid, req0_page, req0_tag, req0_opcode, req1_page, req1_tag, req1_opcode} = 'x;
    {rsp0_ready, rsp1_ready, tbl_req_ready, tbl_fill_valid, tbl_fill_data, upd_valid, upd_data} = 'x;
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = 'x;
    {axi_awaddr, axi_araddr, axi_wdata, axi_wstrb} = 'x;
    repeat (4) @(negedge clk);
    $display("inputs unknown for 4 cycles");

    // Hold rst_n low for 8 clk edges and reg_rst_n for 4 reg_clk edges, both from the same
    // falling clk edge, which is the minimum length of each.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    drive_idle();
    for (int cycle = 0; cycle < 8; cycle++) begin
      #0.1;
      check("reset", cycle, 1'b1);
      @(negedge clk);
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("resets released after 8 clk and 4 reg_clk edges");

    // check every control output in each cycle after release
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      #0.1;
      check("operation", cycle, 1'b0);
      if ((cycle + 1) % 100 == 0) $display("checked %0d of %0d cycles, %0d errors", cycle + 1,
                                           check_cycles, errors);
      @(negedge clk);
    end

    foreach (unknown[name]) $display("SIGNAL %s unknown in %0d cycles", name, unknown[name]);
    foreach (bad_data[name]) $display("SIGNAL %s valid with unknown data in %0d cycles", name, bad_data[name]);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("FOURSTATE PASS");
    else $error("FOURSTATE FAIL");
    $finish;
  end

endmodule
