// Remap cache top level

module rmc_top
  import rmc_pkg::*;
(
  // clocks, resets and test
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 16 to 19 are stitched in the layout, so their inputs have no
  // load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  // request ports
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [28:0] req0_page,
  input  logic [11:0] req0_tag,
  input  logic [6:0]  req0_opcode,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [28:0] req1_page,
  input  logic [11:0] req1_tag,
  input  logic [6:0]  req1_opcode,

  // response ports
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [63:0] rsp0_data,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [63:0] rsp1_data,

  // table port
  output logic        tbl_req_valid,
  input  logic        tbl_req_ready,
  output logic [39:0] tbl_req_addr,
  input  logic        tbl_fill_valid,
  output logic        tbl_fill_ready,
  input  logic [63:0] tbl_fill_data,

  // update port
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [63:0] upd_data,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  localparam int ANSWER_W = OPCODE_W + TAG_W + ENTRY_W;

  // ---------------------------------------------------------------
  // resets

  logic rst;
  logic rst_notice;
  logic reg_rst;

  // the register domain sees the core reset two clk edges ahead of the core
  rmc_reset_sync #(
    .LEAD (2)
  ) u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_notice (rst_notice)
  );

  rmc_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .test_mode  (test_mode),
    .rst        (reg_rst),
    // verilator lint_off PINCONNECTEMPTY
    .rst_notice ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // ---------------------------------------------------------------
  // signals

  // configuration and status
  logic                           cfg_enable;
  logic [ADDR_W-1:0]              cfg_table_base;
  logic [4*BANKS-1:0]             cfg_way_mask;
  logic                           cmd_invalidate;
  logic                           stat_open;
  logic                           stat_init_done;
  logic                           stat_invalidating;
  logic                           upd_hold;
  logic [3:0]                     upd_hold_row;
  logic [1:0]                     evt_lookup;
  logic [SEQ_W-1:0]               upd_seq;
  logic                           upd_seq_valid;
  logic [3:0]                     evt_upd_applied;

  // ingress to dispatch
  logic [1:0]                     push;
  logic [1:0]                     pop;
  logic                           open_next;
  logic [1:0]                     credit_room;
  logic [1:0]                     bank_room;
  logic [1:0][1:0]                entry_valid;
  logic [1:0][1:0][PAGE_W-1:0]    entry_page;
  logic [1:0][BANK_W-1:0]         head_bank;
  logic [1:0][TAG_W-1:0]          head_tag;
  logic [1:0][OPCODE_W-1:0]       head_opcode;

  // dispatch to the rows
  logic [1:0][BANKS-1:0]          lane_valid;
  logic [1:0][PAGE_W-1:0]         lane_page;
  logic [1:0][TAG_W-1:0]          lane_tag;
  logic [1:0][OPCODE_W-1:0]       lane_opcode;
  logic [BANKS-1:0]               rel_grant;
  logic                           rel_grant_port;
  logic [BANKS-1:0]               treq_grant;
  logic                           sweep_start;

  // egress to dispatch
  logic [1:0]                     credit_hit;
  logic [1:0]                     credit_park;
  logic [1:0]                     starve;
  logic [1:0]                     rel_taken;
  logic [1:0]                     rsp_held;
  logic [1:0]                     ans_enter_hit;
  logic [1:0]                     ans_enter_rel;
  logic [1:0]                     ans_leave_hit;
  logic [1:0]                     ans_leave_rel;

  // fills and updates to the rows
  logic                           fill_valid;
  logic [BANK_W-1:0]              fill_bank;
  logic [PAGE_W-1:0]              fill_page;
  logic [ENTRY_W-1:0]             fill_entry;
  logic                           upd_out_valid;
  logic [BANK_W-1:0]              upd_out_bank;
  logic [PAGE_W-1:0]              upd_out_page;
  logic [ENTRY_W-1:0]             upd_out_entry;

  // row returns
  logic [3:0][1:0][1:0]           row_hit;
  logic [3:0][1:0]                row_park;
  logic [3:0][1:0][1:0]           row_lead;
  logic [3:0][1:0][ANSWER_W-1:0]  row_answer;
  logic [3:0][1:0]                row_rel_valid;
  logic [3:0][1:0]                row_rel_side;
  logic [3:0][1:0][ANSWER_W-1:0]  row_rel_answer;
  logic [3:0]                     row_treq_valid;
  logic [3:0][PAGE_W-1:0]         row_treq_page;

  // row returns merged for the hub
  logic [1:0]                     release_valid;
  logic [ANSWER_W-1:0]            release_answer;
  logic                           treq_ret_valid;
  logic [PAGE_W-1:0]              treq_ret_page;
  logic [1:0][3:0][1:0]           port_hit;
  logic [1:0][3:0]                port_park;
  logic [1:0][BANKS-1:0]          port_bank_hit;
  logic [1:0][BANKS-1:0]          port_bank_release;
  logic [1:0][BANKS-1:0]          port_bank_lead;

  // row status taps
  logic [BANKS-1:0]               tap_hold;
  logic [BANKS-1:0]               tap_ready;
  logic [BANKS-1:0]               tap_idle;
  logic [BANKS-1:0][1:0]          tap_rel_pending;
  logic [BANKS-1:0]               tap_treq_pending;
  logic [BANKS-1:0]               tap_fill_done;
  logic [BANKS-1:0]               tap_fill_drop;
  logic [BANKS-1:0]               tap_upd_done;
  logic [BANKS-1:0]               tap_upd_drop;
  logic [BANKS-1:0]               tap_perr_valid;
  logic [BANKS-1:0][SET_W-1:0]    tap_perr_set;
  logic [BANKS-1:0][1:0]          tap_perr_way;
  logic [BANKS-1:0]               tap_evt_hit;
  logic [BANKS-1:0]               tap_evt_miss;
  logic [BANKS-1:0]               tap_evt_merge;

  // bank pins
  logic [15:0]                    scan_head_q;
  logic [15:0]                    scan_tail_q;
  logic [15:0]                    bank_scan_out;
  logic [3:0]                     bank_rst;
  logic [BANKS-1:0][3:0]          bank_way_mask;
  logic [3:0]                     bank_sweep_start;
  logic [3:0][1:0]                bank_rsp_held;
  logic [BANKS-1:0]               lkp_valid;
  logic [BANKS-1:0]               lkp_port;
  logic [BANKS-1:0][PAGE_W-1:0]   lkp_page;
  logic [BANKS-1:0][TAG_W-1:0]    lkp_tag;
  logic [BANKS-1:0][OPCODE_W-1:0] lkp_opcode;
  logic [BANKS-1:0]               res_valid;
  logic [BANKS-1:0]               res_port;
  logic [BANKS-1:0]               res_hit;
  logic [BANKS-1:0]               res_merge;
  logic [BANKS-1:0][TAG_W-1:0]    res_tag;
  logic [BANKS-1:0][OPCODE_W-1:0] res_opcode;
  logic [BANKS-1:0][ENTRY_W-1:0]  res_entry;
  logic [BANKS-1:0]               bank_rel_grant;
  logic [3:0]                     bank_rel_grant_port;
  logic [BANKS-1:0]               rel_valid;
  logic [BANKS-1:0]               rel_port;
  logic [BANKS-1:0][TAG_W-1:0]    rel_tag;
  logic [BANKS-1:0][OPCODE_W-1:0] rel_opcode;
  logic [BANKS-1:0][ENTRY_W-1:0]  rel_entry;
  logic [BANKS-1:0][1:0]          rel_pending;
  logic [BANKS-1:0]               bank_treq_grant;
  logic [BANKS-1:0]               treq_valid;
  logic [BANKS-1:0][PAGE_W-1:0]   treq_page;
  logic [BANKS-1:0]               treq_pending;
  logic [BANKS-1:0]               bank_fill_valid;
  logic [3:0][PAGE_W-1:0]         bank_fill_page;
  logic [3:0][ENTRY_W-1:0]        bank_fill_entry;
  logic [BANKS-1:0]               fill_done;
  logic [BANKS-1:0]               fill_drop;
  logic [BANKS-1:0]               bank_upd_valid;
  logic [3:0][PAGE_W-1:0]         bank_upd_page;
  logic [3:0][ENTRY_W-1:0]        bank_upd_entry;
  logic [BANKS-1:0]               upd_done;
  logic [BANKS-1:0]               upd_drop;
  logic [BANKS-1:0]               hold;
  logic [BANKS-1:0]               ready;
  logic [BANKS-1:0]               idle;
  logic [BANKS-1:0]               perr_valid;
  logic [BANKS-1:0][SET_W-1:0]    perr_set;
  logic [BANKS-1:0][1:0]          perr_way;
  logic [BANKS-1:0]               evt_hit;
  logic [BANKS-1:0]               evt_miss;
  logic [BANKS-1:0]               evt_merge;

  // ---------------------------------------------------------------
  // request ports and dispatch

  rmc_ingress u_ingress0 (
    .clk         (clk),
    .rst         (rst),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (req0_valid),
    .req_ready   (req0_ready),
    .req_page    (req0_page),
    .req_tag     (req0_tag),
    .req_opcode  (req0_opcode),
    .open_next   (open_next),
    .credit_room (credit_room[0]),
    .bank_room   (bank_room[0]),
    .pop         (pop[0]),
    .push        (push[0]),
    .entry_valid (entry_valid[0]),
    .entry_page  (entry_page[0]),
    .head_bank   (head_bank[0]),
    .head_tag    (head_tag[0]),
    .head_opcode (head_opcode[0])
  );

  rmc_ingress u_ingress1 (
    .clk         (clk),
    .rst         (rst),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (req1_valid),
    .req_ready   (req1_ready),
    .req_page    (req1_page),
    .req_tag     (req1_tag),
    .req_opcode  (req1_opcode),
    .open_next   (open_next),
    .credit_room (credit_room[1]),
    .bank_room   (bank_room[1]),
    .pop         (pop[1]),
    .push        (push[1]),
    .entry_valid (entry_valid[1]),
    .entry_page  (entry_page[1]),
    .head_bank   (head_bank[1]),
    .head_tag    (head_tag[1]),
    .head_opcode (head_opcode[1])
  );

  rmc_dispatch u_dispatch (
    .clk               (clk),
    .rst               (rst),
    .cfg_enable        (cfg_enable),
    .cmd_invalidate    (cmd_invalidate),
    .push              (push),
    .entry_valid       (entry_valid),
    .entry_page        (entry_page),
    .head_bank         (head_bank),
    .head_tag          (head_tag),
    .head_opcode       (head_opcode),
    .pop               (pop),
    .open_next         (open_next),
    .credit_room       (credit_room),
    .bank_room         (bank_room),
    .bank_hold         (tap_hold),
    .bank_ready        (tap_ready),
    .bank_idle         (tap_idle),
    .bank_rel_pending  (tap_rel_pending),
    .credit_hit        (credit_hit),
    .credit_park       (credit_park),
    .starve            (starve),
    .rel_taken         (rel_taken),
    .rel_arrived       (release_valid),
    .bank_hit          (port_bank_hit),
    .bank_release      (port_bank_release),
    .bank_lead         (port_bank_lead),
    .lane_valid        (lane_valid),
    .lane_page         (lane_page),
    .lane_tag          (lane_tag),
    .lane_opcode       (lane_opcode),
    .rel_grant         (rel_grant),
    .rel_grant_port    (rel_grant_port),
    .sweep_start       (sweep_start),
    .stat_open         (stat_open),
    .stat_init_done    (stat_init_done),
    .stat_invalidating (stat_invalidating),
    .upd_hold          (upd_hold),
    .evt_lookup        (evt_lookup)
  );

  // ---------------------------------------------------------------
  // row taps

  rmc_spine_row #(
    .ROW (0)
  ) u_row0 (
    .clk                 (clk),
    .rst                 (rst),
    .upd_hold_in         (upd_hold),
    .upd_hold_out        (upd_hold_row[0]),
    .lane_valid          ({lane_valid[1][1:0], lane_valid[0][1:0]}),
    .lane_page           (lane_page),
    .lane_tag            (lane_tag),
    .lane_opcode         (lane_opcode),
    .way_mask            (cfg_way_mask[7:0]),
    .sweep_start         (sweep_start),
    .rsp_held            (rsp_held),
    .rel_grant           (rel_grant[1:0]),
    .rel_grant_port      (rel_grant_port),
    .treq_grant          (treq_grant[1:0]),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_page           (fill_page),
    .fill_entry          (fill_entry),
    .upd_valid           (upd_out_valid),
    .upd_bank            (upd_out_bank),
    .upd_page            (upd_out_page),
    .upd_entry           (upd_out_entry),
    .ret_hit             (row_hit[0]),
    .ret_park            (row_park[0]),
    .ret_lead            (row_lead[0]),
    .ret_answer          (row_answer[0]),
    .ret_rel_valid       (row_rel_valid[0]),
    .ret_rel_side        (row_rel_side[0]),
    .ret_rel_answer      (row_rel_answer[0]),
    .ret_treq_valid      (row_treq_valid[0]),
    .ret_treq_page       (row_treq_page[0]),
    .tap_hold            (tap_hold[1:0]),
    .tap_ready           (tap_ready[1:0]),
    .tap_idle            (tap_idle[1:0]),
    .tap_rel_pending     (tap_rel_pending[1:0]),
    .tap_treq_pending    (tap_treq_pending[1:0]),
    .tap_fill_done       (tap_fill_done[1:0]),
    .tap_fill_drop       (tap_fill_drop[1:0]),
    .tap_upd_done        (tap_upd_done[1:0]),
    .tap_upd_drop        (tap_upd_drop[1:0]),
    .tap_perr_valid      (tap_perr_valid[1:0]),
    .tap_perr_set        (tap_perr_set[1:0]),
    .tap_perr_way        (tap_perr_way[1:0]),
    .tap_evt_hit         (tap_evt_hit[1:0]),
    .tap_evt_miss        (tap_evt_miss[1:0]),
    .tap_evt_merge       (tap_evt_merge[1:0]),
    .bank_rst            (bank_rst[0]),
    .bank_way_mask       (bank_way_mask[1:0]),
    .bank_sweep_start    (bank_sweep_start[0]),
    .bank_rsp_held       (bank_rsp_held[0]),
    .bank_lkp_valid      (lkp_valid[1:0]),
    .bank_lkp_port       (lkp_port[1:0]),
    .bank_lkp_page       (lkp_page[1:0]),
    .bank_lkp_tag        (lkp_tag[1:0]),
    .bank_lkp_opcode     (lkp_opcode[1:0]),
    .bank_res_valid      (res_valid[1:0]),
    .bank_res_port       (res_port[1:0]),
    .bank_res_hit        (res_hit[1:0]),
    .bank_res_merge      (res_merge[1:0]),
    .bank_res_tag        (res_tag[1:0]),
    .bank_res_opcode     (res_opcode[1:0]),
    .bank_res_entry      (res_entry[1:0]),
    .bank_rel_grant      (bank_rel_grant[1:0]),
    .bank_rel_grant_port (bank_rel_grant_port[0]),
    .bank_rel_valid      (rel_valid[1:0]),
    .bank_rel_port       (rel_port[1:0]),
    .bank_rel_tag        (rel_tag[1:0]),
    .bank_rel_opcode     (rel_opcode[1:0]),
    .bank_rel_entry      (rel_entry[1:0]),
    .bank_rel_pending    (rel_pending[1:0]),
    .bank_treq_grant     (bank_treq_grant[1:0]),
    .bank_treq_valid     (treq_valid[1:0]),
    .bank_treq_page      (treq_page[1:0]),
    .bank_treq_pending   (treq_pending[1:0]),
    .bank_fill_valid     (bank_fill_valid[1:0]),
    .bank_fill_page      (bank_fill_page[0]),
    .bank_fill_entry     (bank_fill_entry[0]),
    .bank_fill_done      (fill_done[1:0]),
    .bank_fill_drop      (fill_drop[1:0]),
    .bank_upd_valid      (bank_upd_valid[1:0]),
    .bank_upd_page       (bank_upd_page[0]),
    .bank_upd_entry      (bank_upd_entry[0]),
    .bank_upd_done       (upd_done[1:0]),
    .bank_upd_drop       (upd_drop[1:0]),
    .bank_hold           (hold[1:0]),
    .bank_ready          (ready[1:0]),
    .bank_idle           (idle[1:0]),
    .bank_perr_valid     (perr_valid[1:0]),
    .bank_perr_set       (perr_set[1:0]),
    .bank_perr_way       (perr_way[1:0]),
    .bank_evt_hit        (evt_hit[1:0]),
    .bank_evt_miss       (evt_miss[1:0]),
    .bank_evt_merge      (evt_merge[1:0])
  );

  rmc_spine_row #(
    .ROW (1)
  ) u_row1 (
    .clk                 (clk),
    .rst                 (rst),
    .upd_hold_in         (upd_hold_row[0]),
    .upd_hold_out        (upd_hold_row[1]),
    .lane_valid          ({lane_valid[1][3:2], lane_valid[0][3:2]}),
    .lane_page           (lane_page),
    .lane_tag            (lane_tag),
    .lane_opcode         (lane_opcode),
    .way_mask            (cfg_way_mask[15:8]),
    .sweep_start         (sweep_start),
    .rsp_held            (rsp_held),
    .rel_grant           (rel_grant[3:2]),
    .rel_grant_port      (rel_grant_port),
    .treq_grant          (treq_grant[3:2]),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_page           (fill_page),
    .fill_entry          (fill_entry),
    .upd_valid           (upd_out_valid),
    .upd_bank            (upd_out_bank),
    .upd_page            (upd_out_page),
    .upd_entry           (upd_out_entry),
    .ret_hit             (row_hit[1]),
    .ret_park            (row_park[1]),
    .ret_lead            (row_lead[1]),
    .ret_answer          (row_answer[1]),
    .ret_rel_valid       (row_rel_valid[1]),
    .ret_rel_side        (row_rel_side[1]),
    .ret_rel_answer      (row_rel_answer[1]),
    .ret_treq_valid      (row_treq_valid[1]),
    .ret_treq_page       (row_treq_page[1]),
    .tap_hold            (tap_hold[3:2]),
    .tap_ready           (tap_ready[3:2]),
    .tap_idle            (tap_idle[3:2]),
    .tap_rel_pending     (tap_rel_pending[3:2]),
    .tap_treq_pending    (tap_treq_pending[3:2]),
    .tap_fill_done       (tap_fill_done[3:2]),
    .tap_fill_drop       (tap_fill_drop[3:2]),
    .tap_upd_done        (tap_upd_done[3:2]),
    .tap_upd_drop        (tap_upd_drop[3:2]),
    .tap_perr_valid      (tap_perr_valid[3:2]),
    .tap_perr_set        (tap_perr_set[3:2]),
    .tap_perr_way        (tap_perr_way[3:2]),
    .tap_evt_hit         (tap_evt_hit[3:2]),
    .tap_evt_miss        (tap_evt_miss[3:2]),
    .tap_evt_merge       (tap_evt_merge[3:2]),
    .bank_rst            (bank_rst[1]),
    .bank_way_mask       (bank_way_mask[3:2]),
    .bank_sweep_start    (bank_sweep_start[1]),
    .bank_rsp_held       (bank_rsp_held[1]),
    .bank_lkp_valid      (lkp_valid[3:2]),
    .bank_lkp_port       (lkp_port[3:2]),
    .bank_lkp_page       (lkp_page[3:2]),
    .bank_lkp_tag        (lkp_tag[3:2]),
    .bank_lkp_opcode     (lkp_opcode[3:2]),
    .bank_res_valid      (res_valid[3:2]),
    .bank_res_port       (res_port[3:2]),
    .bank_res_hit        (res_hit[3:2]),
    .bank_res_merge      (res_merge[3:2]),
    .bank_res_tag        (res_tag[3:2]),
    .bank_res_opcode     (res_opcode[3:2]),
    .bank_res_entry      (res_entry[3:2]),
    .bank_rel_grant      (bank_rel_grant[3:2]),
    .bank_rel_grant_port (bank_rel_grant_port[1]),
    .bank_rel_valid      (rel_valid[3:2]),
    .bank_rel_port       (rel_port[3:2]),
    .bank_rel_tag        (rel_tag[3:2]),
    .bank_rel_opcode     (rel_opcode[3:2]),
    .bank_rel_entry      (rel_entry[3:2]),
    .bank_rel_pending    (rel_pending[3:2]),
    .bank_treq_grant     (bank_treq_grant[3:2]),
    .bank_treq_valid     (treq_valid[3:2]),
    .bank_treq_page      (treq_page[3:2]),
    .bank_treq_pending   (treq_pending[3:2]),
    .bank_fill_valid     (bank_fill_valid[3:2]),
    .bank_fill_page      (bank_fill_page[1]),
    .bank_fill_entry     (bank_fill_entry[1]),
    .bank_fill_done      (fill_done[3:2]),
    .bank_fill_drop      (fill_drop[3:2]),
    .bank_upd_valid      (bank_upd_valid[3:2]),
    .bank_upd_page       (bank_upd_page[1]),
    .bank_upd_entry      (bank_upd_entry[1]),
    .bank_upd_done       (upd_done[3:2]),
    .bank_upd_drop       (upd_drop[3:2]),
    .bank_hold           (hold[3:2]),
    .bank_ready          (ready[3:2]),
    .bank_idle           (idle[3:2]),
    .bank_perr_valid     (perr_valid[3:2]),
    .bank_perr_set       (perr_set[3:2]),
    .bank_perr_way       (perr_way[3:2]),
    .bank_evt_hit        (evt_hit[3:2]),
    .bank_evt_miss       (evt_miss[3:2]),
    .bank_evt_merge      (evt_merge[3:2])
  );

  rmc_spine_row #(
    .ROW (2)
  ) u_row2 (
    .clk                 (clk),
    .rst                 (rst),
    .upd_hold_in         (upd_hold_row[1]),
    .upd_hold_out        (upd_hold_row[2]),
    .lane_valid          ({lane_valid[1][5:4], lane_valid[0][5:4]}),
    .lane_page           (lane_page),
    .lane_tag            (lane_tag),
    .lane_opcode         (lane_opcode),
    .way_mask            (cfg_way_mask[23:16]),
    .sweep_start         (sweep_start),
    .rsp_held            (rsp_held),
    .rel_grant           (rel_grant[5:4]),
    .rel_grant_port      (rel_grant_port),
    .treq_grant          (treq_grant[5:4]),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_page           (fill_page),
    .fill_entry          (fill_entry),
    .upd_valid           (upd_out_valid),
    .upd_bank            (upd_out_bank),
    .upd_page            (upd_out_page),
    .upd_entry           (upd_out_entry),
    .ret_hit             (row_hit[2]),
    .ret_park            (row_park[2]),
    .ret_lead            (row_lead[2]),
    .ret_answer          (row_answer[2]),
    .ret_rel_valid       (row_rel_valid[2]),
    .ret_rel_side        (row_rel_side[2]),
    .ret_rel_answer      (row_rel_answer[2]),
    .ret_treq_valid      (row_treq_valid[2]),
    .ret_treq_page       (row_treq_page[2]),
    .tap_hold            (tap_hold[5:4]),
    .tap_ready           (tap_ready[5:4]),
    .tap_idle            (tap_idle[5:4]),
    .tap_rel_pending     (tap_rel_pending[5:4]),
    .tap_treq_pending    (tap_treq_pending[5:4]),
    .tap_fill_done       (tap_fill_done[5:4]),
    .tap_fill_drop       (tap_fill_drop[5:4]),
    .tap_upd_done        (tap_upd_done[5:4]),
    .tap_upd_drop        (tap_upd_drop[5:4]),
    .tap_perr_valid      (tap_perr_valid[5:4]),
    .tap_perr_set        (tap_perr_set[5:4]),
    .tap_perr_way        (tap_perr_way[5:4]),
    .tap_evt_hit         (tap_evt_hit[5:4]),
    .tap_evt_miss        (tap_evt_miss[5:4]),
    .tap_evt_merge       (tap_evt_merge[5:4]),
    .bank_rst            (bank_rst[2]),
    .bank_way_mask       (bank_way_mask[5:4]),
    .bank_sweep_start    (bank_sweep_start[2]),
    .bank_rsp_held       (bank_rsp_held[2]),
    .bank_lkp_valid      (lkp_valid[5:4]),
    .bank_lkp_port       (lkp_port[5:4]),
    .bank_lkp_page       (lkp_page[5:4]),
    .bank_lkp_tag        (lkp_tag[5:4]),
    .bank_lkp_opcode     (lkp_opcode[5:4]),
    .bank_res_valid      (res_valid[5:4]),
    .bank_res_port       (res_port[5:4]),
    .bank_res_hit        (res_hit[5:4]),
    .bank_res_merge      (res_merge[5:4]),
    .bank_res_tag        (res_tag[5:4]),
    .bank_res_opcode     (res_opcode[5:4]),
    .bank_res_entry      (res_entry[5:4]),
    .bank_rel_grant      (bank_rel_grant[5:4]),
    .bank_rel_grant_port (bank_rel_grant_port[2]),
    .bank_rel_valid      (rel_valid[5:4]),
    .bank_rel_port       (rel_port[5:4]),
    .bank_rel_tag        (rel_tag[5:4]),
    .bank_rel_opcode     (rel_opcode[5:4]),
    .bank_rel_entry      (rel_entry[5:4]),
    .bank_rel_pending    (rel_pending[5:4]),
    .bank_treq_grant     (bank_treq_grant[5:4]),
    .bank_treq_valid     (treq_valid[5:4]),
    .bank_treq_page      (treq_page[5:4]),
    .bank_treq_pending   (treq_pending[5:4]),
    .bank_fill_valid     (bank_fill_valid[5:4]),
    .bank_fill_page      (bank_fill_page[2]),
    .bank_fill_entry     (bank_fill_entry[2]),
    .bank_fill_done      (fill_done[5:4]),
    .bank_fill_drop      (fill_drop[5:4]),
    .bank_upd_valid      (bank_upd_valid[5:4]),
    .bank_upd_page       (bank_upd_page[2]),
    .bank_upd_entry      (bank_upd_entry[2]),
    .bank_upd_done       (upd_done[5:4]),
    .bank_upd_drop       (upd_drop[5:4]),
    .bank_hold           (hold[5:4]),
    .bank_ready          (ready[5:4]),
    .bank_idle           (idle[5:4]),
    .bank_perr_valid     (perr_valid[5:4]),
    .bank_perr_set       (perr_set[5:4]),
    .bank_perr_way       (perr_way[5:4]),
    .bank_evt_hit        (evt_hit[5:4]),
    .bank_evt_miss       (evt_miss[5:4]),
    .bank_evt_merge      (evt_merge[5:4])
  );

  rmc_spine_row #(
    .ROW (3)
  ) u_row3 (
    .clk                 (clk),
    .rst                 (rst),
    .upd_hold_in         (upd_hold_row[2]),
    .upd_hold_out        (upd_hold_row[3]),
    .lane_valid          ({lane_valid[1][7:6], lane_valid[0][7:6]}),
    .lane_page           (lane_page),
    .lane_tag            (lane_tag),
    .lane_opcode         (lane_opcode),
    .way_mask            (cfg_way_mask[31:24]),
    .sweep_start         (sweep_start),
    .rsp_held            (rsp_held),
    .rel_grant           (rel_grant[7:6]),
    .rel_grant_port      (rel_grant_port),
    .treq_grant          (treq_grant[7:6]),
    .fill_valid          (fill_valid),
    .fill_bank           (fill_bank),
    .fill_page           (fill_page),
    .fill_entry          (fill_entry),
    .upd_valid           (upd_out_valid),
    .upd_bank            (upd_out_bank),
    .upd_page            (upd_out_page),
    .upd_entry           (upd_out_entry),
    .ret_hit             (row_hit[3]),
    .ret_park            (row_park[3]),
    .ret_lead            (row_lead[3]),
    .ret_answer          (row_answer[3]),
    .ret_rel_valid       (row_rel_valid[3]),
    .ret_rel_side        (row_rel_side[3]),
    .ret_rel_answer      (row_rel_answer[3]),
    .ret_treq_valid      (row_treq_valid[3]),
    .ret_treq_page       (row_treq_page[3]),
    .tap_hold            (tap_hold[7:6]),
    .tap_ready           (tap_ready[7:6]),
    .tap_idle            (tap_idle[7:6]),
    .tap_rel_pending     (tap_rel_pending[7:6]),
    .tap_treq_pending    (tap_treq_pending[7:6]),
    .tap_fill_done       (tap_fill_done[7:6]),
    .tap_fill_drop       (tap_fill_drop[7:6]),
    .tap_upd_done        (tap_upd_done[7:6]),
    .tap_upd_drop        (tap_upd_drop[7:6]),
    .tap_perr_valid      (tap_perr_valid[7:6]),
    .tap_perr_set        (tap_perr_set[7:6]),
    .tap_perr_way        (tap_perr_way[7:6]),
    .tap_evt_hit         (tap_evt_hit[7:6]),
    .tap_evt_miss        (tap_evt_miss[7:6]),
    .tap_evt_merge       (tap_evt_merge[7:6]),
    .bank_rst            (bank_rst[3]),
    .bank_way_mask       (bank_way_mask[7:6]),
    .bank_sweep_start    (bank_sweep_start[3]),
    .bank_rsp_held       (bank_rsp_held[3]),
    .bank_lkp_valid      (lkp_valid[7:6]),
    .bank_lkp_port       (lkp_port[7:6]),
    .bank_lkp_page       (lkp_page[7:6]),
    .bank_lkp_tag        (lkp_tag[7:6]),
    .bank_lkp_opcode     (lkp_opcode[7:6]),
    .bank_res_valid      (res_valid[7:6]),
    .bank_res_port       (res_port[7:6]),
    .bank_res_hit        (res_hit[7:6]),
    .bank_res_merge      (res_merge[7:6]),
    .bank_res_tag        (res_tag[7:6]),
    .bank_res_opcode     (res_opcode[7:6]),
    .bank_res_entry      (res_entry[7:6]),
    .bank_rel_grant      (bank_rel_grant[7:6]),
    .bank_rel_grant_port (bank_rel_grant_port[3]),
    .bank_rel_valid      (rel_valid[7:6]),
    .bank_rel_port       (rel_port[7:6]),
    .bank_rel_tag        (rel_tag[7:6]),
    .bank_rel_opcode     (rel_opcode[7:6]),
    .bank_rel_entry      (rel_entry[7:6]),
    .bank_rel_pending    (rel_pending[7:6]),
    .bank_treq_grant     (bank_treq_grant[7:6]),
    .bank_treq_valid     (treq_valid[7:6]),
    .bank_treq_page      (treq_page[7:6]),
    .bank_treq_pending   (treq_pending[7:6]),
    .bank_fill_valid     (bank_fill_valid[7:6]),
    .bank_fill_page      (bank_fill_page[3]),
    .bank_fill_entry     (bank_fill_entry[3]),
    .bank_fill_done      (fill_done[7:6]),
    .bank_fill_drop      (fill_drop[7:6]),
    .bank_upd_valid      (bank_upd_valid[7:6]),
    .bank_upd_page       (bank_upd_page[3]),
    .bank_upd_entry      (bank_upd_entry[3]),
    .bank_upd_done       (upd_done[7:6]),
    .bank_upd_drop       (upd_drop[7:6]),
    .bank_hold           (hold[7:6]),
    .bank_ready          (ready[7:6]),
    .bank_idle           (idle[7:6]),
    .bank_perr_valid     (perr_valid[7:6]),
    .bank_perr_set       (perr_set[7:6]),
    .bank_perr_way       (perr_way[7:6]),
    .bank_evt_hit        (evt_hit[7:6]),
    .bank_evt_miss       (evt_miss[7:6]),
    .bank_evt_merge      (evt_merge[7:6])
  );

  // ---------------------------------------------------------------
  // banks

  // The merge flag of a result tells the dispatch which misses led a new
  // group; each bank counts merges for the registers on evt_merge.
  /* verilator lint_off PINCONNECTEMPTY */
  rmc_bank u_bank0 (
    .clk            (clk),
    .rst            (bank_rst[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[1:0]),
    .scan_out       (bank_scan_out[1:0]),
    .lkp_valid      (lkp_valid[0]),
    .lkp_port       (lkp_port[0]),
    .lkp_page       (lkp_page[0]),
    .lkp_tag        (lkp_tag[0]),
    .lkp_opcode     (lkp_opcode[0]),
    .res_valid      (res_valid[0]),
    .res_port       (res_port[0]),
    .res_hit        (res_hit[0]),
    .res_merge      (res_merge[0]),
    .res_tag        (res_tag[0]),
    .res_opcode     (res_opcode[0]),
    .res_entry      (res_entry[0]),
    .rel_grant      (bank_rel_grant[0]),
    .rel_grant_port (bank_rel_grant_port[0]),
    .rel_valid      (rel_valid[0]),
    .rel_port       (rel_port[0]),
    .rel_tag        (rel_tag[0]),
    .rel_opcode     (rel_opcode[0]),
    .rel_entry      (rel_entry[0]),
    .rel_pending    (rel_pending[0]),
    .rsp_held       (bank_rsp_held[0]),
    .treq_grant     (bank_treq_grant[0]),
    .treq_valid     (treq_valid[0]),
    .treq_page      (treq_page[0]),
    .treq_pending   (treq_pending[0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_page      (bank_fill_page[0]),
    .fill_entry     (bank_fill_entry[0]),
    .fill_done      (fill_done[0]),
    .fill_drop      (fill_drop[0]),
    .upd_valid      (bank_upd_valid[0]),
    .upd_page       (bank_upd_page[0]),
    .upd_entry      (bank_upd_entry[0]),
    .upd_done       (upd_done[0]),
    .upd_drop       (upd_drop[0]),
    .way_mask       (bank_way_mask[0]),
    .sweep_start    (bank_sweep_start[0]),
    .hold           (hold[0]),
    .ready          (ready[0]),
    .idle           (idle[0]),
    .perr_valid     (perr_valid[0]),
    .perr_set       (perr_set[0]),
    .perr_way       (perr_way[0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0]),
    .evt_merge      (evt_merge[0])
  );

  rmc_bank u_bank1 (
    .clk            (clk),
    .rst            (bank_rst[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[3:2]),
    .scan_out       (bank_scan_out[3:2]),
    .lkp_valid      (lkp_valid[1]),
    .lkp_port       (lkp_port[1]),
    .lkp_page       (lkp_page[1]),
    .lkp_tag        (lkp_tag[1]),
    .lkp_opcode     (lkp_opcode[1]),
    .res_valid      (res_valid[1]),
    .res_port       (res_port[1]),
    .res_hit        (res_hit[1]),
    .res_merge      (res_merge[1]),
    .res_tag        (res_tag[1]),
    .res_opcode     (res_opcode[1]),
    .res_entry      (res_entry[1]),
    .rel_grant      (bank_rel_grant[1]),
    .rel_grant_port (bank_rel_grant_port[0]),
    .rel_valid      (rel_valid[1]),
    .rel_port       (rel_port[1]),
    .rel_tag        (rel_tag[1]),
    .rel_opcode     (rel_opcode[1]),
    .rel_entry      (rel_entry[1]),
    .rel_pending    (rel_pending[1]),
    .rsp_held       (bank_rsp_held[0]),
    .treq_grant     (bank_treq_grant[1]),
    .treq_valid     (treq_valid[1]),
    .treq_page      (treq_page[1]),
    .treq_pending   (treq_pending[1]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_page      (bank_fill_page[0]),
    .fill_entry     (bank_fill_entry[0]),
    .fill_done      (fill_done[1]),
    .fill_drop      (fill_drop[1]),
    .upd_valid      (bank_upd_valid[1]),
    .upd_page       (bank_upd_page[0]),
    .upd_entry      (bank_upd_entry[0]),
    .upd_done       (upd_done[1]),
    .upd_drop       (upd_drop[1]),
    .way_mask       (bank_way_mask[1]),
    .sweep_start    (bank_sweep_start[0]),
    .hold           (hold[1]),
    .ready          (ready[1]),
    .idle           (idle[1]),
    .perr_valid     (perr_valid[1]),
    .perr_set       (perr_set[1]),
    .perr_way       (perr_way[1]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1]),
    .evt_merge      (evt_merge[1])
  );

  rmc_bank u_bank2 (
    .clk            (clk),
    .rst            (bank_rst[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[5:4]),
    .scan_out       (bank_scan_out[5:4]),
    .lkp_valid      (lkp_valid[2]),
    .lkp_port       (lkp_port[2]),
    .lkp_page       (lkp_page[2]),
    .lkp_tag        (lkp_tag[2]),
    .lkp_opcode     (lkp_opcode[2]),
    .res_valid      (res_valid[2]),
    .res_port       (res_port[2]),
    .res_hit        (res_hit[2]),
    .res_merge      (res_merge[2]),
    .res_tag        (res_tag[2]),
    .res_opcode     (res_opcode[2]),
    .res_entry      (res_entry[2]),
    .rel_grant      (bank_rel_grant[2]),
    .rel_grant_port (bank_rel_grant_port[1]),
    .rel_valid      (rel_valid[2]),
    .rel_port       (rel_port[2]),
    .rel_tag        (rel_tag[2]),
    .rel_opcode     (rel_opcode[2]),
    .rel_entry      (rel_entry[2]),
    .rel_pending    (rel_pending[2]),
    .rsp_held       (bank_rsp_held[1]),
    .treq_grant     (bank_treq_grant[2]),
    .treq_valid     (treq_valid[2]),
    .treq_page      (treq_page[2]),
    .treq_pending   (treq_pending[2]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_page      (bank_fill_page[1]),
    .fill_entry     (bank_fill_entry[1]),
    .fill_done      (fill_done[2]),
    .fill_drop      (fill_drop[2]),
    .upd_valid      (bank_upd_valid[2]),
    .upd_page       (bank_upd_page[1]),
    .upd_entry      (bank_upd_entry[1]),
    .upd_done       (upd_done[2]),
    .upd_drop       (upd_drop[2]),
    .way_mask       (bank_way_mask[2]),
    .sweep_start    (bank_sweep_start[1]),
    .hold           (hold[2]),
    .ready          (ready[2]),
    .idle           (idle[2]),
    .perr_valid     (perr_valid[2]),
    .perr_set       (perr_set[2]),
    .perr_way       (perr_way[2]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2]),
    .evt_merge      (evt_merge[2])
  );

  rmc_bank u_bank3 (
    .clk            (clk),
    .rst            (bank_rst[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[7:6]),
    .scan_out       (bank_scan_out[7:6]),
    .lkp_valid      (lkp_valid[3]),
    .lkp_port       (lkp_port[3]),
    .lkp_page       (lkp_page[3]),
    .lkp_tag        (lkp_tag[3]),
    .lkp_opcode     (lkp_opcode[3]),
    .res_valid      (res_valid[3]),
    .res_port       (res_port[3]),
    .res_hit        (res_hit[3]),
    .res_merge      (res_merge[3]),
    .res_tag        (res_tag[3]),
    .res_opcode     (res_opcode[3]),
    .res_entry      (res_entry[3]),
    .rel_grant      (bank_rel_grant[3]),
    .rel_grant_port (bank_rel_grant_port[1]),
    .rel_valid      (rel_valid[3]),
    .rel_port       (rel_port[3]),
    .rel_tag        (rel_tag[3]),
    .rel_opcode     (rel_opcode[3]),
    .rel_entry      (rel_entry[3]),
    .rel_pending    (rel_pending[3]),
    .rsp_held       (bank_rsp_held[1]),
    .treq_grant     (bank_treq_grant[3]),
    .treq_valid     (treq_valid[3]),
    .treq_page      (treq_page[3]),
    .treq_pending   (treq_pending[3]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_page      (bank_fill_page[1]),
    .fill_entry     (bank_fill_entry[1]),
    .fill_done      (fill_done[3]),
    .fill_drop      (fill_drop[3]),
    .upd_valid      (bank_upd_valid[3]),
    .upd_page       (bank_upd_page[1]),
    .upd_entry      (bank_upd_entry[1]),
    .upd_done       (upd_done[3]),
    .upd_drop       (upd_drop[3]),
    .way_mask       (bank_way_mask[3]),
    .sweep_start    (bank_sweep_start[1]),
    .hold           (hold[3]),
    .ready          (ready[3]),
    .idle           (idle[3]),
    .perr_valid     (perr_valid[3]),
    .perr_set       (perr_set[3]),
    .perr_way       (perr_way[3]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3]),
    .evt_merge      (evt_merge[3])
  );

  rmc_bank u_bank4 (
    .clk            (clk),
    .rst            (bank_rst[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[9:8]),
    .scan_out       (bank_scan_out[9:8]),
    .lkp_valid      (lkp_valid[4]),
    .lkp_port       (lkp_port[4]),
    .lkp_page       (lkp_page[4]),
    .lkp_tag        (lkp_tag[4]),
    .lkp_opcode     (lkp_opcode[4]),
    .res_valid      (res_valid[4]),
    .res_port       (res_port[4]),
    .res_hit        (res_hit[4]),
    .res_merge      (res_merge[4]),
    .res_tag        (res_tag[4]),
    .res_opcode     (res_opcode[4]),
    .res_entry      (res_entry[4]),
    .rel_grant      (bank_rel_grant[4]),
    .rel_grant_port (bank_rel_grant_port[2]),
    .rel_valid      (rel_valid[4]),
    .rel_port       (rel_port[4]),
    .rel_tag        (rel_tag[4]),
    .rel_opcode     (rel_opcode[4]),
    .rel_entry      (rel_entry[4]),
    .rel_pending    (rel_pending[4]),
    .rsp_held       (bank_rsp_held[2]),
    .treq_grant     (bank_treq_grant[4]),
    .treq_valid     (treq_valid[4]),
    .treq_page      (treq_page[4]),
    .treq_pending   (treq_pending[4]),
    .fill_valid     (bank_fill_valid[4]),
    .fill_page      (bank_fill_page[2]),
    .fill_entry     (bank_fill_entry[2]),
    .fill_done      (fill_done[4]),
    .fill_drop      (fill_drop[4]),
    .upd_valid      (bank_upd_valid[4]),
    .upd_page       (bank_upd_page[2]),
    .upd_entry      (bank_upd_entry[2]),
    .upd_done       (upd_done[4]),
    .upd_drop       (upd_drop[4]),
    .way_mask       (bank_way_mask[4]),
    .sweep_start    (bank_sweep_start[2]),
    .hold           (hold[4]),
    .ready          (ready[4]),
    .idle           (idle[4]),
    .perr_valid     (perr_valid[4]),
    .perr_set       (perr_set[4]),
    .perr_way       (perr_way[4]),
    .evt_hit        (evt_hit[4]),
    .evt_miss       (evt_miss[4]),
    .evt_merge      (evt_merge[4])
  );

  rmc_bank u_bank5 (
    .clk            (clk),
    .rst            (bank_rst[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[11:10]),
    .scan_out       (bank_scan_out[11:10]),
    .lkp_valid      (lkp_valid[5]),
    .lkp_port       (lkp_port[5]),
    .lkp_page       (lkp_page[5]),
    .lkp_tag        (lkp_tag[5]),
    .lkp_opcode     (lkp_opcode[5]),
    .res_valid      (res_valid[5]),
    .res_port       (res_port[5]),
    .res_hit        (res_hit[5]),
    .res_merge      (res_merge[5]),
    .res_tag        (res_tag[5]),
    .res_opcode     (res_opcode[5]),
    .res_entry      (res_entry[5]),
    .rel_grant      (bank_rel_grant[5]),
    .rel_grant_port (bank_rel_grant_port[2]),
    .rel_valid      (rel_valid[5]),
    .rel_port       (rel_port[5]),
    .rel_tag        (rel_tag[5]),
    .rel_opcode     (rel_opcode[5]),
    .rel_entry      (rel_entry[5]),
    .rel_pending    (rel_pending[5]),
    .rsp_held       (bank_rsp_held[2]),
    .treq_grant     (bank_treq_grant[5]),
    .treq_valid     (treq_valid[5]),
    .treq_page      (treq_page[5]),
    .treq_pending   (treq_pending[5]),
    .fill_valid     (bank_fill_valid[5]),
    .fill_page      (bank_fill_page[2]),
    .fill_entry     (bank_fill_entry[2]),
    .fill_done      (fill_done[5]),
    .fill_drop      (fill_drop[5]),
    .upd_valid      (bank_upd_valid[5]),
    .upd_page       (bank_upd_page[2]),
    .upd_entry      (bank_upd_entry[2]),
    .upd_done       (upd_done[5]),
    .upd_drop       (upd_drop[5]),
    .way_mask       (bank_way_mask[5]),
    .sweep_start    (bank_sweep_start[2]),
    .hold           (hold[5]),
    .ready          (ready[5]),
    .idle           (idle[5]),
    .perr_valid     (perr_valid[5]),
    .perr_set       (perr_set[5]),
    .perr_way       (perr_way[5]),
    .evt_hit        (evt_hit[5]),
    .evt_miss       (evt_miss[5]),
    .evt_merge      (evt_merge[5])
  );

  rmc_bank u_bank6 (
    .clk            (clk),
    .rst            (bank_rst[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[13:12]),
    .scan_out       (bank_scan_out[13:12]),
    .lkp_valid      (lkp_valid[6]),
    .lkp_port       (lkp_port[6]),
    .lkp_page       (lkp_page[6]),
    .lkp_tag        (lkp_tag[6]),
    .lkp_opcode     (lkp_opcode[6]),
    .res_valid      (res_valid[6]),
    .res_port       (res_port[6]),
    .res_hit        (res_hit[6]),
    .res_merge      (res_merge[6]),
    .res_tag        (res_tag[6]),
    .res_opcode     (res_opcode[6]),
    .res_entry      (res_entry[6]),
    .rel_grant      (bank_rel_grant[6]),
    .rel_grant_port (bank_rel_grant_port[3]),
    .rel_valid      (rel_valid[6]),
    .rel_port       (rel_port[6]),
    .rel_tag        (rel_tag[6]),
    .rel_opcode     (rel_opcode[6]),
    .rel_entry      (rel_entry[6]),
    .rel_pending    (rel_pending[6]),
    .rsp_held       (bank_rsp_held[3]),
    .treq_grant     (bank_treq_grant[6]),
    .treq_valid     (treq_valid[6]),
    .treq_page      (treq_page[6]),
    .treq_pending   (treq_pending[6]),
    .fill_valid     (bank_fill_valid[6]),
    .fill_page      (bank_fill_page[3]),
    .fill_entry     (bank_fill_entry[3]),
    .fill_done      (fill_done[6]),
    .fill_drop      (fill_drop[6]),
    .upd_valid      (bank_upd_valid[6]),
    .upd_page       (bank_upd_page[3]),
    .upd_entry      (bank_upd_entry[3]),
    .upd_done       (upd_done[6]),
    .upd_drop       (upd_drop[6]),
    .way_mask       (bank_way_mask[6]),
    .sweep_start    (bank_sweep_start[3]),
    .hold           (hold[6]),
    .ready          (ready[6]),
    .idle           (idle[6]),
    .perr_valid     (perr_valid[6]),
    .perr_set       (perr_set[6]),
    .perr_way       (perr_way[6]),
    .evt_hit        (evt_hit[6]),
    .evt_miss       (evt_miss[6]),
    .evt_merge      (evt_merge[6])
  );

  rmc_bank u_bank7 (
    .clk            (clk),
    .rst            (bank_rst[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_head_q[15:14]),
    .scan_out       (bank_scan_out[15:14]),
    .lkp_valid      (lkp_valid[7]),
    .lkp_port       (lkp_port[7]),
    .lkp_page       (lkp_page[7]),
    .lkp_tag        (lkp_tag[7]),
    .lkp_opcode     (lkp_opcode[7]),
    .res_valid      (res_valid[7]),
    .res_port       (res_port[7]),
    .res_hit        (res_hit[7]),
    .res_merge      (res_merge[7]),
    .res_tag        (res_tag[7]),
    .res_opcode     (res_opcode[7]),
    .res_entry      (res_entry[7]),
    .rel_grant      (bank_rel_grant[7]),
    .rel_grant_port (bank_rel_grant_port[3]),
    .rel_valid      (rel_valid[7]),
    .rel_port       (rel_port[7]),
    .rel_tag        (rel_tag[7]),
    .rel_opcode     (rel_opcode[7]),
    .rel_entry      (rel_entry[7]),
    .rel_pending    (rel_pending[7]),
    .rsp_held       (bank_rsp_held[3]),
    .treq_grant     (bank_treq_grant[7]),
    .treq_valid     (treq_valid[7]),
    .treq_page      (treq_page[7]),
    .treq_pending   (treq_pending[7]),
    .fill_valid     (bank_fill_valid[7]),
    .fill_page      (bank_fill_page[3]),
    .fill_entry     (bank_fill_entry[3]),
    .fill_done      (fill_done[7]),
    .fill_drop      (fill_drop[7]),
    .upd_valid      (bank_upd_valid[7]),
    .upd_page       (bank_upd_page[3]),
    .upd_entry      (bank_upd_entry[3]),
    .upd_done       (upd_done[7]),
    .upd_drop       (upd_drop[7]),
    .way_mask       (bank_way_mask[7]),
    .sweep_start    (bank_sweep_start[3]),
    .hold           (hold[7]),
    .ready          (ready[7]),
    .idle           (idle[7]),
    .perr_valid     (perr_valid[7]),
    .perr_set       (perr_set[7]),
    .perr_way       (perr_way[7]),
    .evt_hit        (evt_hit[7]),
    .evt_miss       (evt_miss[7]),
    .evt_merge      (evt_merge[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register both ends of each bank chain beside the scan pins, so that
  // the long leg between the hub and a bank gets a whole cycle. The tail
  // register also gives scan_out a known value after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_head_q <= '0;
      scan_tail_q <= '0;
    end else begin
      scan_head_q <= scan_in[15:0];
      scan_tail_q <= bank_scan_out;
    end
  end

  assign scan_out[15:0] = scan_tail_q;
  assign scan_out[19:16] = '0;

  // ---------------------------------------------------------------
  // response ports

  // Turns are one per cycle, so at most one row returns a release or a
  // table read in any cycle.
  always_comb begin
    release_valid = '0;
    release_answer = '0;
    treq_ret_valid = 1'b0;
    treq_ret_page = '0;
    for (int row = 0; row < 4; row++) begin
      release_valid = release_valid | row_rel_valid[row];
      for (int side = 0; side < 2; side++) begin
        release_answer = release_answer
                       | ({ANSWER_W{row_rel_side[row][side]}} & row_rel_answer[row][side]);
      end
      treq_ret_valid = treq_ret_valid | row_treq_valid[row];
      treq_ret_page = treq_ret_page | row_treq_page[row];
      for (int port = 0; port < 2; port++) begin
        port_hit[port][row] = row_hit[row][port];
        port_park[port][row] = row_park[row][port];
        for (int side = 0; side < 2; side++) begin
          port_bank_hit[port][2 * row + side] = row_hit[row][port][side];
          port_bank_lead[port][2 * row + side] = row_lead[row][port][side];
          port_bank_release[port][2 * row + side] = row_rel_valid[row][port] & row_rel_side[row][side];
        end
      end
    end
  end

  rmc_egress u_egress0 (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .row_hit       (port_hit[0]),
    .row_park      (port_park[0]),
    .row_answer    (row_answer),
    .rel_valid     (release_valid[0]),
    .rel_answer    (release_answer),
    .rsp_valid     (rsp0_valid),
    .rsp_ready     (rsp0_ready),
    .rsp_data      (rsp0_data),
    .credit_hit    (credit_hit[0]),
    .credit_park   (credit_park[0]),
    .starve        (starve[0]),
    .rel_taken     (rel_taken[0]),
    .held          (rsp_held[0]),
    .ans_enter_hit (ans_enter_hit[0]),
    .ans_enter_rel (ans_enter_rel[0]),
    .ans_leave_hit (ans_leave_hit[0]),
    .ans_leave_rel (ans_leave_rel[0])
  );

  rmc_egress u_egress1 (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .row_hit       (port_hit[1]),
    .row_park      (port_park[1]),
    .row_answer    (row_answer),
    .rel_valid     (release_valid[1]),
    .rel_answer    (release_answer),
    .rsp_valid     (rsp1_valid),
    .rsp_ready     (rsp1_ready),
    .rsp_data      (rsp1_data),
    .credit_hit    (credit_hit[1]),
    .credit_park   (credit_park[1]),
    .starve        (starve[1]),
    .rel_taken     (rel_taken[1]),
    .held          (rsp_held[1]),
    .ans_enter_hit (ans_enter_hit[1]),
    .ans_enter_rel (ans_enter_rel[1]),
    .ans_leave_hit (ans_leave_hit[1]),
    .ans_leave_rel (ans_leave_rel[1])
  );

  // ---------------------------------------------------------------
  // table, update and register ports

  rmc_table_port u_table_port (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_table_base (cfg_table_base),
    .treq_pending   (tap_treq_pending),
    .treq_grant     (treq_grant),
    .treq_ret_valid (treq_ret_valid),
    .treq_ret_page  (treq_ret_page),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_addr   (tbl_req_addr),
    .tbl_fill_valid (tbl_fill_valid),
    .tbl_fill_ready (tbl_fill_ready),
    .tbl_fill_data  (tbl_fill_data),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_page      (fill_page),
    .fill_entry     (fill_entry),
    .fill_done      (tap_fill_done)
  );

  rmc_update_port u_update_port (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_ready       (upd_ready),
    .upd_data        (upd_data),
    .upd_hold        (upd_hold_row[3]),
    .upd_out_valid   (upd_out_valid),
    .upd_out_bank    (upd_out_bank),
    .upd_out_page    (upd_out_page),
    .upd_out_entry   (upd_out_entry),
    .upd_done        (tap_upd_done),
    .ans_enter_hit   (ans_enter_hit),
    .ans_enter_rel   (ans_enter_rel),
    .ans_leave_hit   (ans_leave_hit),
    .ans_leave_rel   (ans_leave_rel),
    .upd_seq         (upd_seq),
    .upd_seq_valid   (upd_seq_valid),
    .evt_upd_applied (evt_upd_applied)
  );

  rmc_regs u_regs (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst               (rst),
    .rst_notice        (rst_notice),
    .reg_rst           (reg_rst),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_table_base    (cfg_table_base),
    .cfg_way_mask      (cfg_way_mask),
    .cmd_invalidate    (cmd_invalidate),
    .stat_open         (stat_open),
    .stat_init_done    (stat_init_done),
    .stat_invalidating (stat_invalidating),
    .upd_seq           (upd_seq),
    .upd_seq_valid     (upd_seq_valid),
    .evt_lookup        (evt_lookup),
    .evt_hit           (tap_evt_hit),
    .evt_miss          (tap_evt_miss),
    .evt_merge         (tap_evt_merge),
    .evt_fill_drop     (tap_fill_drop),
    .evt_upd_drop      (tap_upd_drop),
    .evt_upd_applied   (evt_upd_applied),
    .perr_valid        (tap_perr_valid),
    .perr_set          (tap_perr_set),
    .perr_way          (tap_perr_way)
  );

endmodule
