// Request port skid buffer

module rmc_ingress
  import rmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // request port
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [PAGE_W-1:0]             req_page,
  input  logic [TAG_W-1:0]              req_tag,
  input  logic [OPCODE_W-1:0]           req_opcode,

  // dispatch side
  input  logic                          open_next,
  input  logic                          credit_room,
  input  logic                          bank_room,
  input  logic                          pop,
  output logic                          push,
  output logic [1:0]                    entry_valid,
  output logic [1:0][PAGE_W-1:0]        entry_page,
  output logic [BANK_W-1:0]             head_bank,
  output logic [TAG_W-1:0]              head_tag,
  output logic [OPCODE_W-1:0]           head_opcode
);

  localparam int SLOT_W = BANK_W + OPCODE_W + TAG_W + PAGE_W;

  logic              ready_q;
  logic [1:0]        valid_q;
  logic [SLOT_W-1:0] head_q;
  logic [SLOT_W-1:0] second_q;
  logic [SLOT_W-1:0] incoming;

  // The raw pin closes the port at once, before the synchronized reset
  // reaches the registers, so no request is taken while rst_n is low.
  // Inside, the registered ready counts, and a request taken there in
  // those cycles is cleared by the reset that follows.
  assign req_ready = ready_q & rst_n;
  assign push = req_valid & ready_q;

  // hash the page on the way in
  assign incoming = {page_bank(req_page), req_opcode, req_tag, req_page};

  // shift toward the head
  logic left_none;
  logic left_one;
  logic load_head;
  logic load_second;
  logic [1:0] valid_next;

  assign left_none = ~valid_q[0] | (pop & ~valid_q[1]);
  assign left_one = (valid_q[0] & ~valid_q[1] & ~pop) | (valid_q[1] & pop);
  assign load_head = (pop & valid_q[1]) | (left_none & push);
  assign load_second = left_one & push;

  assign valid_next[0] = ~left_none | push;
  assign valid_next[1] = (valid_q[1] & ~pop) | load_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= open_next & ~valid_next[1] & credit_room & bank_room;
    end
  end

  // gate slot clocks to loads
  logic head_clk;
  logic second_clk;

  rmc_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (load_head),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (head_clk)
  );

  rmc_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (load_second),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_q <= '0;
    end else if (pop && valid_q[1]) begin
      head_q <= second_q;
    end else begin
      head_q <= incoming;
    end
  end

  always_ff @(posedge second_clk) begin
    if (rst) begin
      second_q <= '0;
    end else begin
      second_q <= incoming;
    end
  end

  // present both entries to the dispatch
  assign entry_valid = valid_q;
  assign entry_page[0] = head_q[PAGE_W-1:0];
  assign entry_page[1] = second_q[PAGE_W-1:0];
  assign head_tag = head_q[PAGE_W +: TAG_W];
  assign head_opcode = head_q[PAGE_W+TAG_W +: OPCODE_W];
  assign head_bank = head_q[PAGE_W+TAG_W+OPCODE_W +: BANK_W];

endmodule
