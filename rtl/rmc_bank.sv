// Remap cache bank partition

module rmc_bank
  import rmc_pkg::*;
#(
  parameter int PARKED_ENTRIES = 40
) (
  input  logic                clk,
  input  logic                rst,

  // scan, stitched in the layout
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out,

  // lookup and result
  input  logic                lkp_valid,
  input  logic                lkp_port,
  input  logic [PAGE_W-1:0]   lkp_page,
  input  logic [TAG_W-1:0]    lkp_tag,
  input  logic [OPCODE_W-1:0] lkp_opcode,
  output logic                res_valid,
  output logic                res_port,
  output logic                res_hit,
  output logic                res_merge,
  output logic [TAG_W-1:0]    res_tag,
  output logic [OPCODE_W-1:0] res_opcode,
  output logic [ENTRY_W-1:0]  res_entry,

  // releases
  input  logic                rel_grant,
  input  logic                rel_grant_port,
  output logic                rel_valid,
  output logic                rel_port,
  output logic [TAG_W-1:0]    rel_tag,
  output logic [OPCODE_W-1:0] rel_opcode,
  output logic [ENTRY_W-1:0]  rel_entry,
  output logic [1:0]          rel_pending,
  input  logic [1:0]          rsp_held,

  // table reads
  input  logic                treq_grant,
  output logic                treq_valid,
  output logic [PAGE_W-1:0]   treq_page,
  output logic                treq_pending,

  // fills
  input  logic                fill_valid,
  input  logic [PAGE_W-1:0]   fill_page,
  input  logic [ENTRY_W-1:0]  fill_entry,
  output logic                fill_done,
  output logic                fill_drop,

  // updates
  input  logic                upd_valid,
  input  logic [PAGE_W-1:0]   upd_page,
  input  logic [ENTRY_W-1:0]  upd_entry,
  output logic                upd_done,
  output logic                upd_drop,

  // control and status
  input  logic [WAYS-1:0]     way_mask,
  input  logic                sweep_start,
  output logic                hold,
  output logic                ready,
  output logic                idle,
  output logic                perr_valid,
  output logic [SET_W-1:0]    perr_set,
  output logic [1:0]          perr_way,
  output logic                evt_hit,
  output logic                evt_miss,
  output logic                evt_merge
);

  assign scan_out = '0;

  // register every input at the pins
  logic                rst_q;
  logic                lkp_valid_q;
  logic                lkp_port_q;
  logic [PAGE_W-1:0]   lkp_page_q;
  logic [TAG_W-1:0]    lkp_tag_q;
  logic [OPCODE_W-1:0] lkp_opcode_q;
  logic                rel_grant_q;
  logic                rel_grant_port_q;
  logic                treq_grant_q;
  logic                fill_valid_q;
  logic [PAGE_W-1:0]   fill_page_q;
  logic [ENTRY_W-1:0]  fill_entry_q;
  logic                upd_valid_q;
  logic [PAGE_W-1:0]   upd_page_q;
  logic [ENTRY_W-1:0]  upd_entry_q;
  logic [WAYS-1:0]     way_mask_q;
  logic                sweep_start_q;
  logic [1:0]          rsp_held_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lkp_valid_q <= 1'b0;
      rel_grant_q <= 1'b0;
      treq_grant_q <= 1'b0;
      fill_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
      way_mask_q <= '0;
      sweep_start_q <= 1'b0;
      rsp_held_q <= '0;
    end else begin
      lkp_valid_q <= lkp_valid;
      rel_grant_q <= rel_grant;
      treq_grant_q <= treq_grant;
      fill_valid_q <= fill_valid;
      upd_valid_q <= upd_valid;
      way_mask_q <= way_mask;
      sweep_start_q <= sweep_start;
      rsp_held_q <= rsp_held;
    end
  end

  // register data beside a valid, without reset
  always_ff @(posedge clk) begin
    lkp_port_q <= lkp_port;
    lkp_page_q <= lkp_page;
    lkp_tag_q <= lkp_tag;
    lkp_opcode_q <= lkp_opcode;
    rel_grant_port_q <= rel_grant_port;
    fill_page_q <= fill_page;
    fill_entry_q <= fill_entry;
    upd_page_q <= upd_page;
    upd_entry_q <= upd_entry;
  end

  // run the lookup pipeline and the SRAM access
  logic                          job_start;
  logic                          job_update;
  logic [PAGE_W-1:0]             job_page;
  logic [ENTRY_W-1:0]            job_entry;
  logic                          job_done;
  logic                          job_found;
  logic [PAGE_W-1:0]             e4_page;
  logic                          e5_lookup;
  logic                          e5_hit;
  logic                          e5_port;
  logic [PAGE_W-1:0]             e5_page;
  logic [TAG_W-1:0]              e5_tag;
  logic [OPCODE_W-1:0]           e5_opcode;
  logic                          park_merge;
  logic                          starved;
  logic                          lookup_busy;
  logic                          buffer_busy;
  logic [WAYS-1:0]               sram_ce;
  logic [WAYS-1:0]               sram_we;
  logic [WAYS-1:0][SET_W-1:0]    sram_addr;
  logic [WAYS-1:0][63:0]         sram_wdata;
  logic [WAYS-1:0][63:0]         sram_rdata;

  rmc_lookup u_lookup (
    .clk         (clk),
    .rst         (rst_q),
    .lkp_valid   (lkp_valid_q),
    .lkp_port    (lkp_port_q),
    .lkp_page    (lkp_page_q),
    .lkp_tag     (lkp_tag_q),
    .lkp_opcode  (lkp_opcode_q),
    .way_mask    (way_mask_q),
    .sweep_start (sweep_start_q),
    .job_start   (job_start),
    .job_update  (job_update),
    .job_page    (job_page),
    .job_entry   (job_entry),
    .job_done    (job_done),
    .job_found   (job_found),
    .e4_page     (e4_page),
    .e5_lookup   (e5_lookup),
    .e5_hit      (e5_hit),
    .e5_port     (e5_port),
    .e5_page     (e5_page),
    .e5_tag      (e5_tag),
    .e5_opcode   (e5_opcode),
    .park_merge  (park_merge),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .sram_wdata  (sram_wdata),
    .sram_rdata  (sram_rdata),
    .res_valid   (res_valid),
    .res_port    (res_port),
    .res_hit     (res_hit),
    .res_merge   (res_merge),
    .res_tag     (res_tag),
    .res_opcode  (res_opcode),
    .res_entry   (res_entry),
    .evt_hit     (evt_hit),
    .evt_miss    (evt_miss),
    .evt_merge   (evt_merge),
    .perr_valid  (perr_valid),
    .perr_set    (perr_set),
    .perr_way    (perr_way),
    .ready       (ready),
    .starved     (starved),
    .busy        (lookup_busy)
  );

  // park misses, serve fills and updates
  rmc_miss_buffer #(
    .ENTRIES (PARKED_ENTRIES)
  ) u_miss_buffer (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .e4_page        (e4_page),
    .e5_lookup      (e5_lookup),
    .e5_hit         (e5_hit),
    .e5_port        (e5_port),
    .e5_page        (e5_page),
    .e5_tag         (e5_tag),
    .e5_opcode      (e5_opcode),
    .park_merge     (park_merge),
    .rel_grant      (rel_grant_q),
    .rel_grant_port (rel_grant_port_q),
    .rel_valid      (rel_valid),
    .rel_port       (rel_port),
    .rel_tag        (rel_tag),
    .rel_opcode     (rel_opcode),
    .rel_entry      (rel_entry),
    .rel_pending    (rel_pending),
    .rsp_held       (rsp_held_q),
    .treq_grant     (treq_grant_q),
    .treq_valid     (treq_valid),
    .treq_page      (treq_page),
    .treq_pending   (treq_pending),
    .fill_valid     (fill_valid_q),
    .fill_page      (fill_page_q),
    .fill_entry     (fill_entry_q),
    .fill_done      (fill_done),
    .fill_drop      (fill_drop),
    .upd_valid      (upd_valid_q),
    .upd_page       (upd_page_q),
    .upd_entry      (upd_entry_q),
    .upd_done       (upd_done),
    .upd_drop       (upd_drop),
    .job_start      (job_start),
    .job_update     (job_update),
    .job_page       (job_page),
    .job_entry      (job_entry),
    .job_done       (job_done),
    .job_found      (job_found),
    .starved        (starved),
    .hold           (hold),
    .busy           (buffer_busy)
  );

  // give each way its SRAM
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rmc_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (sram_ce[w]),
      .we      (sram_we[w]),
      .addr    (sram_addr[w]),
      .wdata   (sram_wdata[w]),
      .rdata   (sram_rdata[w])
    );
  end

  // report idle once nothing is parked, queued or in flight
  always_ff @(posedge clk) begin
    if (rst_q) begin
      idle <= 1'b0;
    end else begin
      idle <= ~lookup_busy & ~buffer_busy & ~sweep_start_q;
    end
  end

endmodule
