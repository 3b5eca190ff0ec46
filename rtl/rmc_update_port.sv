// Update port

module rmc_update_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,

  // update port pins
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [63:0] upd_data,

  // updates to the row taps
  output logic        upd_out_valid,
  output logic [2:0]  upd_out_bank,
  output logic [28:0] upd_out_page,
  output logic [30:0] upd_out_entry,
  input  logic [7:0]  upd_done,

  // answer flow of the two egresses
  input  logic [1:0]  ans_enter_hit,
  input  logic [1:0]  ans_enter_rel,
  input  logic [1:0]  ans_leave_hit,
  input  logic [1:0]  ans_leave_rel,

  // applied sequence
  output logic [3:0]  upd_seq,
  output logic        upd_seq_valid,
  output logic [3:0]  evt_upd_applied
);

endmodule
