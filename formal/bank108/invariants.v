  // The facts below are stated on the frozen copy. The register
  // correspondence makes the mutant's control registers equal to its own,
  // so they hold in both. Each holds once a reset has reached the miss buffer.
  reg settled = 1'b0;
  always @(posedge clk) begin
    if (gold{rst_q[0:0]}) settled <= 1'b1;
  end

  wire [39:0] open_groups;
  wire [39:0] lookup_match;
  wire [39:0] service_match;
  wire [39:0] ahead_slot;
  wire [5:0] ahead_index;
  wire bypass;
  wire [28:0] lookup_page;
  wire [1159:0] group_page;
  wire [239:0] request_group;
  assign open_groups = gold{u_miss_buffer.grp_open[39:0]};
  assign lookup_match = gold{u_miss_buffer.lookup_match[39:0]};
  assign service_match = gold{u_miss_buffer.svc_match[39:0]};
  assign ahead_slot = gold{u_miss_buffer.alloc_ahead_slot[39:0]};
  assign ahead_index = gold{u_miss_buffer.alloc_ahead_index[5:0]};
  assign bypass = gold{u_miss_buffer.alloc_ahead[0:0]} & gold{u_miss_buffer.same_ahead[0:0]};
  assign lookup_page = gold{e5_page[28:0]};
  assign group_page = gold_probe_u_miss_buffer_grp_page;
  assign request_group = gold_probe_u_miss_buffer_req_group;

  // find shared pages, multiple matches and uncovered groups
  reg shared_page;
  reg [39:0] uncovered;
  reg [5:0] ahead_encoded;
  integer g, h;
  always @* begin
    shared_page = 1'b0;
    ahead_encoded = 6'd0;
    for (g = 0; g < 40; g = g + 1) begin
      for (h = g + 1; h < 40; h = h + 1) begin
        shared_page = shared_page | (open_groups[g] & open_groups[h] &
                                     group_page[g * 29 +: 29] == group_page[h * 29 +: 29]);
      end
      uncovered[g] = open_groups[g] & group_page[g * 29 +: 29] == lookup_page &
                     ~lookup_match[g] & ~(bypass & ahead_slot[g]);
      if (ahead_slot[g]) ahead_encoded = ahead_encoded | g;
    end
  end

  // An open group whose page is in E5 was matched in E4 or was led by the
  // lookup one ahead, so a new group never repeats an open page.
  always @* begin
    one_group_per_page: assert (!settled || !shared_page);
    open_page_found: assert (!settled || uncovered == 40'd0);
    lookup_match_single: assert (!settled || (lookup_match & (lookup_match - 40'd1)) == 40'd0);
    service_match_single: assert (!settled || (service_match & (service_match - 40'd1)) == 40'd0);
    ahead_slot_single: assert (!settled || (ahead_slot & (ahead_slot - 40'd1)) == 40'd0);
    ahead_index_slot: assert (!settled || ahead_index == ahead_encoded);
    bypass_alone: assert (!settled || !bypass || (lookup_match & open_groups) == 40'd0);
  end

  // Group 3's entry register differs only after a reset cycle that did not
  // write it. Until it is written again no request of group 3 is ready, no
  // release candidate is in group 3 and the group is neither filled nor
  // updated, so neither rel_entry nor svc_entry reads it.
  wire stale;
  assign stale = gold{u_miss_buffer.g_group[3].entry_q[30:0]} != gate{u_miss_buffer.g_group[3].entry_q[30:0]};

  reg [39:0] ready_in_group3;
  integer i;
  always @* begin
    for (i = 0; i < 40; i = i + 1) begin
      ready_in_group3[i] = gold{u_miss_buffer.req_valid[39:0]}[i] & gold{u_miss_buffer.req_ready[39:0]}[i] &
                           request_group[i * 6 +: 6] == 6'd3;
    end
  end

  always @* begin
    stale_not_filled: assert (!stale || (!gold{u_miss_buffer.grp_filled[39:0]}[3] &&
                                         !gold{u_miss_buffer.grp_updated[39:0]}[3]));
    stale_not_ready: assert (!stale || ready_in_group3 == 40'd0);
    stale_not_candidate: assert (!stale || (gold{u_miss_buffer.rel_candidate_group[5:0]} != 6'd3 &&
                                            gold{u_miss_buffer.rel_candidate_group[11:6]} != 6'd3));
  end
