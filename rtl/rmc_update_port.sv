// Update port

module rmc_update_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  // update port pins
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [63:0] upd_data,
  input  logic        upd_hold,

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

  import rmc_pkg::*;

  localparam int RING = 2 ** SEQ_W;
  localparam int FIFO_PTR_W = $clog2(UPD_DEPTH);
  localparam int FIFO_COUNT_W = $clog2(UPD_DEPTH + 1);
  // size the counts to an egress's queue and response register
  localparam int HIT_OCC_W = $clog2(RSP_QUEUE_DEPTH + 2);
  localparam int REL_OCC_W = $clog2(REL_QUEUE_DEPTH + 2);
  localparam int PORTS = 2;

  // register spine and egress inputs
  logic [BANKS-1:0] done_q;
  logic [PORTS-1:0] enter_hit_q;
  logic [PORTS-1:0] enter_rel_q;
  logic [PORTS-1:0] leave_hit_q;
  logic [PORTS-1:0] leave_rel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= '0;
      enter_hit_q <= '0;
      enter_rel_q <= '0;
      leave_hit_q <= '0;
      leave_rel_q <= '0;
    end else begin
      done_q <= upd_done;
      enter_hit_q <= ans_enter_hit;
      enter_rel_q <= ans_enter_rel;
      leave_hit_q <= ans_leave_hit;
      leave_rel_q <= ans_leave_rel;
    end
  end

  // accept into the update register
  logic               ready_q;
  logic               accept;
  logic               hold_valid_q;
  logic               hold_valid_next;
  logic [PAGE_W-1:0]  hold_page_q;
  logic [ENTRY_W-1:0] hold_entry_q;
  logic [SEQ_W-1:0]   hold_index_q;
  logic [BANK_W-1:0]  hold_bank;
  logic               issue;
  logic [SEQ_W-1:0]   accept_ptr_q;
  logic [SEQ_W-1:0]   sequence_q [RING];

  assign accept = upd_valid & ready_q;
  assign hold_bank = page_bank(hold_page_q);

  // These registers have no reset, so the gate is not forced on in reset,
  // where a load would change what they hold. The same holds for the
  // issue gate below.
  logic accept_clock;

  rmc_clock_gate u_accept_gate (
    .clk      (clk),
    .enable   (accept),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    hold_page_q <= upd_data[ENTRY_W +: PAGE_W];
    hold_entry_q <= upd_data[ENTRY_W-1:0];
    hold_index_q <= accept_ptr_q;
    sequence_q[accept_ptr_q] <= upd_data[63 -: SEQ_W];
  end

  // queue ring indices per bank, whose free slots are the update credits
  logic [SEQ_W-1:0]        fifo_index_q [BANKS][UPD_DEPTH];
  logic [FIFO_PTR_W-1:0]   fifo_wr_q [BANKS];
  logic [FIFO_PTR_W-1:0]   fifo_rd_q [BANKS];
  logic [FIFO_COUNT_W-1:0] fifo_count_q [BANKS];
  logic [RING-1:0]         done_set;

  assign issue = hold_valid_q & (fifo_count_q[hold_bank] != FIFO_COUNT_W'(UPD_DEPTH));
  assign hold_valid_next = accept | (hold_valid_q & ~issue);

  // clock the issue registers only when an update goes out
  logic issue_clock;
  logic pointer_clock;

  rmc_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (issue),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (issue_clock)
  );

  rmc_clock_gate u_pointer_gate (
    .clk      (clk),
    .enable   (issue),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        fifo_wr_q[bank] <= '0;
      end else if (hold_bank == BANK_W'(bank)) begin
        fifo_wr_q[bank] <= fifo_wr_q[bank] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        fifo_rd_q[bank] <= '0;
        fifo_count_q[bank] <= '0;
      end else begin
        if (done_q[bank]) begin
          fifo_rd_q[bank] <= fifo_rd_q[bank] + 1'b1;
        end
        fifo_count_q[bank] <= fifo_count_q[bank]
                            + FIFO_COUNT_W'(issue && hold_bank == BANK_W'(bank))
                            - FIFO_COUNT_W'(done_q[bank]);
      end
    end
  end

  always_ff @(posedge issue_clock) begin
    fifo_index_q[hold_bank][fifo_wr_q[hold_bank]] <= hold_index_q;
  end

  always_comb begin
    done_set = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_q[bank]) begin
        done_set[fifo_index_q[bank][fifo_rd_q[bank]]] = 1'b1;
      end
    end
  end

  // advance over updates whose done and every earlier done have returned
  logic [RING-1:0]  done_bits_q;
  logic [SEQ_W-1:0] done_ptr_q;
  logic             done_advance;

  assign done_advance = done_bits_q[done_ptr_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_bits_q <= '0;
      done_ptr_q <= '0;
    end else begin
      done_bits_q <= (done_bits_q | done_set) & ~(RING'(done_advance) << done_ptr_q);
      done_ptr_q <= done_ptr_q + SEQ_W'(done_advance);
    end
  end

  // count answers held in each egress, by class
  logic [HIT_OCC_W-1:0] occ_hit_q [PORTS];
  logic [REL_OCC_W-1:0] occ_rel_q [PORTS];
  logic [HIT_OCC_W-1:0] occ_hit_next [PORTS];
  logic [REL_OCC_W-1:0] occ_rel_next [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      occ_hit_next[port] = occ_hit_q[port] + HIT_OCC_W'(enter_hit_q[port]) - HIT_OCC_W'(leave_hit_q[port]);
      occ_rel_next[port] = occ_rel_q[port] + REL_OCC_W'(enter_rel_q[port]) - REL_OCC_W'(leave_rel_q[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        occ_hit_q[port] <= '0;
        occ_rel_q[port] <= '0;
      end else begin
        occ_hit_q[port] <= occ_hit_next[port];
        occ_rel_q[port] <= occ_rel_next[port];
      end
    end
  end

  // Hold one drain barrier at a time: it snapshots the answers in both
  // egresses once updates are done, and releases them as applied when
  // those answers have left. Each class leaves its egress in order.
  // The snapshot comes at least two cycles after the upd_done was
  // registered, so the answer flow may lag upd_done by up to two cycles.
  logic             barrier_q;
  logic [SEQ_W-1:0] barrier_target_q;
  logic [HIT_OCC_W-1:0] remain_hit_q [PORTS];
  logic [REL_OCC_W-1:0] remain_rel_q [PORTS];
  logic             barrier_start;
  logic             barrier_end;
  logic [SEQ_W-1:0] applied_ptr_q;
  logic [SEQ_W-1:0] applied_ptr_next;

  assign barrier_start = ~barrier_q & (done_ptr_q != applied_ptr_q);

  always_comb begin
    barrier_end = barrier_q;
    for (int port = 0; port < PORTS; port++) begin
      if (remain_hit_q[port] != '0 || remain_rel_q[port] != '0) begin
        barrier_end = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_q <= 1'b0;
      barrier_target_q <= '0;
    end else if (barrier_start) begin
      barrier_q <= 1'b1;
      barrier_target_q <= done_ptr_q;
    end else if (barrier_end) begin
      barrier_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        remain_hit_q[port] <= '0;
        remain_rel_q[port] <= '0;
      end else if (barrier_start) begin
        remain_hit_q[port] <= occ_hit_next[port];
        remain_rel_q[port] <= occ_rel_next[port];
      end else begin
        if (leave_hit_q[port] && remain_hit_q[port] != '0) begin
          remain_hit_q[port] <= remain_hit_q[port] - 1'b1;
        end
        if (leave_rel_q[port] && remain_rel_q[port] != '0) begin
          remain_rel_q[port] <= remain_rel_q[port] - 1'b1;
        end
      end
    end
  end

  // publish the applied sequence
  assign applied_ptr_next = barrier_end ? barrier_target_q : applied_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      applied_ptr_q <= '0;
      accept_ptr_q <= '0;
      upd_seq <= '0;
      upd_seq_valid <= 1'b0;
      evt_upd_applied <= '0;
    end else begin
      applied_ptr_q <= applied_ptr_next;
      accept_ptr_q <= accept_ptr_q + SEQ_W'(accept);
      evt_upd_applied <= '0;
      if (barrier_end) begin
        upd_seq <= sequence_q[barrier_target_q - 1'b1];
        upd_seq_valid <= 1'b1;
        evt_upd_applied <= barrier_target_q - applied_ptr_q;
      end
    end
  end

  // Take a new update only into an empty register and below the limit
  // of unapplied updates, and never while invalidate-all drains, so
  // upd_ready comes straight from a register.
  // A taken update fills the register, so upd_valid only clears the
  // ready. The limit is checked on the registered pointers, which keeps
  // the ready low for one more cycle after a barrier ends.
  logic below_limit;

  assign below_limit = accept_ptr_q - applied_ptr_q != SEQ_W'(UPD_MAX_UNAPPLIED);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_valid_next;
      ready_q <= ~accept & ~(hold_valid_q & ~issue) & below_limit & ~upd_hold;
    end
  end

  assign upd_ready = ready_q & rst_n;

  // broadcast to the row taps
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_out_valid <= 1'b0;
    end else begin
      upd_out_valid <= issue;
    end
  end

  always_ff @(posedge issue_clock) begin
    upd_out_bank <= hold_bank;
    upd_out_page <= hold_page_q;
    upd_out_entry <= hold_entry_q;
  end

endmodule
