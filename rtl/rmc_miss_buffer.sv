// Bank parked misses and groups

module rmc_miss_buffer
  import rmc_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // lookup pipeline
  input  logic [PAGE_W-1:0]    e4_page,
  input  logic                 e5_lookup,
  input  logic                 e5_hit,
  input  logic                 e5_port,
  input  logic [PAGE_W-1:0]    e5_page,
  input  logic [TAG_W-1:0]     e5_tag,
  input  logic [OPCODE_W-1:0]  e5_opcode,
  output logic                 park_merge,

  // releases
  input  logic                 rel_grant,
  input  logic                 rel_grant_port,
  output logic                 rel_valid,
  output logic                 rel_port,
  output logic [TAG_W-1:0]     rel_tag,
  output logic [OPCODE_W-1:0]  rel_opcode,
  output logic [ENTRY_W-1:0]   rel_entry,
  output logic [1:0]           rel_pending,
  input  logic [1:0]           rsp_held,

  // table reads
  input  logic                 treq_grant,
  output logic                 treq_valid,
  output logic [PAGE_W-1:0]    treq_page,
  output logic                 treq_pending,

  // fills
  input  logic                 fill_valid,
  input  logic [PAGE_W-1:0]    fill_page,
  input  logic [ENTRY_W-1:0]   fill_entry,
  output logic                 fill_done,
  output logic                 fill_drop,

  // updates
  input  logic                 upd_valid,
  input  logic [PAGE_W-1:0]    upd_page,
  input  logic [ENTRY_W-1:0]   upd_entry,
  output logic                 upd_done,
  output logic                 upd_drop,

  // SRAM work
  output logic                 job_start,
  output logic                 job_update,
  output logic [PAGE_W-1:0]    job_page,
  output logic [ENTRY_W-1:0]   job_entry,
  input  logic                 job_done,
  input  logic                 job_found,
  input  logic                 starved,

  // status
  output logic                 hold,
  output logic                 busy
);

  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  // Lookups that can still allocate after the free count falls to the
  // reserve: those in E1 to E5, and three dispatched while hold passes the
  // bank, row tap and dispatch registers. One more is kept spare.
  localparam int HOLD_RESERVE = 9;

  // Cycles that a bank shows a release pending for a port with no turn for
  // that port, while that port's response register holds an answer that is
  // not taken, before it passes that port's ready requests (PASS_WAIT_W - 1
  // bits of count). A port that takes every answer is never passed.
  localparam int PASS_WAIT_W = 6;

  typedef enum logic [1:0] {
    SVC_IDLE,
    SVC_MATCH,
    SVC_APPLY,
    SVC_JOB
  } svc_state_t;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode = encode | INDEX_W'(i);
      end
    end
  endfunction

  function automatic logic [COUNT_W-1:0] ones(input logic [ENTRIES-1:0] vector);
    ones = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ones = ones + COUNT_W'(vector[i]);
    end
  endfunction

  // request part of each slot
  logic [ENTRIES-1:0]                 req_valid;
  logic [ENTRIES-1:0]                 req_head;
  logic [ENTRIES-1:0]                 req_tail;
  logic [ENTRIES-1:0]                 req_ready;
  logic [ENTRIES-1:0][INDEX_W-1:0]    req_next;
  logic [ENTRIES-1:0][INDEX_W-1:0]    req_group;
  logic [ENTRIES-1:0]                 req_port;
  logic [ENTRIES-1:0]                 req_wait;
  logic [ENTRIES-1:0][INDEX_W-1:0]    req_after;
  logic [ENTRIES-1:0][TAG_W-1:0]      req_tag;
  logic [ENTRIES-1:0][OPCODE_W-1:0]   req_opcode;

  // group part of each slot, used while its leader's group is open
  logic [ENTRIES-1:0]                 grp_open;
  logic [ENTRIES-1:0]                 grp_filled;
  logic [ENTRIES-1:0]                 grp_updated;
  logic [ENTRIES-1:0]                 grp_writing;
  logic [ENTRIES-1:0]                 grp_treq;
  logic [1:0][ENTRIES-1:0]            grp_members;
  logic [ENTRIES-1:0][PAGE_W-1:0]     grp_page;
  logic [ENTRIES-1:0][ENTRY_W-1:0]    grp_entry;

  // service sequencer for fills and updates
  svc_state_t                         svc_state;
  logic                               svc_update;
  logic [PAGE_W-1:0]                  svc_page;
  logic [ENTRY_W-1:0]                 svc_entry;
  logic [ENTRIES-1:0]                 svc_match;
  logic [INDEX_W-1:0]                 svc_index;
  logic                               svc_matched;

  // match the E4 lookup's page against the open groups
  logic [ENTRIES-1:0]                 lookup_match;
  logic                               same_ahead;
  logic                               alloc_ahead;
  logic [ENTRIES-1:0]                 alloc_ahead_slot;
  logic [INDEX_W-1:0]                 alloc_ahead_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_match <= '0;
      same_ahead <= 1'b0;
    end else begin
      for (int g = 0; g < ENTRIES; g++) begin
        lookup_match[g] <= grp_open[g] & (grp_page[g] == e4_page);
      end
      same_ahead <= e5_lookup & (e4_page == e5_page);
    end
  end

  // lookup decision at E6: merge into an open group or lead a new one
  logic                               bypass;
  logic [ENTRIES-1:0]                 found_groups;
  logic                               park_lead;
  logic                               park;
  logic [INDEX_W-1:0]                 merge_index;
  logic [ENTRIES-1:0]                 slot_free;
  logic [ENTRIES-1:0]                 slot_pick;
  logic [INDEX_W-1:0]                 slot_index;
  logic [INDEX_W-1:0]                 new_group;
  logic                               new_head;
  logic                               new_ready;
  logic                               new_wait;
  logic [ENTRIES-1:0]                 after_pick;
  logic [INDEX_W-1:0]                 new_after;
  logic [ENTRIES-1:0]                 alloc;
  logic [ENTRIES-1:0]                 lead;

  // releases
  logic [ENTRIES-1:0]                 releasable;
  logic [1:0][ENTRIES-1:0]            releasable_port;
  logic [1:0][ENTRIES-1:0]            rel_next_candidate;
  logic [1:0][INDEX_W-1:0]            rel_next_candidate_group;
  logic [1:0][ENTRIES-1:0]            rel_candidate;
  logic [1:0][INDEX_W-1:0]            rel_candidate_group;
  logic [1:0][INDEX_W-1:0]            rel_next_candidate_index;
  logic [1:0][INDEX_W-1:0]            rel_candidate_index;
  logic [INDEX_W-1:0]                 rel_index;
  logic [ENTRIES-1:0]                 rel_pick;
  logic                               rel_fire;
  logic [INDEX_W-1:0]                 rel_group;
  logic [INDEX_W-1:0]                 rel_next;
  logic                               rel_last;
  logic [1:0][ENTRIES-1:0]            rel_emptied;
  logic [1:0][ENTRIES-1:0]            live_members;

  // passing a port whose releases get no turns
  logic [1:0][PASS_WAIT_W-1:0]        pass_count;
  logic [1:0]                         pass;
  logic [ENTRIES-1:0]                 wait_end;

  // fills and updates applied to groups
  logic [ENTRIES-1:0]                 svc_hits;
  logic [ENTRIES-1:0]                 fill_apply;
  logic [ENTRIES-1:0]                 upd_apply;
  logic [ENTRIES-1:0]                 entry_write;
  logic [INDEX_W-1:0]                 svc_hit_index;
  logic                               write_finish;

  // A lookup in E5 whose group was allocated one cycle ahead missed it in
  // the page match, so it joins that group directly.
  assign bypass = same_ahead & alloc_ahead;
  assign found_groups = (lookup_match & grp_open) | (bypass ? alloc_ahead_slot : '0);
  assign park = e5_lookup & ~e5_hit;
  assign park_merge = park & |found_groups;
  assign park_lead = park & ~|found_groups;
  assign merge_index = bypass ? alloc_ahead_index : encode(lookup_match);

  assign slot_free = ~req_valid & ~grp_open;
  assign slot_pick = lowest(slot_free);
  assign slot_index = encode(slot_pick);
  assign alloc = park ? slot_pick : '0;
  assign lead = park_lead ? slot_pick : '0;
  assign new_group = park_lead ? slot_index : merge_index;

  // A turn is for one response port, so a port held not ready never stops
  // the other's releases. A group's requests of one port are linked in
  // acceptance order, and a request goes when it heads its port's list and
  // waits for no older request of the other port (req_wait). The request
  // for each port's turn is chosen a cycle ahead, leaving out the one that
  // leaves now, and a request stays releasable until it leaves.
  assign releasable = req_valid & req_head & req_ready & ~req_wait;
  assign releasable_port[0] = releasable & ~req_port;
  assign releasable_port[1] = releasable & req_port;
  assign rel_pick = rel_grant ? rel_candidate[rel_grant_port] : '0;
  assign rel_fire = |rel_pick;
  assign rel_group = rel_candidate_group[rel_grant_port];
  assign rel_index = rel_candidate_index[rel_grant_port];
  assign rel_last = |(rel_pick & req_tail);

  always_comb begin
    rel_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rel_next = rel_next | (req_next[i] & {INDEX_W{rel_pick[i]}});
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rel_next_candidate[p] = lowest(releasable_port[p] & ~rel_pick);
      rel_next_candidate_index[p] = encode(rel_next_candidate[p]);
      rel_next_candidate_group[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        rel_next_candidate_group[p] = rel_next_candidate_group[p] | (req_group[i] & {INDEX_W{rel_next_candidate[p][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_candidate <= '0;
      rel_candidate_group <= '0;
      rel_candidate_index <= '0;
    end else begin
      rel_candidate <= rel_next_candidate;
      rel_candidate_group <= rel_next_candidate_group;
      rel_candidate_index <= rel_next_candidate_index;
    end
  end

  // the last request of a port's list in a group leaves
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < ENTRIES; g++) begin
        rel_emptied[p][g] = rel_fire & rel_last & (rel_grant_port == 1'(p)) & (rel_group == INDEX_W'(g));
      end
    end
  end

  // A tail that leaves in the cycle of a merge is not linked, so the
  // joining request becomes the head of its port's list itself, and it
  // waits for no request of the other port whose last one leaves then.
  assign live_members[0] = grp_members[0] & ~rel_emptied[0];
  assign live_members[1] = grp_members[1] & ~rel_emptied[1];
  assign new_head = park_lead | ~|(found_groups & live_members[e5_port]);
  assign new_ready = park_merge & |(found_groups & (grp_filled | fill_apply));
  assign new_wait = park_merge & |(found_groups & live_members[~e5_port]);

  // the youngest request of the other port in the joined group
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      after_pick[i] = req_valid[i] & req_tail[i] & (req_port[i] != e5_port) & (req_group[i] == merge_index);
    end
  end

  assign new_after = encode(after_pick);

  // A bank that has shown a release pending for port p, with no turn for p,
  // in 2^(PASS_WAIT_W-1) cycles in which response port p held an answer not
  // taken (rsp_held, some cycles late) passes p: every ready request of the
  // other port stops waiting for older requests of p, and leaves before them.
  // A port that takes its answers keeps its requests' order, since its
  // release queue drains and its turns come however long they take.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (rel_pending[p] && !(rel_grant && rel_grant_port == 1'(p))) begin
          pass_count[p] <= pass_count[p] + {{(PASS_WAIT_W - 1){1'b0}}, ~pass[p] & rsp_held[p]};
        end else begin
          pass_count[p] <= '0;
        end
      end
    end
  end

  assign pass[0] = pass_count[0][PASS_WAIT_W-1];
  assign pass[1] = pass_count[1][PASS_WAIT_W-1];

  // A wait ends when the youngest older request of the other port leaves,
  // since that port's requests of the group leave in acceptance order, or
  // when that port is passed once the group is filled.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wait_end[i] = req_wait[i] & ((rel_fire & (req_after[i] == rel_index)) | (req_ready[i] & pass[~req_port[i]]));
    end
  end

  assign svc_hits = (svc_state == SVC_APPLY) ? (svc_match & grp_open) : '0;
  assign fill_apply = svc_update ? '0 : svc_hits;
  assign upd_apply = svc_update ? svc_hits : '0;
  assign entry_write = upd_apply | (fill_apply & ~grp_updated);
  assign svc_hit_index = encode(svc_match);
  assign write_finish = (svc_state == SVC_JOB) & ~svc_update & job_done;

  // A merge links the tail of its group to the joining request. A linked
  // slot is valid, so it is never the one that the lookup allocates.
  logic [ENTRIES-1:0] link;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      link[i] = park_merge & req_valid[i] & req_tail[i] & (req_port[i] == e5_port) & (req_group[i] == merge_index);
    end
  end

  // The request flags change only in a cycle with a lookup in E5, a
  // release turn, a service apply or a pass, so their clock runs only then.
  logic request_flag_clock;

  rmc_clock_gate u_request_flag_gate (
    .clk      (clk),
    .enable   (e5_lookup | rel_grant | (svc_state == SVC_APPLY) | |pass),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (request_flag_clock)
  );

  // update request flags
  always_ff @(posedge request_flag_clock) begin
    if (rst) begin
      req_valid <= '0;
      req_head <= '0;
      req_tail <= '0;
      req_ready <= '0;
      req_wait <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc[i]) begin
          req_valid[i] <= 1'b1;
          req_head[i] <= new_head;
          req_tail[i] <= 1'b1;
          req_ready[i] <= new_ready;
          req_wait[i] <= new_wait;
        end else begin
          if (wait_end[i]) begin
            req_wait[i] <= 1'b0;
          end
          if (rel_pick[i]) begin
            req_valid[i] <= 1'b0;
            req_head[i] <= 1'b0;
          end else if (rel_fire && !rel_last && rel_next == INDEX_W'(i)) begin
            req_head[i] <= 1'b1;
          end
          if (link[i]) begin
            req_tail[i] <= 1'b0;
          end
          if (|fill_apply && req_group[i] == svc_hit_index) begin
            req_ready[i] <= 1'b1;
          end
        end
      end
    end
  end

  // store the links
  for (genvar i = 0; i < ENTRIES; i++) begin : g_link
    logic link_clock;

    rmc_clock_gate u_link_gate (
      .clk      (clk),
      .enable   (link[i]),
      .force_on (rst),
      .scan_en  (scan_en),
      .gclk     (link_clock)
    );

    logic [INDEX_W-1:0] next_q;

    always_ff @(posedge link_clock) begin
      if (rst) begin
        next_q <= '0;
      end else begin
        next_q <= slot_index;
      end
    end

    assign req_next[i] = next_q;
  end

  // The payload and page of a free slot are never read, so the first free
  // slot takes them for every lookup in E5. The clock gates then wait for
  // no hit or match result.
  logic [ENTRIES-1:0] slot_load;

  assign slot_load = e5_lookup ? slot_pick : '0;

  // store the request payload
  for (genvar i = 0; i < ENTRIES; i++) begin : g_request
    logic request_clock;

    rmc_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_load[i]),
      .force_on (rst),
      .scan_en  (scan_en),
      .gclk     (request_clock)
    );

    logic [INDEX_W-1:0]  group_q;
    logic                port_q;
    logic [INDEX_W-1:0]  after_q;
    logic [TAG_W-1:0]    tag_q;
    logic [OPCODE_W-1:0] opcode_q;

    always_ff @(posedge request_clock) begin
      group_q <= new_group;
      port_q <= e5_port;
      after_q <= new_after;
      tag_q <= e5_tag;
      opcode_q <= e5_opcode;
    end

    assign req_group[i] = group_q;
    assign req_port[i] = port_q;
    assign req_after[i] = after_q;
    assign req_tag[i] = tag_q;
    assign req_opcode[i] = opcode_q;
  end

  // update group flags
  logic [ENTRIES-1:0] treq_pick;
  logic [ENTRIES-1:0] group_close;

  assign treq_pick = treq_grant ? lowest(grp_treq) : '0;

  // The lookup in E5 may still join a group that it matched, so that group
  // stays open for one more cycle.
  assign group_close = grp_open & grp_filled & ~grp_writing & ~grp_members[0] & ~grp_members[1] & ~(e5_lookup ? lookup_match : '0);

  // A group flag changes only with a lookup in E5, a release or table
  // turn, a service apply or write, or a group that closes.
  logic group_flag_clock;

  rmc_clock_gate u_group_flag_gate (
    .clk      (clk),
    .enable   (e5_lookup | rel_grant | treq_grant | (svc_state == SVC_APPLY) | write_finish | |group_close),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (group_flag_clock)
  );

  always_ff @(posedge group_flag_clock) begin
    if (rst) begin
      grp_open <= '0;
      grp_filled <= '0;
      grp_updated <= '0;
      grp_writing <= '0;
      grp_treq <= '0;
      grp_members <= '0;
    end else begin
      for (int g = 0; g < ENTRIES; g++) begin
        if (lead[g]) begin
          grp_open[g] <= 1'b1;
          grp_filled[g] <= 1'b0;
          grp_updated[g] <= 1'b0;
          grp_writing[g] <= 1'b0;
          grp_treq[g] <= 1'b1;
          grp_members[e5_port][g] <= 1'b1;
          grp_members[~e5_port][g] <= 1'b0;
        end else begin
          if (group_close[g]) begin
            grp_open[g] <= 1'b0;
          end
          if (fill_apply[g]) begin
            grp_filled[g] <= 1'b1;
            grp_writing[g] <= 1'b1;
            grp_treq[g] <= 1'b0;
          end else if (treq_pick[g]) begin
            grp_treq[g] <= 1'b0;
          end
          if (write_finish && svc_index == INDEX_W'(g)) begin
            grp_writing[g] <= 1'b0;
          end
          if (upd_apply[g]) begin
            grp_updated[g] <= 1'b1;
          end
          for (int p = 0; p < 2; p++) begin
            if (park_merge && found_groups[g] && e5_port == 1'(p)) begin
              grp_members[p][g] <= 1'b1;
            end else if (rel_emptied[p][g]) begin
              grp_members[p][g] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // store group pages and entries
  for (genvar g = 0; g < ENTRIES; g++) begin : g_group
    logic page_clock;
    logic entry_clock;

    rmc_clock_gate u_page_gate (
      .clk      (clk),
      .enable   (slot_load[g]),
      .force_on (rst),
      .scan_en  (scan_en),
      .gclk     (page_clock)
    );

    rmc_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_write[g]),
      .force_on (rst),
      .scan_en  (scan_en),
      .gclk     (entry_clock)
    );

    logic [PAGE_W-1:0]  page_q;
    logic [ENTRY_W-1:0] entry_q;

    always_ff @(posedge page_clock) begin
      page_q <= e5_page;
    end

    always_ff @(posedge entry_clock) begin
      entry_q <= svc_entry;
    end

    assign grp_page[g] = page_q;
    assign grp_entry[g] = entry_q;
  end

  // pass the allocation to the next lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ahead <= 1'b0;
    end else begin
      alloc_ahead <= park_lead;
    end
  end

  always_ff @(posedge clk) begin
    alloc_ahead_slot <= slot_pick;
    alloc_ahead_index <= slot_index;
  end

  // send a release, reading the group's entry register as it leaves
  logic [TAG_W-1:0]    pick_tag;
  logic [OPCODE_W-1:0] pick_opcode;
  logic [ENTRY_W-1:0]  pick_entry;

  always_comb begin
    pick_tag = '0;
    pick_opcode = '0;
    pick_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_tag = pick_tag | (req_tag[i] & {TAG_W{rel_pick[i]}});
      pick_opcode = pick_opcode | (req_opcode[i] & {OPCODE_W{rel_pick[i]}});
      pick_entry = pick_entry | (grp_entry[i] & {ENTRY_W{rel_group == INDEX_W'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_pending <= '0;
    end else begin
      rel_valid <= rel_fire;
      rel_pending[0] <= |rel_next_candidate[0];
      rel_pending[1] <= |rel_next_candidate[1];
    end
  end

  always_ff @(posedge clk) begin
    rel_port <= rel_grant_port;
    rel_tag <= pick_tag;
    rel_opcode <= pick_opcode;
    rel_entry <= pick_entry;
  end

  // send a table read
  always_ff @(posedge clk) begin
    if (rst) begin
      treq_valid <= 1'b0;
      treq_pending <= 1'b0;
    end else begin
      treq_valid <= |treq_pick;
      treq_pending <= |(grp_treq & ~treq_pick);
    end
  end

  logic [PAGE_W-1:0] pick_page;

  always_comb begin
    pick_page = '0;
    for (int g = 0; g < ENTRIES; g++) begin
      pick_page = pick_page | (grp_page[g] & {PAGE_W{treq_pick[g]}});
    end
  end

  always_ff @(posedge clk) begin
    treq_page <= pick_page;
  end

  // queue fills and updates
  logic                        fill_waiting;
  logic [PAGE_W+ENTRY_W-1:0]   fill_head;
  logic                        upd_waiting;
  logic [PAGE_W+ENTRY_W-1:0]   upd_head;
  logic                        take_update;
  logic                        take_fill;
  logic                        last_update;

  assign take_update = (svc_state == SVC_IDLE) & upd_waiting & (~fill_waiting | ~last_update);
  assign take_fill = (svc_state == SVC_IDLE) & fill_waiting & ~take_update;

  // clock each queue on its pushes and pops
  logic fill_queue_clock;
  logic update_queue_clock;

  rmc_clock_gate u_fill_queue_gate (
    .clk      (clk),
    .enable   (fill_valid | take_fill),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (fill_queue_clock)
  );

  rmc_clock_gate u_update_queue_gate (
    .clk      (clk),
    .enable   (upd_valid | take_update),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (update_queue_clock)
  );

  rmc_service_queue #(
    .WIDTH (PAGE_W + ENTRY_W),
    .DEPTH (FILL_DEPTH)
  ) u_fill_queue (
    .clk       (fill_queue_clock),
    .rst       (rst),
    .push      (fill_valid),
    .push_data ({fill_page, fill_entry}),
    .pop       (take_fill),
    .not_empty (fill_waiting),
    .head      (fill_head)
  );

  rmc_service_queue #(
    .WIDTH (PAGE_W + ENTRY_W),
    .DEPTH (UPD_DEPTH)
  ) u_update_queue (
    .clk       (update_queue_clock),
    .rst       (rst),
    .push      (upd_valid),
    .push_data ({upd_page, upd_entry}),
    .pop       (take_update),
    .not_empty (upd_waiting),
    .head      (upd_head)
  );

  // take a fill or an update, match its page, apply it, then do its SRAM work
  logic [ENTRIES-1:0] svc_page_match;

  always_comb begin
    for (int g = 0; g < ENTRIES; g++) begin
      svc_page_match[g] = grp_open[g] & (grp_page[g] == svc_page) & (svc_update | ~grp_filled[g]);
    end
  end

  // A fill for a group that an update has already set writes the update's
  // entry. Nothing else applies until the write is done, so the service
  // register holds the group's entry register as it is at the write.
  logic [ENTRY_W-1:0] updated_entry;
  logic               fill_of_updated;

  always_comb begin
    updated_entry = '0;
    for (int g = 0; g < ENTRIES; g++) begin
      updated_entry = updated_entry | (grp_entry[g] & {ENTRY_W{svc_hits[g] & grp_updated[g]}});
    end
  end

  assign fill_of_updated = ~svc_update & |(svc_hits & grp_updated);
  assign job_start = (svc_state == SVC_APPLY) & (svc_update | |svc_hits);
  assign job_update = svc_update;
  assign job_page = svc_page;
  assign job_entry = svc_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      svc_state <= SVC_IDLE;
      svc_update <= 1'b0;
      last_update <= 1'b0;
    end else begin
      case (svc_state)
        SVC_IDLE: begin
          if (take_update) begin
            svc_state <= SVC_MATCH;
            svc_update <= 1'b1;
            last_update <= 1'b1;
          end else if (take_fill) begin
            svc_state <= SVC_MATCH;
            svc_update <= 1'b0;
            last_update <= 1'b0;
          end
        end
        SVC_MATCH: begin
          svc_state <= SVC_APPLY;
        end
        SVC_APPLY: begin
          svc_state <= job_start ? SVC_JOB : SVC_IDLE;
        end
        SVC_JOB: begin
          if (job_done) begin
            svc_state <= SVC_IDLE;
          end
        end
        default: begin
          svc_state <= SVC_IDLE;
        end
      endcase
    end
  end

  // register the match and its result
  logic match_clock;
  logic result_clock;

  rmc_clock_gate u_match_gate (
    .clk      (clk),
    .enable   (svc_state == SVC_MATCH),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (match_clock)
  );

  rmc_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (svc_state == SVC_APPLY),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (result_clock)
  );

  always_ff @(posedge match_clock) begin
    if (rst) begin
      svc_match <= '0;
    end else begin
      svc_match <= svc_page_match;
    end
  end

  always_ff @(posedge result_clock) begin
    if (rst) begin
      svc_index <= '0;
      svc_matched <= 1'b0;
    end else begin
      svc_index <= svc_hit_index;
      svc_matched <= |svc_hits;
    end
  end

  // The page and entry in service have no reset, so their gates are not
  // forced on in reset: a load there would change what they hold.
  logic service_take;
  logic service_page_clock;
  logic service_entry_clock;

  assign service_take = take_update | take_fill;

  rmc_clock_gate u_service_page_gate (
    .clk      (clk),
    .enable   (service_take),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (service_page_clock)
  );

  rmc_clock_gate u_service_entry_gate (
    .clk      (clk),
    .enable   (service_take | ((svc_state == SVC_APPLY) & fill_of_updated)),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (service_entry_clock)
  );

  // hold the page and entry in service
  always_ff @(posedge service_page_clock) begin
    svc_page <= take_update ? upd_head[ENTRY_W +: PAGE_W] : fill_head[ENTRY_W +: PAGE_W];
  end

  always_ff @(posedge service_entry_clock) begin
    if (take_update) begin
      svc_entry <= upd_head[ENTRY_W-1:0];
    end else if (take_fill) begin
      svc_entry <= fill_head[ENTRY_W-1:0];
    end else begin
      svc_entry <= updated_entry;
    end
  end

  // Report an update only after every lookup that read the SRAM before its
  // write has left with its result: the write edge plus two cycles.
  logic upd_finish;
  logic upd_finish_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
      fill_drop <= 1'b0;
      upd_finish <= 1'b0;
      upd_finish_drop <= 1'b0;
      upd_done <= 1'b0;
      upd_drop <= 1'b0;
    end else begin
      fill_done <= (svc_state == SVC_APPLY) & ~svc_update;
      fill_drop <= (svc_state == SVC_APPLY) & ~svc_update & ~|svc_hits;
      upd_finish <= (svc_state == SVC_JOB) & svc_update & job_done;
      upd_finish_drop <= ~svc_matched & ~job_found;
      upd_done <= upd_finish;
      upd_drop <= upd_finish & upd_finish_drop;
    end
  end

  // hold before the free slots run out
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= (ones(slot_free) <= COUNT_W'(HOLD_RESERVE)) | starved;
    end
  end

  assign busy = |req_valid | |grp_open | fill_valid | upd_valid | fill_waiting | upd_waiting | (svc_state != SVC_IDLE) | upd_finish | upd_done;

  // check invariants
  function automatic logic page_in_group(input logic [PAGE_W-1:0] page, input logic [ENTRIES-1:0] open, input logic [ENTRIES-1:0][PAGE_W-1:0] pages);
    page_in_group = 1'b0;
    for (int g = 0; g < ENTRIES; g++) begin
      page_in_group = page_in_group | (open[g] & (pages[g] == page));
    end
  endfunction

  function automatic logic requests_in_open_groups(input logic [ENTRIES-1:0] valid, input logic [ENTRIES-1:0][INDEX_W-1:0] group, input logic [ENTRIES-1:0] open);
    requests_in_open_groups = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      requests_in_open_groups = requests_in_open_groups & (~valid[i] | open[group[i]]);
    end
  endfunction

  // a waiting request's older request of the other port is still parked in its group
  function automatic logic waits_on_parked(input logic [ENTRIES-1:0] valid, input logic [ENTRIES-1:0] waiting,
                                           input logic [ENTRIES-1:0][INDEX_W-1:0] after,
                                           input logic [ENTRIES-1:0] port, input logic [ENTRIES-1:0][INDEX_W-1:0] group);
    waits_on_parked = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && waiting[i]) begin
        waits_on_parked = waits_on_parked & valid[after[i]] & (port[after[i]] != port[i]) & (group[after[i]] == group[i]);
      end
    end
  endfunction

  one_group_per_page: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park_lead) || (!page_in_group(e5_page, grp_open, grp_page)));
  one_group_found: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park) || ((found_groups & (found_groups - 1'b1)) == '0));
  slot_available: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park) || (|slot_free));
  release_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) (rel_pick & ~releasable) == '0);
  release_filled: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rel_fire) || (grp_filled[rel_group] && grp_open[rel_group]));
  request_group_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) requests_in_open_groups(req_valid, req_group, grp_open));
  wait_on_parked: assert property (@(posedge clk) disable iff (rst !== 1'b0) waits_on_parked(req_valid, req_wait, req_after, req_port, req_group));
  merge_open: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(park_merge) || (|(found_groups & grp_open)));

endmodule
