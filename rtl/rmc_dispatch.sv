// Lookup dispatch and bank turns

module rmc_dispatch
  import rmc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // configuration and commands
  input  logic                              cfg_enable,
  input  logic                              cmd_invalidate,

  // skid buffers of both request ports
  input  logic [1:0]                        push,
  input  logic [1:0][1:0]                   entry_valid,
  input  logic [1:0][1:0][PAGE_W-1:0]       entry_page,
  input  logic [1:0][BANK_W-1:0]            head_bank,
  input  logic [1:0][TAG_W-1:0]             head_tag,
  input  logic [1:0][OPCODE_W-1:0]          head_opcode,
  output logic [1:0]                        pop,
  output logic                              open_next,
  output logic [1:0]                        credit_room,
  output logic [1:0]                        bank_room,

  // bank status from the row taps
  input  logic [BANKS-1:0]                  bank_hold,
  input  logic [BANKS-1:0]                  bank_ready,
  input  logic [BANKS-1:0]                  bank_idle,
  input  logic [BANKS-1:0][1:0]             bank_rel_pending,

  // egresses
  input  logic [1:0]                        credit_hit,
  input  logic [1:0]                        credit_park,
  input  logic [1:0]                        starve,
  input  logic [1:0]                        rel_taken,
  input  logic [1:0]                        rel_arrived,

  // lookups that leave their bank as a hit or as a release, and those that
  // park as the first request of a group, from the row taps
  input  logic [1:0][BANKS-1:0]             bank_hit,
  input  logic [1:0][BANKS-1:0]             bank_release,
  input  logic [1:0][BANKS-1:0]             bank_lead,

  // outbound lanes, one per request port
  output logic [1:0][BANKS-1:0]             lane_valid,
  output logic [1:0][PAGE_W-1:0]            lane_page,
  output logic [1:0][TAG_W-1:0]             lane_tag,
  output logic [1:0][OPCODE_W-1:0]          lane_opcode,

  // bank control
  output logic [BANKS-1:0]                  rel_grant,
  output logic                              rel_grant_port,
  output logic                              sweep_start,

  // status and events
  output logic                              stat_open,
  output logic                              stat_init_done,
  output logic                              stat_invalidating,
  output logic                              upd_hold,
  output logic [1:0]                        evt_lookup
);

  localparam int CREDIT_W = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int TURN_TRIP = 5;

  // Land the bank status from the spine in registers, so that a whole
  // cycle is left for the dispatch decision. A bank's hold reaches the
  // decision two cycles after it rose at the bank's pins.
  logic [BANKS-1:0] hold_q;
  logic [BANKS-1:0] ready_q;
  logic [BANKS-1:0] idle_q;
  logic [BANKS-1:0][1:0] rel_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= '0;
      ready_q <= '0;
      idle_q <= '0;
      rel_pending_q <= '0;
    end else begin
      hold_q <= bank_hold;
      ready_q <= bank_ready;
      idle_q <= bank_idle;
      rel_pending_q <= bank_rel_pending;
    end
  end

  // ---------------------------------------------------------------
  // arrival order across the ports

  // age_q[i][j] is set when entry i of port 0 arrived no later than
  // entry j of port 1. Port 0 counts as older within one cycle.
  logic [1:0][1:0] age_q;
  logic [1:0][1:0] arrived_next;
  logic [1:0][1:0] age_next;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic left_none;
      logic left_one;
      left_none = ~entry_valid[port][0] | (pop[port] & ~entry_valid[port][1]);
      left_one = (entry_valid[port][0] & ~entry_valid[port][1] & ~pop[port])
               | (entry_valid[port][1] & pop[port]);
      arrived_next[port][0] = left_none & push[port];
      arrived_next[port][1] = left_one & push[port];
    end
  end

  // Entries that stay move down one slot when their port pops.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        logic source_0;
        logic source_1;
        source_0 = (i == 0) ? pop[0] : 1'b1;
        source_1 = (j == 0) ? pop[1] : 1'b1;
        if (arrived_next[1][j]) begin
          age_next[i][j] = 1'b1;
        end else if (arrived_next[0][i]) begin
          age_next[i][j] = 1'b0;
        end else begin
          age_next[i][j] = age_q[source_0][source_1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= '0;
    end else begin
      age_q <= age_next;
    end
  end

  // hold a head behind an older request for its page on the other port
  logic [1:0] same_page_0;
  logic [1:0] same_page_1;
  logic [1:0] blocked;

  assign same_page_0[0] = entry_page[0][0] == entry_page[1][0];
  assign same_page_0[1] = entry_page[0][0] == entry_page[1][1];
  assign same_page_1[0] = same_page_0[0];
  assign same_page_1[1] = entry_page[0][1] == entry_page[1][0];

  assign blocked[0] = |(entry_valid[1] & same_page_0 & ~{age_q[0][1], age_q[0][0]});
  assign blocked[1] = |(entry_valid[0] & same_page_1 & {age_q[1][0], age_q[0][0]});

  // ---------------------------------------------------------------
  // response credits

  logic [1:0][CREDIT_W-1:0] credit_q;
  logic [1:0][CREDIT_W-1:0] credit_back;
  logic [1:0]               credit_free;

  // Add the returns first, because the dispatch decision comes late.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      credit_back[port] = credit_q[port]
                        + CREDIT_W'(credit_hit[port])
                        + CREDIT_W'(credit_park[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (rst) begin
        credit_q[port] <= CREDIT_W'(RSP_QUEUE_DEPTH);
      end else if (pop[port]) begin
        credit_q[port] <= credit_back[port] - 1'b1;
      end else begin
        credit_q[port] <= credit_back[port];
      end
    end
  end

  assign credit_free[0] = credit_q[0] != '0;
  assign credit_free[1] = credit_q[1] != '0;

  // A port takes a request only while its credits cover every request
  // that its skid buffer holds, so that no request waits there for a
  // credit, which only the port's response handshakes give back. A pop
  // takes one credit and one entry alike, so the room after this cycle
  // is the credits with their returns, less the entries held and the
  // request taken in this cycle.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      credit_room[port] = credit_back[port] > CREDIT_W'(entry_valid[port][0])
                                            + CREDIT_W'(entry_valid[port][1])
                                            + CREDIT_W'(push[port]);
    end
  end

  // every request in a skid buffer holds a credit
  credit_covers_skid: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (credit_q[0] >= CREDIT_W'(entry_valid[0][0]) + CREDIT_W'(entry_valid[0][1]))
    && (credit_q[1] >= CREDIT_W'(entry_valid[1][0]) + CREDIT_W'(entry_valid[1][1])));

  // ---------------------------------------------------------------
  // parked entries that each port may fill in each bank

  // A bank holds once at most 9 of its 40 parked entries are free, that
  // is with 31 in use. A request that led a group takes one entry, and one
  // that joined a group can keep the group's entry in use too once the
  // group's first request has left, so it takes at most two. A lookup not
  // yet parked may become either. A port therefore takes a request only
  // while every bank would stay within 28 entries of its requests if the
  // request and all that the port holds for the bank joined groups. The
  // requests of a port whose response port is held then take at most 28
  // entries of a bank, and 2 more stay for requests of the other port that
  // wait behind them, for their page, before the bank holds.
  localparam int ENTRY_BUDGET = 28;
  localparam int LOOKUP_W = $clog2(ENTRY_BUDGET + 2);
  localparam int WEIGHT_W = LOOKUP_W + 1;

  // lookups_q counts the port's lookups in the bank from their pop until
  // they leave the bank as a hit or as a release. leaders_q counts those
  // that parked as the first request of their group, less one for each
  // release while it is not zero: a release does not say whether it was
  // a group's first request, so leaders_q never exceeds the true number,
  // and the weight below never falls short.
  logic [1:0][BANKS-1:0][LOOKUP_W-1:0] lookups_q;
  logic [1:0][BANKS-1:0][LOOKUP_W-1:0] leaders_q;
  logic [1:0][BANKS-1:0][WEIGHT_W-1:0] weight;
  logic [1:0]                          room_low;
  logic [1:0][BANK_W-1:0]              second_bank;

  // Land the flags from the row taps in registers first, so that the
  // counts see them a cycle later, which only keeps a count high for a
  // cycle longer, and the spine's wires end at a register.
  logic [1:0][BANKS-1:0] hit_q;
  logic [1:0][BANKS-1:0] release_q;
  logic [1:0][BANKS-1:0] lead_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= '0;
      release_q <= '0;
      lead_q <= '0;
    end else begin
      hit_q <= bank_hit;
      release_q <= bank_release;
      lead_q <= bank_lead;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rst) begin
          lookups_q[port][bank] <= '0;
          leaders_q[port][bank] <= '0;
        end else begin
          lookups_q[port][bank] <= lookups_q[port][bank]
                                 + LOOKUP_W'(pop[port] && head_bank[port] == BANK_W'(bank))
                                 - LOOKUP_W'(hit_q[port][bank])
                                 - LOOKUP_W'(release_q[port][bank]);
          leaders_q[port][bank] <= leaders_q[port][bank]
                                 + LOOKUP_W'(lead_q[port][bank])
                                 - LOOKUP_W'(release_q[port][bank] && leaders_q[port][bank] != '0);
        end
      end
    end
  end

  // Every counted lookup weighs two entries, less one for each that is
  // known to have led its group. A port takes a request only while every
  // bank has room for two entries more for each request of the skid
  // buffer for that bank, for the request taken in this cycle and for one
  // more. Lookups that leave in this cycle are not counted back, so the
  // room is never overstated. The request taken in this cycle comes from
  // the port's valid pin late in the cycle, so the room is found both
  // with and without it, and the push only selects.
  logic [1:0] low_stay;
  logic [1:0] low_push;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      second_bank[port] = page_bank(entry_page[port][1]);
      low_stay[port] = 1'b0;
      low_push[port] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [1:0]          queued;
        logic [WEIGHT_W-1:0] need;
        weight[port][bank] = {lookups_q[port][bank], 1'b0} - WEIGHT_W'(leaders_q[port][bank]);
        queued = 2'(entry_valid[port][0] && head_bank[port] == BANK_W'(bank))
               + 2'(entry_valid[port][1] && second_bank[port] == BANK_W'(bank));
        need = weight[port][bank] + WEIGHT_W'({queued, 1'b0});
        low_stay[port] = low_stay[port] | (need > WEIGHT_W'(ENTRY_BUDGET - 2));
        low_push[port] = low_push[port] | (need > WEIGHT_W'(ENTRY_BUDGET - 4));
      end
      room_low[port] = push[port] ? low_push[port] : low_stay[port];
      bank_room[port] = ~room_low[port];
    end
  end

  // Every weight stays within the budget, and no count falls below zero,
  // which would wrap it past the budget.
  function automatic logic within_budget(input logic [BANKS-1:0][LOOKUP_W-1:0] lookups,
                                         input logic [BANKS-1:0][LOOKUP_W-1:0] leaders,
                                         input logic [BANKS-1:0][WEIGHT_W-1:0] weights);
    within_budget = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      within_budget = within_budget
                    & (lookups[bank] <= LOOKUP_W'(ENTRY_BUDGET))
                    & (leaders[bank] <= lookups[bank])
                    & (weights[bank] <= WEIGHT_W'(ENTRY_BUDGET));
    end
  endfunction

  entries_within_budget: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    within_budget(lookups_q[0], leaders_q[0], weight[0]) && within_budget(lookups_q[1], leaders_q[1], weight[1]));

  // ---------------------------------------------------------------
  // one lookup per bank per cycle

  logic [1:0] eligible;
  logic       conflict;
  logic       priority_q;

  // A starving release takes the port's slot, so its head waits a cycle.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      eligible[port] = entry_valid[port][0]
                     & ~blocked[port]
                     & ~hold_q[head_bank[port]]
                     & credit_free[port]
                     & ~starve[port];
    end
  end

  assign conflict = &eligible & (head_bank[0] == head_bank[1]);
  assign pop[0] = eligible[0] & ~(conflict & priority_q);
  assign pop[1] = eligible[1] & ~(conflict & ~priority_q);

  // alternate the winner of bank conflicts
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_q <= 1'b0;
    end else if (conflict) begin
      priority_q <= ~priority_q;
    end
  end

  // load the lanes
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (rst) begin
        lane_valid[port] <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          lane_valid[port][bank] <= pop[port] & (head_bank[port] == BANK_W'(bank));
        end
      end
    end
  end

  // Lane data loads every cycle and needs no reset.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      lane_page[port] <= entry_page[port][0];
      lane_tag[port] <= head_tag[port];
      lane_opcode[port] <= head_opcode[port];
    end
  end

  assign evt_lookup[0] = |lane_valid[0];
  assign evt_lookup[1] = |lane_valid[1];

  // ---------------------------------------------------------------
  // release turns

  // A turn is for one response port, and the bank then releases only a
  // request for that port. Each port holds one credit per entry of its
  // release queue: a turn takes one, and it comes back when the release
  // leaves the queue or when the turn returns empty.
  localparam int REL_CREDIT_W = $clog2(REL_QUEUE_DEPTH + 1);

  logic [1:0][BANKS-1:0]        pending_for;
  logic [1:0][TURN_TRIP-1:0]    turn_pipe_q;
  logic [1:0][REL_CREDIT_W-1:0] rel_credit_q;
  logic [1:0]                   rel_empty;
  logic [1:0]                   port_turn;
  logic [1:0]                   port_wanted;
  logic                         last_port_q;
  logic                         turn_port;
  logic                         turn_any;
  logic [1:0][BANKS-1:0]        above_last_q;
  logic [1:0][BANKS-1:0]        pending_above;
  logic [1:0][BANKS-1:0]        pick_from;
  logic [1:0][BANKS-1:0]        pick;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        pending_for[port][bank] = rel_pending_q[bank][port];
      end
      port_wanted[port] = (rel_credit_q[port] != '0) & (|pending_for[port]);
      rel_empty[port] = turn_pipe_q[port][TURN_TRIP-1] & ~rel_arrived[port];
    end
  end

  // alternate between the ports that want a turn
  assign turn_any = |port_wanted;
  assign turn_port = (&port_wanted) ? ~last_port_q : port_wanted[1];
  assign port_turn[0] = turn_any & ~turn_port;
  assign port_turn[1] = turn_any & turn_port;

  // Pick a bank for each port at once, the lowest pending bank above the
  // port's last turn, else its lowest pending bank.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pending_above[port] = pending_for[port] & above_last_q[port];
      pick_from[port] = (|pending_above[port]) ? pending_above[port] : pending_for[port];
      pick[port] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pick_from[port][bank] && pick[port] == '0) begin
          pick[port][bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_grant <= '0;
      rel_grant_port <= 1'b0;
      last_port_q <= 1'b1;
      above_last_q <= '0;
      turn_pipe_q <= '0;
    end else begin
      rel_grant <= ({BANKS{port_turn[0]}} & pick[0]) | ({BANKS{port_turn[1]}} & pick[1]);
      rel_grant_port <= turn_port;
      if (turn_any) begin
        last_port_q <= turn_port;
      end
      for (int port = 0; port < 2; port++) begin
        if (port_turn[port]) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            above_last_q[port][bank] <= |(pick[port] & BANKS'((1 << bank) - 1));
          end
        end
        turn_pipe_q[port] <= {turn_pipe_q[port][TURN_TRIP-2:0], port_turn[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (rst) begin
        rel_credit_q[port] <= REL_CREDIT_W'(REL_QUEUE_DEPTH);
      end else begin
        rel_credit_q[port] <= rel_credit_q[port]
                            + REL_CREDIT_W'(rel_taken[port])
                            + REL_CREDIT_W'(rel_empty[port])
                            - REL_CREDIT_W'(port_turn[port]);
      end
    end
  end

  // a release arrives only at the end of a turn of its port
  release_on_turn: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (rel_arrived & ~{turn_pipe_q[1][TURN_TRIP-1], turn_pipe_q[0][TURN_TRIP-1]}) == '0);

  // ---------------------------------------------------------------
  // port opening and invalidate-all

  typedef enum logic [1:0] {
    PORTS_RUN,
    PORTS_DRAIN,
    PORTS_SWEEP
  } ports_state_t;

  ports_state_t state_q;
  logic [3:0]   wait_q;
  logic         all_ready;
  logic         all_idle;
  logic         ingress_empty;

  assign all_ready = &ready_q;
  assign all_idle = &idle_q;
  assign ingress_empty = ~entry_valid[0][0] & ~entry_valid[1][0];

  // Count out the lookups still on the spine before trusting the banks'
  // idle, and the sweep command's trip before trusting their ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= PORTS_RUN;
      wait_q <= '0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      case (state_q)
        PORTS_RUN: begin
          wait_q <= '0;
          if (cmd_invalidate) begin
            state_q <= PORTS_DRAIN;
          end
        end
        PORTS_DRAIN: begin
          if (!ingress_empty) begin
            wait_q <= '0;
          end else if (wait_q != '1) begin
            wait_q <= wait_q + 1'b1;
          end else if (all_idle && all_ready) begin
            state_q <= PORTS_SWEEP;
            wait_q <= '0;
            sweep_start <= 1'b1;
          end
        end
        default: begin
          if (wait_q != '1) begin
            wait_q <= wait_q + 1'b1;
          end else if (all_ready) begin
            state_q <= PORTS_RUN;
          end
        end
      endcase
    end
  end

  assign open_next = cfg_enable & all_ready & (state_q == PORTS_RUN) & ~cmd_invalidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_open <= 1'b0;
    end else begin
      stat_open <= open_next;
    end
  end

  assign stat_init_done = all_ready;
  assign stat_invalidating = state_q != PORTS_RUN;

  // Hold the update port while the drain waits for every bank to go
  // idle, since a stream of updates would otherwise keep some bank busy
  // in every cycle and the sweep would never start.
  assign upd_hold = state_q == PORTS_DRAIN;

endmodule
