// Table read and fill port

module rmc_table_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        scan_en,

  // use bits 39:3 of the base
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] cfg_table_base,
  // verilator lint_on UNUSEDSIGNAL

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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] tbl_fill_data,
  // verilator lint_on UNUSEDSIGNAL

  // fills to the row taps
  output logic        fill_valid,
  output logic [2:0]  fill_bank,
  output logic [28:0] fill_page,
  output logic [30:0] fill_entry,
  input  logic [7:0]  fill_done
);

  import rmc_pkg::*;

  // A turn's return reaches ret_valid_q this many cycles after its grant
  // register was set: row tap, bank input, bank output, row tap, this input.
  localparam int RETURN_CYCLES = 5;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int RESERVE_W = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(FILL_DEPTH + 1);

  // register spine inputs
  logic [BANKS-1:0]  pending_q;
  logic              ret_valid_q;
  logic [PAGE_W-1:0] ret_page_q;
  logic [BANKS-1:0]  fill_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      ret_valid_q <= 1'b0;
      fill_done_q <= '0;
    end else begin
      pending_q <= treq_pending;
      ret_valid_q <= treq_ret_valid;
      fill_done_q <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    ret_page_q <= treq_ret_page;
  end

  // track turns in flight
  logic [RETURN_CYCLES:1] turn_pipe;
  logic                   turn_given;
  logic                   turn_back;
  logic                   turn_next;

  assign turn_given = |treq_grant;
  assign turn_back = turn_pipe[RETURN_CYCLES];

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_pipe <= '0;
    end else begin
      turn_pipe <= {turn_pipe[RETURN_CYCLES-1:1], turn_given};
    end
  end

  // queue the pages that the turns bring back
  logic [PAGE_W-1:0]    queue_page [QUEUE_DEPTH];
  logic [QUEUE_PTR_W:0] queue_wr_ptr;
  logic [QUEUE_PTR_W:0] queue_rd_ptr;
  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_pop_q;
  logic                 queue_filled;

  assign queue_push = turn_back & ret_valid_q;
  assign queue_filled = queue_wr_ptr != queue_rd_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_ptr <= '0;
      queue_pop_q <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= queue_wr_ptr + 1'b1;
      end
      queue_pop_q <= queue_pop;
    end
  end

  // Queue slots have no reset, so their gates are not forced on in reset,
  // where a load would change what they hold. The same holds for the fill
  // registers below.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clock;

    rmc_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (queue_push & (queue_wr_ptr[QUEUE_PTR_W-1:0] == QUEUE_PTR_W'(slot))),
      .force_on (1'b0),
      .scan_en  (scan_en),
      .gclk     (slot_clock)
    );

    logic [PAGE_W-1:0] page_q;

    always_ff @(posedge slot_clock) begin
      page_q <= ret_page_q;
    end

    assign queue_page[slot] = page_q;
  end

  // Reserve a queue slot for every turn in flight, because a turn may
  // bring back a read and the spine cannot be stopped. A slot is freed
  // one cycle after its read left the queue, which keeps tbl_req_ready
  // out of the count.
  logic [RESERVE_W-1:0] reserved_q;
  logic                 turn_empty;
  logic                 turn_allowed;

  assign turn_empty = turn_back & ~ret_valid_q;
  assign turn_allowed = reserved_q < RESERVE_W'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + RESERVE_W'(turn_next)
                  - RESERVE_W'(queue_pop_q) - RESERVE_W'(turn_empty);
    end
  end

  // pick the next pending bank after the last grant
  logic [BANK_W-1:0] last_bank_q;
  logic              pick_found;
  logic [BANK_W-1:0] pick_bank;

  assign turn_next = pick_found & turn_allowed;

  always_comb begin
    pick_found = 1'b0;
    pick_bank = last_bank_q;
    for (int step = 1; step <= BANKS; step++) begin
      if (!pick_found && pending_q[BANK_W'(last_bank_q + BANK_W'(step))]) begin
        pick_found = 1'b1;
        pick_bank = BANK_W'(last_bank_q + BANK_W'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      treq_grant <= '0;
      last_bank_q <= '0;
    end else begin
      treq_grant <= '0;
      if (turn_next) begin
        treq_grant[pick_bank] <= 1'b1;
        last_bank_q <= pick_bank;
      end
    end
  end

  // Stage the head of the queue in a register ahead of the address adder,
  // so tbl_req_ready only selects between registers.
  logic              head_valid_q;
  logic [PAGE_W-1:0] head_page_q;
  logic              head_free;
  logic              out_valid_q;
  logic              out_load;

  assign out_load = ~out_valid_q | tbl_req_ready;
  assign head_free = ~head_valid_q | out_load;
  assign queue_pop = head_free & queue_filled;

  // The head, the address and the read pointer load only while the queue
  // or the head holds a page. Their loads stay selected by tbl_req_ready
  // behind the gate, which keeps that port off the gate's enable.
  logic head_clock;

  rmc_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (queue_filled | head_valid_q),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (rst) begin
      queue_rd_ptr <= '0;
    end else if (queue_pop) begin
      queue_rd_ptr <= queue_rd_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= queue_filled;
    end
  end

  always_ff @(posedge head_clock) begin
    if (queue_pop) begin
      head_page_q <= queue_page[queue_rd_ptr[QUEUE_PTR_W-1:0]];
    end
  end

  // drive the table read from a register
  logic [ADDR_W-1:3] req_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= head_valid_q;
    end
  end

  always_ff @(posedge head_clock) begin
    if (out_load && head_valid_q) begin
      req_word_q <= cfg_table_base[ADDR_W-1:3] + (ADDR_W-3)'(head_page_q);
    end
  end

  assign tbl_req_addr = {req_word_q, 3'b000};

  assign tbl_req_valid = out_valid_q & rst_n;

  // hold one fill ahead of the credit check
  logic              hold_valid_q;
  logic [PAGE_W-1:0] hold_page_q;
  logic [ENTRY_W-1:0] hold_entry_q;
  logic [BANK_W-1:0] hold_bank;
  logic              fill_ready_q;
  logic              fill_accept;
  logic              fill_issue;
  logic              hold_valid_next;

  logic              accept_clock;

  assign fill_accept = tbl_fill_valid & fill_ready_q;
  assign hold_bank = page_bank(hold_page_q);

  rmc_clock_gate u_accept_gate (
    .clk      (clk),
    .enable   (fill_accept),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    hold_page_q <= tbl_fill_data[ENTRY_W +: PAGE_W];
    hold_entry_q <= tbl_fill_data[ENTRY_W-1:0];
  end

  // count fill credits per bank
  logic [CREDIT_W-1:0] credit_q [BANKS];

  assign fill_issue = hold_valid_q & (credit_q[hold_bank] != '0);
  assign hold_valid_next = fill_accept | (hold_valid_q & ~fill_issue);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst) begin
        credit_q[bank] <= CREDIT_W'(FILL_DEPTH);
      end else begin
        credit_q[bank] <= credit_q[bank]
                        + CREDIT_W'(fill_done_q[bank])
                        - CREDIT_W'(fill_issue && hold_bank == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
      fill_ready_q <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      hold_valid_q <= hold_valid_next;
      fill_ready_q <= ~hold_valid_next;
      fill_valid <= fill_issue;
    end
  end

  // send the fill to its bank
  logic issue_clock;

  rmc_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (fill_issue),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    fill_bank <= hold_bank;
    fill_page <= hold_page_q;
    fill_entry <= hold_entry_q;
  end

  assign tbl_fill_ready = fill_ready_q & rst_n;

endmodule
