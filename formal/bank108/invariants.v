  // The facts below are stated on the frozen copy. The register
  // correspondence makes the mutant's control registers equal to its own,
  // so they hold in both. Each holds once a reset has reached the miss buffer
  // and until the next edge with scan_en high, which loads every gated page
  // and payload register and so can give two open groups one page.
  reg settled = 1'b0;
  always @(posedge clk) begin
    settled <= gold{rst_q[0:0]} | (settled & ~scan_en);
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

  // encode the slot of the allocation one ahead
  reg [5:0] ahead_encoded;
  integer slot;
  always @* begin
    ahead_encoded = 6'd0;
    for (slot = 0; slot < 40; slot = slot + 1) begin
      if (ahead_slot[slot]) ahead_encoded = ahead_encoded | slot;
    end
  end

  always @* begin
    ahead_slot_single: assert (!settled || (ahead_slot & (ahead_slot - 40'd1)) == 40'd0);
    ahead_index_slot: assert (!settled || ahead_index == ahead_encoded);
  end

  // An open group whose page is in E5 was matched in E4 or was led by the
  // lookup one ahead, so a new group never repeats an open page. Each fact is
  // stated per group or per pair of groups: as one wide assertion, the
  // induction step is too hard for the SAT solver. The assertions in the
  // loops carry no labels, because Yosys gives every copy the same name.
  genvar g, h;
  for (g = 0; g < 40; g = g + 1) begin : g_group
    wire [28:0] page;
    assign page = group_page[g * 29 +: 29];

    always @* begin
      // open page found
      assert (!settled || !(open_groups[g] && page == lookup_page &&
                            !lookup_match[g] && !(bypass && ahead_slot[g])));

      // bypass alone
      assert (!settled || !(bypass && lookup_match[g] && open_groups[g]));
    end

    for (h = g + 1; h < 40; h = h + 1) begin : g_other
      always @* begin
        // one open group per page
        assert (!settled || !(open_groups[g] && open_groups[h] && page == group_page[h * 29 +: 29]));

        // single page matches
        assert (!settled || !(lookup_match[g] && lookup_match[h]));
        assert (!settled || !(service_match[g] && service_match[h]));
      end
    end
  end

  // Group 3's entry register differs only after a reset cycle that did not
  // write it, and an edge with scan_en high loads svc_entry into it in both
  // copies. Until it is written again no request of group 3 is ready, no
  // release candidate is in group 3 and the group is neither filled nor
  // updated, so neither rel_entry nor svc_entry reads it.
  wire stale;
  assign stale = gold{u_miss_buffer.g_group[3].entry_q[30:0]} != gate{u_miss_buffer.g_group[3].entry_q[30:0]};

  always @* begin
    stale_after_reset: assert (!stale || settled);
    stale_not_filled: assert (!stale || (!gold{u_miss_buffer.grp_filled[39:0]}[3] &&
                                         !gold{u_miss_buffer.grp_updated[39:0]}[3]));
    stale_not_candidate: assert (!stale || (gold{u_miss_buffer.rel_candidate_group[5:0]} != 6'd3 &&
                                            gold{u_miss_buffer.rel_candidate_group[11:6]} != 6'd3));
  end

  genvar i;
  for (i = 0; i < 40; i = i + 1) begin : g_request
    always @* begin
      // no ready request in group 3
      assert (!stale || !(gold{u_miss_buffer.req_valid[39:0]}[i] && gold{u_miss_buffer.req_ready[39:0]}[i] &&
                          request_group[i * 6 +: 6] == 6'd3));
    end
  end
