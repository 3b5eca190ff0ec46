// Table read and fill port

module rmc_table_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,

  input  logic [39:0] cfg_table_base,

  // table-request turns over the spine
  input  logic [7:0]  treq_pending,
  output logic [7:0]  treq_grant,
  input  logic        treq_ret_valid,
  input  logic [28:0] treq_ret_page,

  // table port pins
  output logic        tbl_req_valid,
  input  logic        tbl_req_ready,
  output logic [39:0] tbl_req_addr,
  input  logic        tbl_fill_valid,
  output logic        tbl_fill_ready,
  input  logic [63:0] tbl_fill_data,

  // fills to the row taps
  output logic        fill_valid,
  output logic [2:0]  fill_bank,
  output logic [28:0] fill_page,
  output logic [30:0] fill_entry,
  input  logic [7:0]  fill_done
);

endmodule
