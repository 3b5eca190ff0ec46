// Register file and counters

module rmc_regs (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        rst_notice,
  input  logic        reg_rst,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave on reg_clk
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core configuration and commands
  output logic        cfg_enable,
  output logic [39:0] cfg_table_base,
  output logic [31:0] cfg_way_mask,
  output logic        cmd_invalidate,

  // core status levels
  input  logic        stat_open,
  input  logic        stat_init_done,
  input  logic        stat_invalidating,
  input  logic [3:0]  upd_seq,
  input  logic        upd_seq_valid,

  // core events
  input  logic [1:0]  evt_lookup,
  input  logic [7:0]  evt_hit,
  input  logic [7:0]  evt_miss,
  input  logic [7:0]  evt_merge,
  input  logic [7:0]  evt_fill_drop,
  input  logic [7:0]  evt_upd_drop,
  input  logic [3:0]  evt_upd_applied,
  input  logic [7:0]  perr_valid,
  input  logic [7:0][7:0] perr_set,
  input  logic [7:0][1:0] perr_way
);

  import rmc_pkg::*;

  // name the word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_TABLE_BASE_LO = 10'h004;
  localparam logic [9:0] ADDR_TABLE_BASE_HI = 10'h005;
  localparam logic [9:0] ADDR_WAY_MASK = 10'h006;
  localparam logic [9:0] ADDR_UPD_SEQ = 10'h007;
  localparam logic [9:0] ADDR_PERR_LOG = 10'h008;
  localparam logic [9:0] ADDR_COUNT_FIRST = 10'h010;

  localparam logic [23:0] ID_UPPER = 24'h524D_43;
  localparam int COUNTERS = 8;
  localparam int COUNT_LOOKUP = 0;
  localparam int COUNT_HIT = 1;
  localparam int COUNT_MISS = 2;
  localparam int COUNT_MERGE = 3;
  localparam int COUNT_FILL_DROP = 4;
  localparam int COUNT_UPD_DROP = 5;
  localparam int COUNT_PERR = 6;
  localparam int COUNT_UPD = 7;

  // run the AXI4-Lite channels on reg_clk
  logic        wr_ready_q;
  logic        wr_accept;
  logic        wr_held_q;
  logic        cmd_req_q;
  logic        bvalid_q;
  logic        slverr_q;
  logic [9:0]  cmd_addr_q;
  logic [31:0] cmd_data_q;
  logic [3:0]  cmd_strb_q;
  logic        cmd_ack;

  // Accept address and data together. The readies go to the pins from
  // their registers, so a handshake here is the one that the master sees.
  // They load low on the core reset's notice, which reaches this domain
  // a reg_clk edge before the core's registers take the reset.
  assign wr_accept = axi_awvalid & axi_wvalid & wr_ready_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      wr_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= axi_awvalid & axi_wvalid & ~wr_ready_q & ~rst_notice
                  & ~wr_held_q & ~cmd_req_q & ~bvalid_q;
    end
  end

  // The command, read data and parity log registers have no reset, so
  // their gates are not forced on in reset, where a load would change what
  // they hold.
  logic write_clock;

  rmc_clock_gate u_write_gate (
    .clk      (reg_clk),
    .enable   (wr_accept),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (write_clock)
  );

  always_ff @(posedge write_clock) begin
    cmd_addr_q <= axi_awaddr[11:2];
    cmd_data_q <= axi_wdata;
    cmd_strb_q <= axi_wstrb;
  end

  // A write held while the core reset is notified is answered SLVERR and
  // never reaches the core. A request issued without the notice is taken
  // by the core before its reset, and answered OKAY. One withdrawn by the
  // notice before the core took it (only possible in test mode, where the
  // reset has no lead) is answered SLVERR.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      wr_held_q <= 1'b0;
      cmd_req_q <= 1'b0;
      bvalid_q <= 1'b0;
      slverr_q <= 1'b0;
    end else begin
      wr_held_q <= wr_accept;
      if (wr_held_q && !rst_notice) begin
        cmd_req_q <= 1'b1;
      end else if (cmd_req_q && (cmd_ack || rst_notice)) begin
        cmd_req_q <= 1'b0;
      end
      if (wr_held_q && rst_notice) begin
        bvalid_q <= 1'b1;
        slverr_q <= 1'b1;
      end else if (cmd_req_q && (cmd_ack || rst_notice)) begin
        bvalid_q <= 1'b1;
        slverr_q <= ~cmd_ack;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign axi_awready = wr_ready_q & reg_rst_n;
  assign axi_wready = wr_ready_q & reg_rst_n;
  assign axi_bvalid = bvalid_q & reg_rst_n;
  assign axi_bresp = {slverr_q, 1'b0};

  // serve one read at a time
  logic        rd_ready_q;
  logic        rd_accept;
  logic        rvalid_q;
  logic [31:0] read_word;

  assign rd_accept = axi_arvalid & rd_ready_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      rd_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rd_ready_q <= axi_arvalid & ~rd_ready_q & ~rvalid_q;
      if (rd_accept) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  logic read_clock;

  rmc_clock_gate u_read_gate (
    .clk      (reg_clk),
    .enable   (rd_accept),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (read_clock)
  );

  always_ff @(posedge read_clock) begin
    axi_rdata <= read_word;
  end

  assign axi_arready = rd_ready_q & reg_rst_n;
  assign axi_rvalid = rvalid_q & reg_rst_n;
  assign axi_rresp = 2'b00;

  // detect a new write request in the core
  logic cmd_seen_q;
  logic cmd_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_seen_q <= 1'b0;
    end else begin
      cmd_seen_q <= cmd_req_q;
    end
  end

  assign cmd_apply = cmd_req_q & ~cmd_seen_q;
  assign cmd_ack = cmd_seen_q;

  // Register the decoded write, to keep the address compare out of the
  // configuration and parity-log paths. It takes effect on the edge after
  // cmd_seen_q rises, which is no later than the register domain can see
  // the acknowledge, so the write is applied by its response.
  logic write_ctrl;
  logic write_ctrl_q;
  logic write_base_lo_q;
  logic write_base_hi_q;
  logic write_way_mask_q;
  logic perr_clear_q;
  logic config_write_q;

  assign write_ctrl = cmd_apply & (cmd_addr_q == ADDR_CTRL);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ctrl_q <= 1'b0;
      write_base_lo_q <= 1'b0;
      write_base_hi_q <= 1'b0;
      write_way_mask_q <= 1'b0;
      perr_clear_q <= 1'b0;
      config_write_q <= 1'b0;
    end else begin
      write_ctrl_q <= write_ctrl;
      write_base_lo_q <= cmd_apply & (cmd_addr_q == ADDR_TABLE_BASE_LO);
      write_base_hi_q <= cmd_apply & (cmd_addr_q == ADDR_TABLE_BASE_HI);
      write_way_mask_q <= cmd_apply & (cmd_addr_q == ADDR_WAY_MASK);
      perr_clear_q <= cmd_apply & (cmd_addr_q == ADDR_PERR_LOG) & cmd_strb_q[3] & cmd_data_q[31];
      config_write_q <= cmd_apply & (cmd_addr_q == ADDR_CTRL
                                     || cmd_addr_q == ADDR_TABLE_BASE_LO
                                     || cmd_addr_q == ADDR_TABLE_BASE_HI
                                     || cmd_addr_q == ADDR_WAY_MASK);
    end
  end

  // gate the configuration clock to writes
  logic config_clk;

  rmc_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (config_write_q),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (config_clk)
  );

  // load the configuration by byte strobes
  logic [39:3] table_base_q;

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      table_base_q <= '0;
      cfg_way_mask <= '0;
    end else begin
      if (write_ctrl_q && cmd_strb_q[0]) begin
        cfg_enable <= cmd_data_q[0];
      end
      if (write_base_lo_q && cmd_strb_q[0]) begin
        table_base_q[7:3] <= cmd_data_q[7:3];
      end
      for (int lane = 1; lane < 4; lane++) begin
        if (write_base_lo_q && cmd_strb_q[lane]) begin
          table_base_q[8*lane +: 8] <= cmd_data_q[8*lane +: 8];
        end
      end
      if (write_base_hi_q && cmd_strb_q[0]) begin
        table_base_q[39:32] <= cmd_data_q[7:0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_way_mask_q && cmd_strb_q[lane]) begin
          cfg_way_mask[8*lane +: 8] <= cmd_data_q[8*lane +: 8];
        end
      end
    end
  end

  assign cfg_table_base = {table_base_q, 3'b000};

  // issue the commands once per write
  logic clear_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_invalidate <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      cmd_invalidate <= write_ctrl & cmd_strb_q[0] & cmd_data_q[1];
      clear_counts <= write_ctrl & cmd_strb_q[0] & cmd_data_q[2];
    end
  end

  // register events at the hub boundary
  logic [1:0]       lookup_q;
  logic [BANKS-1:0] hit_q;
  logic [BANKS-1:0] miss_q;
  logic [BANKS-1:0] merge_q;
  logic [BANKS-1:0] fill_drop_q;
  logic [BANKS-1:0] upd_drop_q;
  logic [3:0]       upd_applied_q;
  logic [BANKS-1:0] perr_valid_q;
  logic [BANKS-1:0][SET_W-1:0] perr_set_q;
  logic [BANKS-1:0][1:0] perr_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= '0;
      hit_q <= '0;
      miss_q <= '0;
      merge_q <= '0;
      fill_drop_q <= '0;
      upd_drop_q <= '0;
      upd_applied_q <= '0;
      perr_valid_q <= '0;
    end else begin
      lookup_q <= evt_lookup;
      hit_q <= evt_hit;
      miss_q <= evt_miss;
      merge_q <= evt_merge;
      fill_drop_q <= evt_fill_drop;
      upd_drop_q <= evt_upd_drop;
      upd_applied_q <= evt_upd_applied;
      perr_valid_q <= perr_valid;
    end
  end

  always_ff @(posedge clk) begin
    perr_set_q <= perr_set;
    perr_way_q <= perr_way;
  end

  // Register the number of events of each kind before adding it, to keep
  // the population count out of the counters' carry chains.
  function automatic logic [3:0] count_ones(input logic [BANKS-1:0] bits);
    count_ones = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      count_ones = count_ones + 4'(bits[bank]);
    end
  endfunction

  logic [1:0] lookup_increment_q;
  logic [3:0] increment_q [1:COUNTERS-1];
  logic [3:0] increment [COUNTERS];

  always_ff @(posedge clk) begin
    if (rst || clear_counts) begin
      lookup_increment_q <= '0;
    end else begin
      lookup_increment_q <= 2'(lookup_q[0]) + 2'(lookup_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counts) begin
      for (int index = 1; index < COUNTERS; index++) begin
        increment_q[index] <= '0;
      end
    end else begin
      increment_q[COUNT_HIT] <= count_ones(hit_q);
      increment_q[COUNT_MISS] <= count_ones(miss_q);
      increment_q[COUNT_MERGE] <= count_ones(merge_q);
      increment_q[COUNT_FILL_DROP] <= count_ones(fill_drop_q);
      increment_q[COUNT_UPD_DROP] <= count_ones(upd_drop_q);
      increment_q[COUNT_PERR] <= count_ones(perr_valid_q);
      increment_q[COUNT_UPD] <= upd_applied_q;
    end
  end

  always_comb begin
    increment[COUNT_LOOKUP] = {2'b00, lookup_increment_q};
    for (int index = 1; index < COUNTERS; index++) begin
      increment[index] = increment_q[index];
    end
  end

  logic [31:0] count_q [COUNTERS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst || clear_counts) begin
        count_q[index] <= '0;
      end else begin
        count_q[index] <= count_q[index] + 32'(increment[index]);
      end
    end
  end

  // log the first parity error, lowest bank first
  logic              perr_log_valid_q;
  logic [BANK_W-1:0] perr_log_bank_q;
  logic [SET_W-1:0]  perr_log_set_q;
  logic [1:0]        perr_log_way_q;
  logic              perr_found;
  logic [BANK_W-1:0] perr_bank;

  always_comb begin
    perr_found = 1'b0;
    perr_bank = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (perr_valid_q[bank]) begin
        perr_found = 1'b1;
        perr_bank = BANK_W'(bank);
      end
    end
  end

  // Keep a new error in the clearing cycle, so none is lost. The clear
  // only lowers the valid bit and readback masks the fields, which keeps
  // the clear, whose register sits by the AXI4-Lite pins, off their inputs.
  logic perr_capture;

  assign perr_capture = perr_found & (~perr_log_valid_q | perr_clear_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      perr_log_valid_q <= 1'b0;
    end else begin
      perr_log_valid_q <= perr_capture | (perr_log_valid_q & ~perr_clear_q);
    end
  end

  logic capture_clock;

  rmc_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (perr_capture),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    perr_log_bank_q <= perr_bank;
    perr_log_set_q <= perr_set_q[perr_bank];
    perr_log_way_q <= perr_way_q[perr_bank];
  end

  // revision, from its own cells
  logic [7:0] revision;

  rmc_revision u_revision (
    .revision(revision)
  );

  // read back the core's values on reg_clk

  logic [9:0] read_addr;

  assign read_addr = axi_araddr[11:2];

  always_comb begin
    read_word = '0;
    if (read_addr[9:3] == ADDR_COUNT_FIRST[9:3]) begin
      read_word = count_q[read_addr[2:0]];
    end else begin
      case (read_addr)
        ADDR_ID: read_word = {ID_UPPER, revision};
        ADDR_CTRL: read_word[0] = cfg_enable;
        ADDR_STATUS: read_word[2:0] = {stat_invalidating, stat_init_done, stat_open};
        ADDR_TABLE_BASE_LO: read_word = cfg_table_base[31:0];
        ADDR_TABLE_BASE_HI: read_word[7:0] = cfg_table_base[39:32];
        ADDR_WAY_MASK: read_word = cfg_way_mask;
        ADDR_UPD_SEQ: read_word[8:0] = {upd_seq_valid, 4'b0000, upd_seq};
        ADDR_PERR_LOG: begin
          if (perr_log_valid_q) begin
            read_word = {1'b1, 18'b0, perr_log_bank_q, perr_log_set_q, perr_log_way_q};
          end
        end
        default: read_word = '0;
      endcase
    end
  end

endmodule
