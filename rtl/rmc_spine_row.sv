// Spine row tap of two banks

module rmc_spine_row
  import rmc_pkg::*;
#(
  parameter int ROW = 0,
  localparam int ANSWER_W = OPCODE_W + TAG_W + ENTRY_W
) (
  input  logic                          clk,
  input  logic                          rst,

  // update hold, one stage a row on its way up the spine to the update port
  input  logic                          upd_hold_in,
  output logic                          upd_hold_out,

  // outbound lanes, two bits each for the banks of this row
  input  logic [1:0][1:0]               lane_valid,
  input  logic [1:0][PAGE_W-1:0]        lane_page,
  input  logic [1:0][TAG_W-1:0]         lane_tag,
  input  logic [1:0][OPCODE_W-1:0]      lane_opcode,

  // bank control
  input  logic [1:0][3:0]               way_mask,
  input  logic                          sweep_start,
  input  logic [1:0]                    rsp_held,

  // turns
  input  logic [1:0]                    rel_grant,
  input  logic                          rel_grant_port,
  input  logic [1:0]                    treq_grant,

  // fills and updates
  input  logic                          fill_valid,
  input  logic [BANK_W-1:0]             fill_bank,
  input  logic [PAGE_W-1:0]             fill_page,
  input  logic [ENTRY_W-1:0]            fill_entry,
  input  logic                          upd_valid,
  input  logic [BANK_W-1:0]             upd_bank,
  input  logic [PAGE_W-1:0]             upd_page,
  input  logic [ENTRY_W-1:0]            upd_entry,

  // returns, per response port
  output logic [1:0][1:0]               ret_hit,
  output logic [1:0]                    ret_park,
  output logic [1:0][1:0]               ret_lead,
  output logic [1:0][ANSWER_W-1:0]      ret_answer,
  output logic [1:0]                    ret_rel_valid,
  output logic [1:0]                    ret_rel_side,
  output logic [1:0][ANSWER_W-1:0]      ret_rel_answer,
  output logic                          ret_treq_valid,
  output logic [PAGE_W-1:0]             ret_treq_page,

  // status of both banks
  output logic [1:0]                    tap_hold,
  output logic [1:0]                    tap_ready,
  output logic [1:0]                    tap_idle,
  output logic [1:0][1:0]               tap_rel_pending,
  output logic [1:0]                    tap_treq_pending,
  output logic [1:0]                    tap_fill_done,
  output logic [1:0]                    tap_fill_drop,
  output logic [1:0]                    tap_upd_done,
  output logic [1:0]                    tap_upd_drop,
  output logic [1:0]                    tap_perr_valid,
  output logic [1:0][SET_W-1:0]         tap_perr_set,
  output logic [1:0][1:0]               tap_perr_way,
  output logic [1:0]                    tap_evt_hit,
  output logic [1:0]                    tap_evt_miss,
  output logic [1:0]                    tap_evt_merge,

  // bank pins
  output logic                          bank_rst,
  output logic [1:0][3:0]               bank_way_mask,
  output logic                          bank_sweep_start,
  output logic [1:0]                    bank_rsp_held,
  output logic [1:0]                    bank_lkp_valid,
  output logic [1:0]                    bank_lkp_port,
  output logic [1:0][PAGE_W-1:0]        bank_lkp_page,
  output logic [1:0][TAG_W-1:0]         bank_lkp_tag,
  output logic [1:0][OPCODE_W-1:0]      bank_lkp_opcode,
  input  logic [1:0]                    bank_res_valid,
  input  logic [1:0]                    bank_res_port,
  input  logic [1:0]                    bank_res_hit,
  input  logic [1:0]                    bank_res_merge,
  input  logic [1:0][TAG_W-1:0]         bank_res_tag,
  input  logic [1:0][OPCODE_W-1:0]      bank_res_opcode,
  input  logic [1:0][ENTRY_W-1:0]       bank_res_entry,
  output logic [1:0]                    bank_rel_grant,
  output logic                          bank_rel_grant_port,
  input  logic [1:0]                    bank_rel_valid,
  input  logic [1:0]                    bank_rel_port,
  input  logic [1:0][TAG_W-1:0]         bank_rel_tag,
  input  logic [1:0][OPCODE_W-1:0]      bank_rel_opcode,
  input  logic [1:0][ENTRY_W-1:0]       bank_rel_entry,
  input  logic [1:0][1:0]               bank_rel_pending,
  output logic [1:0]                    bank_treq_grant,
  input  logic [1:0]                    bank_treq_valid,
  input  logic [1:0][PAGE_W-1:0]        bank_treq_page,
  input  logic [1:0]                    bank_treq_pending,
  output logic [1:0]                    bank_fill_valid,
  output logic [PAGE_W-1:0]             bank_fill_page,
  output logic [ENTRY_W-1:0]            bank_fill_entry,
  input  logic [1:0]                    bank_fill_done,
  input  logic [1:0]                    bank_fill_drop,
  output logic [1:0]                    bank_upd_valid,
  output logic [PAGE_W-1:0]             bank_upd_page,
  output logic [ENTRY_W-1:0]            bank_upd_entry,
  input  logic [1:0]                    bank_upd_done,
  input  logic [1:0]                    bank_upd_drop,
  input  logic [1:0]                    bank_hold,
  input  logic [1:0]                    bank_ready,
  input  logic [1:0]                    bank_idle,
  input  logic [1:0]                    bank_perr_valid,
  input  logic [1:0][SET_W-1:0]         bank_perr_set,
  input  logic [1:0][1:0]               bank_perr_way,
  input  logic [1:0]                    bank_evt_hit,
  input  logic [1:0]                    bank_evt_miss,
  input  logic [1:0]                    bank_evt_merge
);

  // One stage of the update hold from the dispatch to the update port, so
  // that the flag crosses the spine in four short legs. Reset clears it,
  // so upd_ready is free in the first cycle after any core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_hold_out <= 1'b0;
    end else begin
      upd_hold_out <= upd_hold_in;
    end
  end

  // Release both banks from reset on the same edge.
  always_ff @(posedge clk) begin
    bank_rst <= rst;
  end

  // select the lane of each bank
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (rst) begin
        bank_lkp_valid[side] <= 1'b0;
        bank_lkp_port[side] <= 1'b0;
      end else begin
        bank_lkp_valid[side] <= lane_valid[0][side] | lane_valid[1][side];
        bank_lkp_port[side] <= ~lane_valid[0][side];
      end
    end
  end

  // Data registers below load every cycle and have no reset. They are
  // flushed from reset sources while the reset lasts, which keeps the
  // reset off their next-state logic.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (lane_valid[0][side]) begin
        bank_lkp_page[side] <= lane_page[0];
        bank_lkp_tag[side] <= lane_tag[0];
        bank_lkp_opcode[side] <= lane_opcode[0];
      end else begin
        bank_lkp_page[side] <= lane_page[1];
        bank_lkp_tag[side] <= lane_tag[1];
        bank_lkp_opcode[side] <= lane_opcode[1];
      end
    end
  end

  // merge the results per response port
  logic [1:0][1:0]          pick_port;
  logic [1:0][1:0]          pick_hit;
  logic [1:0][1:0]          pick_park;
  logic [1:0][1:0]          pick_lead;
  logic [1:0][ANSWER_W-1:0] bank_answer;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      bank_answer[side] = {bank_res_opcode[side], bank_res_tag[side], bank_res_entry[side]};
      for (int port = 0; port < 2; port++) begin
        pick_port[port][side] = bank_res_valid[side] & (bank_res_port[side] == 1'(port));
        pick_hit[port][side] = pick_port[port][side] & bank_res_hit[side];
        pick_park[port][side] = pick_port[port][side] & ~bank_res_hit[side];
        pick_lead[port][side] = pick_park[port][side] & ~bank_res_merge[side];
      end
    end
  end

  // Register each bank's answer as it is, with a hit flag per port and
  // bank, so that the result pins drive only a few gates. The hub selects
  // the answer of its port by these flags. A miss that leads a new group
  // is flagged per port and bank too, for the dispatch's entry budget.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (rst) begin
        ret_hit[port] <= '0;
        ret_park[port] <= 1'b0;
        ret_lead[port] <= '0;
      end else begin
        ret_hit[port] <= pick_hit[port];
        ret_park[port] <= |pick_park[port];
        ret_lead[port] <= pick_lead[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_answer <= bank_answer;
  end

  // release and table-request returns
  logic [1:0][ANSWER_W-1:0] release_answer;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      release_answer[side] = {bank_rel_opcode[side], bank_rel_tag[side], bank_rel_entry[side]};
    end
  end

  // Register each bank's release as it is, with its valid, so that the
  // release pins drive only a few gates. The hub merges them.
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_rel_valid <= '0;
      ret_rel_side <= '0;
      ret_treq_valid <= 1'b0;
    end else begin
      ret_rel_valid[0] <= |(bank_rel_valid & ~bank_rel_port);
      ret_rel_valid[1] <= |(bank_rel_valid & bank_rel_port);
      ret_rel_side <= bank_rel_valid;
      ret_treq_valid <= |bank_treq_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_rel_answer <= release_answer;
    ret_treq_page <= ({PAGE_W{bank_treq_valid[0]}} & bank_treq_page[0])
                   | ({PAGE_W{bank_treq_valid[1]}} & bank_treq_page[1]);
  end

  // pass the turns and the bank control on
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_way_mask <= '0;
      bank_sweep_start <= 1'b0;
      bank_rsp_held <= '0;
      bank_rel_grant <= '0;
      bank_rel_grant_port <= 1'b0;
      bank_treq_grant <= '0;
    end else begin
      bank_way_mask <= way_mask;
      bank_sweep_start <= sweep_start;
      bank_rsp_held <= rsp_held;
      bank_rel_grant <= rel_grant;
      bank_rel_grant_port <= rel_grant_port;
      bank_treq_grant <= treq_grant;
    end
  end

  // select fills and updates by bank number
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (rst) begin
        bank_fill_valid[side] <= 1'b0;
        bank_upd_valid[side] <= 1'b0;
      end else begin
        bank_fill_valid[side] <= fill_valid & (fill_bank == BANK_W'(2 * ROW + side));
        bank_upd_valid[side] <= upd_valid & (upd_bank == BANK_W'(2 * ROW + side));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_fill_page <= fill_page;
    bank_fill_entry <= fill_entry;
    bank_upd_page <= upd_page;
    bank_upd_entry <= upd_entry;
  end

  // register the status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_hold <= '0;
      tap_ready <= '0;
      tap_idle <= '0;
      tap_rel_pending <= '0;
      tap_treq_pending <= '0;
      tap_fill_done <= '0;
      tap_fill_drop <= '0;
      tap_upd_done <= '0;
      tap_upd_drop <= '0;
      tap_perr_valid <= '0;
      tap_evt_hit <= '0;
      tap_evt_miss <= '0;
      tap_evt_merge <= '0;
    end else begin
      tap_hold <= bank_hold;
      tap_ready <= bank_ready;
      tap_idle <= bank_idle;
      tap_rel_pending <= bank_rel_pending;
      tap_treq_pending <= bank_treq_pending;
      tap_fill_done <= bank_fill_done;
      tap_fill_drop <= bank_fill_drop;
      tap_upd_done <= bank_upd_done;
      tap_upd_drop <= bank_upd_drop;
      tap_perr_valid <= bank_perr_valid;
      tap_evt_hit <= bank_evt_hit;
      tap_evt_miss <= bank_evt_miss;
      tap_evt_merge <= bank_evt_merge;
    end
  end

  always_ff @(posedge clk) begin
    tap_perr_set <= bank_perr_set;
    tap_perr_way <= bank_perr_way;
  end

endmodule
