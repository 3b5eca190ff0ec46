  // Way 0's SRAM pins are equal in both copies, save a write that only the
  // mutant makes. Its read data stays shared, which holds as long as the
  // mutant never reads a word that only it has written.
  wire stray;
  assign stray = !gold_g_way_0_u_sram_u_ram_ce_in && gate_g_way_0_u_sram_u_ram_ce_in &&
                 gate_g_way_0_u_sram_u_ram_we_in;

  always @* begin
    way0_pins: assert (stray ||
                       (gold_g_way_0_u_sram_u_ram_ce_in == gate_g_way_0_u_sram_u_ram_ce_in &&
                        gold_g_way_0_u_sram_u_ram_we_in == gate_g_way_0_u_sram_u_ram_we_in &&
                        gold_g_way_0_u_sram_u_ram_addr_in == gate_g_way_0_u_sram_u_ram_addr_in &&
                        gold_g_way_0_u_sram_u_ram_wd_in == gate_g_way_0_u_sram_u_ram_wd_in));
  end

  // watch one arbitrary set: after a stray write to it, the mutant must not
  // read it before both copies write it again
  reg [7:0] watched_set;
  reg stale = 1'b0;
  always @(posedge clk) begin
    watched_set <= watched_set;
    if (gate_g_way_0_u_sram_u_ram_ce_in && gate_g_way_0_u_sram_u_ram_addr_in == watched_set) begin
      if (stray) stale <= 1'b1;
      else if (gate_g_way_0_u_sram_u_ram_we_in) stale <= 1'b0;
    end
  end

  always @* begin
    way0_no_stale_read: assert (!(stale && gate_g_way_0_u_sram_u_ram_ce_in && !gate_g_way_0_u_sram_u_ram_we_in &&
                                  gate_g_way_0_u_sram_u_ram_addr_in == watched_set));
  end

  // where a stale word can be: in a way that still needs its sweep, ahead of
  // that sweep, or ahead of the sweep after a reset while the bank is not ready
  always @* begin
    way0_stale_ahead: assert (!stale ||
        (gate{u_lookup.way_need[3:0]}[0] &&
         !(gate{u_lookup.way_sweep_active[0:0]} && gate{u_lookup.way_sweep_ways[3:0]}[0] &&
           watched_set < gate{u_lookup.way_sweep_set[7:0]})) ||
        (gate{u_lookup.sweep_active[0:0]} && !gate_ready && watched_set >= gate{u_lookup.sweep_set[7:0]}));
  end
