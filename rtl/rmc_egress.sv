// Response port egress

module rmc_egress
  import rmc_pkg::*;
#(
  localparam int ANSWER_W = OPCODE_W + TAG_W + ENTRY_W
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // results of this port from the row taps
  input  logic [3:0][1:0]               row_hit,
  input  logic [3:0]                    row_park,
  input  logic [3:0][1:0][ANSWER_W-1:0] row_answer,

  // releases for this port
  input  logic                          rel_valid,
  input  logic [ANSWER_W-1:0]           rel_answer,

  // response port
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic [63:0]                   rsp_data,

  // dispatch
  output logic                          credit_hit,
  output logic                          credit_park,
  output logic                          starve,
  output logic                          rel_taken,

  // an answer offered and not taken, for the banks' passes of this port
  output logic                          held,

  // answer flow for the update port
  output logic                          ans_enter_hit,
  output logic                          ans_enter_rel,
  output logic                          ans_leave_hit,
  output logic                          ans_leave_rel
);

  localparam int RSPQ_PTR_W = $clog2(RSP_QUEUE_DEPTH);
  localparam int RELQ_PTR_W = $clog2(REL_QUEUE_DEPTH);
  localparam int STARVE_CYCLES = 16;

  // merge the banks, at most one carries this port's result
  logic                hit_in;
  logic                park_in;
  logic [ANSWER_W-1:0] hit_answer;

  assign hit_in = |row_hit;
  assign park_in = |row_park;

  always_comb begin
    hit_answer = '0;
    for (int row = 0; row < 4; row++) begin
      for (int side = 0; side < 2; side++) begin
        hit_answer = hit_answer | ({ANSWER_W{row_hit[row][side]}} & row_answer[row][side]);
      end
    end
  end

  // response register state
  logic                out_valid_q;
  logic                out_hit_q;
  logic [ANSWER_W-1:0] out_hit_answer_q;
  logic [ANSWER_W-1:0] out_local_answer_q;
  logic                out_bypass_q;
  logic                take;
  logic                out_free;

  // The raw pin gates only the port; inside, the registered valid counts.
  assign rsp_valid = out_valid_q & rst_n;
  assign take = out_valid_q & rsp_ready;
  assign out_free = ~out_valid_q | take;

  // ---------------------------------------------------------------
  // response queue, hits only

  logic [ANSWER_W-1:0]   rspq_data [RSP_QUEUE_DEPTH];
  logic [RSPQ_PTR_W-1:0] rspq_wr_q;
  logic [RSPQ_PTR_W-1:0] rspq_rd_q;
  logic [RSPQ_PTR_W:0]   rspq_count_q;
  logic                  rspq_empty_q;
  logic                  rspq_empty;
  logic                  rspq_push;
  logic                  rspq_pop;

  // ---------------------------------------------------------------
  // release queue

  logic [ANSWER_W-1:0]   relq_data [REL_QUEUE_DEPTH];
  logic [RELQ_PTR_W-1:0] relq_wr_q;
  logic [RELQ_PTR_W-1:0] relq_rd_q;
  logic [RELQ_PTR_W:0]   relq_count_q;
  logic                  relq_empty_q;
  logic                  relq_empty;
  logic                  relq_push;
  logic                  relq_pop;


  // choose what the response register takes
  logic load_queue;
  logic load_bypass;
  logic load_release;

  // Older hits in the queue go first. A release only takes a cycle with
  // no hit waiting and none arriving.
  assign load_queue = out_free & ~rspq_empty;
  assign load_bypass = out_free & rspq_empty & hit_in;
  assign load_release = out_free & rspq_empty & ~hit_in & ~relq_empty;

  assign rspq_push = hit_in & ~load_bypass;
  assign rspq_pop = load_queue;
  assign relq_push = rel_valid;
  assign relq_pop = load_release;

  // Count from registered push and pop, so the response ready pin reaches
  // only the pointers and the empty flags. The exact count is the lagging
  // count corrected by the last push and pop.
  logic                rspq_push_q;
  logic                rspq_pop_q;
  logic                relq_push_q;
  logic                relq_pop_q;
  logic [RSPQ_PTR_W:0] rspq_count;
  logic [RELQ_PTR_W:0] relq_count;
  logic                rspq_one;
  logic                relq_one;

  assign rspq_count = rspq_count_q + (RSPQ_PTR_W+1)'(rspq_push_q) - (RSPQ_PTR_W+1)'(rspq_pop_q);
  assign relq_count = relq_count_q + (RELQ_PTR_W+1)'(relq_push_q) - (RELQ_PTR_W+1)'(relq_pop_q);
  assign rspq_one = rspq_count == (RSPQ_PTR_W+1)'(1);
  assign relq_one = relq_count == (RELQ_PTR_W+1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      rspq_push_q <= 1'b0;
      rspq_pop_q <= 1'b0;
      relq_push_q <= 1'b0;
      relq_pop_q <= 1'b0;
      rspq_count_q <= '0;
      relq_count_q <= '0;
    end else begin
      rspq_push_q <= rspq_push;
      rspq_pop_q <= rspq_pop;
      relq_push_q <= relq_push;
      relq_pop_q <= relq_pop;
      rspq_count_q <= rspq_count;
      relq_count_q <= relq_count;
    end
  end

  // keep the empty flags in registers of their own
  always_ff @(posedge clk) begin
    if (rst) begin
      rspq_empty_q <= 1'b1;
      relq_empty_q <= 1'b1;
    end else begin
      rspq_empty_q <= ~rspq_push & (rspq_empty_q | (rspq_pop & rspq_one));
      relq_empty_q <= ~relq_push & (relq_empty_q | (relq_pop & relq_one));
    end
  end

  assign rspq_empty = rspq_empty_q;
  assign relq_empty = relq_empty_q;

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      rspq_wr_q <= '0;
      rspq_rd_q <= '0;
      relq_wr_q <= '0;
      relq_rd_q <= '0;
    end else begin
      if (rspq_push) begin
        rspq_wr_q <= rspq_wr_q + 1'b1;
      end
      if (rspq_pop) begin
        rspq_rd_q <= rspq_rd_q + 1'b1;
      end
      if (relq_push) begin
        relq_wr_q <= relq_wr_q + 1'b1;
      end
      if (relq_pop) begin
        relq_rd_q <= relq_rd_q + 1'b1;
      end
    end
  end

  // Store every arriving hit at the write pointer, which moves only when
  // the hit stays queued. This keeps the ready pin off the entry gates.
  // Entries are data only and are read only after they were written, so
  // they have no reset.
  for (genvar index = 0; index < RSP_QUEUE_DEPTH; index++) begin : g_rspq
    logic                entry_clk;
    logic [ANSWER_W-1:0] entry_q;

    rmc_clock_gate u_gate (
      .clk      (clk),
      .enable   (hit_in && rspq_wr_q == RSPQ_PTR_W'(index)),
      .force_on (1'b0),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= hit_answer;
    end

    assign rspq_data[index] = entry_q;
  end

  for (genvar index = 0; index < REL_QUEUE_DEPTH; index++) begin : g_relq
    logic                entry_clk;
    logic [ANSWER_W-1:0] entry_q;

    rmc_clock_gate u_gate (
      .clk      (clk),
      .enable   (relq_push && relq_wr_q == RELQ_PTR_W'(index)),
      .force_on (1'b0),
      .scan_en  (scan_en),
      .gclk     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= rel_answer;
    end

    assign relq_data[index] = entry_q;
  end

  // ---------------------------------------------------------------
  // response register

  // Gate the response register with its load condition, so that the
  // response ready pin reaches only the clock gate. A hit that bypasses
  // the empty queue lands in a register of its own, so the crossing from
  // the rows ends in the select by port alone, and the port takes the
  // answer through a 2:1 mux behind the registers.
  logic                out_clk;
  logic                bypass;
  logic [ANSWER_W-1:0] local_answer;
  logic [ANSWER_W-1:0] out_answer;

  rmc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_free),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (out_clk)
  );

  assign bypass = rspq_empty & hit_in;
  assign local_answer = rspq_empty ? relq_data[relq_rd_q] : rspq_data[rspq_rd_q];

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_hit_q <= 1'b0;
    end else begin
      out_valid_q <= ~rspq_empty | hit_in | ~relq_empty;
      out_hit_q <= ~rspq_empty | hit_in;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_bypass_q <= 1'b0;
    end else begin
      out_bypass_q <= bypass;
    end
  end

  // The answers are data only, so the reset is kept off their wide logic.
  always_ff @(posedge out_clk) begin
    out_hit_answer_q <= hit_answer;
    out_local_answer_q <= local_answer;
  end

  assign out_answer = out_bypass_q ? out_hit_answer_q : out_local_answer_q;

  // answer fields: reserved, mapped, hit, opcode, tag, tier and frame
  assign rsp_data = {13'b0,
                     out_answer[ENTRY_MAPPED],
                     out_hit_q,
                     out_answer[ANSWER_W-1:ENTRY_W],
                     out_answer[ENTRY_MAPPED-1:0]};

  // ---------------------------------------------------------------
  // credits and starvation

  logic [$clog2(STARVE_CYCLES)-1:0] wait_q;

  // Count the cycles the head release has waited, and ask the dispatch
  // to skip one request of this port every 16 of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_park <= 1'b0;
      rel_taken <= 1'b0;
      wait_q <= '0;
      starve <= 1'b0;
    end else begin
      credit_park <= park_in;
      rel_taken <= relq_pop;
      if (relq_empty || relq_pop) begin
        wait_q <= '0;
      end else begin
        wait_q <= wait_q + 1'b1;
      end
      starve <= ~relq_empty & ~relq_pop & (wait_q == '1);
    end
  end

  assign credit_hit = ans_leave_hit;

  // Register the answer flow before it crosses the spine to the update
  // port, each pulse one cycle after the edge that moved its answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      ans_enter_hit <= 1'b0;
      ans_enter_rel <= 1'b0;
      ans_leave_hit <= 1'b0;
      ans_leave_rel <= 1'b0;
    end else begin
      ans_enter_hit <= hit_in;
      ans_enter_rel <= rel_valid;
      ans_leave_hit <= take & out_hit_q;
      ans_leave_rel <= take & ~out_hit_q;
    end
  end

  // Flag each cycle in which the port holds an answer and is not ready, one
  // cycle after it, for the banks. Only such cycles count toward a bank's
  // pass of this port, so a port that takes every answer is never passed.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= out_valid_q & ~rsp_ready;
    end
  end

  // credits and turns keep the queues from overflowing
  logic [11:0] row_result;

  assign row_result = {row_hit, row_park};

  result_single: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !rst_n)
    (row_result & (row_result - 1'b1)) == '0);
  rspq_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !rst_n)
    !(rspq_push && !rspq_pop && rspq_count == (RSPQ_PTR_W+1)'(RSP_QUEUE_DEPTH)));
  relq_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !rst_n)
    !(relq_push && !relq_pop && relq_count == (RELQ_PTR_W+1)'(REL_QUEUE_DEPTH)));

endmodule
