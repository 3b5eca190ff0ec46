// Register file and counters

module rmc_regs (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        reg_rst,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave on reg_clk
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

endmodule
