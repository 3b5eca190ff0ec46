// Bank lookup pipeline and SRAM access

module rmc_lookup
  import rmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // lookup at E3
  input  logic                           lkp_valid,
  input  logic                           lkp_port,
  input  logic [PAGE_W-1:0]              lkp_page,
  input  logic [TAG_W-1:0]               lkp_tag,
  input  logic [OPCODE_W-1:0]            lkp_opcode,

  // configuration and commands
  input  logic [WAYS-1:0]                way_mask,
  input  logic                           sweep_start,

  // SRAM work from the miss buffer
  input  logic                           job_start,
  input  logic                           job_update,
  input  logic [PAGE_W-1:0]              job_page,
  input  logic [ENTRY_W-1:0]             job_entry,
  output logic                           job_done,
  output logic                           job_found,

  // pipeline state for the miss buffer
  output logic [PAGE_W-1:0]              e4_page,
  output logic                           e5_lookup,
  output logic                           e5_hit,
  output logic                           e5_port,
  output logic [PAGE_W-1:0]              e5_page,
  output logic [TAG_W-1:0]               e5_tag,
  output logic [OPCODE_W-1:0]            e5_opcode,
  input  logic                           park_merge,

  // SRAM ways
  output logic [WAYS-1:0]                sram_ce,
  output logic [WAYS-1:0]                sram_we,
  output logic [WAYS-1:0][SET_W-1:0]     sram_addr,
  output logic [WAYS-1:0][63:0]          sram_wdata,
  input  logic [WAYS-1:0][63:0]          sram_rdata,

  // result at E6
  output logic                           res_valid,
  output logic                           res_port,
  output logic                           res_hit,
  output logic                           res_merge,
  output logic [TAG_W-1:0]               res_tag,
  output logic [OPCODE_W-1:0]            res_opcode,
  output logic [ENTRY_W-1:0]             res_entry,
  output logic                           evt_hit,
  output logic                           evt_miss,
  output logic                           evt_merge,
  output logic                           perr_valid,
  output logic [SET_W-1:0]               perr_set,
  output logic [1:0]                     perr_way,

  // status
  output logic                           ready,
  output logic                           starved,
  output logic                           busy
);

  // SRAM work that waits this long for a cycle without a lookup asks for hold
  localparam int STARVE_LIMIT = 12;
  localparam int STARVE_W = 4;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_PROBE,
    JOB_READ,
    JOB_DECIDE,
    JOB_WRITE
  } job_state_t;

  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    logic [WAYS-1:0] seen;
    seen = '0;
    for (int w = 0; w < WAYS; w++) begin
      lowest_way[w] = ways[w] & ~|seen;
      seen[w] = ways[w];
    end
  endfunction

  function automatic logic [1:0] way_index(input logic [WAYS-1:0] onehot);
    way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        way_index = way_index | 2'(w);
      end
    end
  endfunction

  logic [SET_W-1:0] lkp_set;
  logic [SET_W-1:0] job_set;
  assign lkp_set = page_set(lkp_page);
  assign job_set = page_set(job_page);

  // track the usable ways
  logic [WAYS-1:0]  way_need;
  logic [WAYS-1:0]  way_usable;
  logic             way_sweep_active;
  logic [SET_W-1:0] way_sweep_set;
  logic [WAYS-1:0]  way_sweep_ways;
  logic             way_sweep_last;
  logic [WAYS-1:0]  way_sweep_cleared;
  logic [WAYS-1:0]  way_sweep_waiting;

  assign way_usable = ~way_mask & ~way_need;
  assign way_sweep_last = way_sweep_active & (way_sweep_set == '1);
  assign way_sweep_cleared = way_sweep_last ? (way_sweep_ways & ~way_mask) : '0;
  assign way_sweep_waiting = way_need & ~way_mask;

  // A disabled way keeps its need flag, so it is written invalid in every set
  // before it is used again. Its SRAM is idle, so the sweep takes every cycle.
  // A way disabled during its sweep leaves the sweep and needs a new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      way_need <= '0;
      way_sweep_active <= 1'b0;
      way_sweep_set <= '0;
      way_sweep_ways <= '0;
    end else begin
      way_need <= way_mask | (way_need & ~way_sweep_cleared);
      if (way_sweep_active) begin
        way_sweep_set <= way_sweep_set + 1'b1;
        way_sweep_active <= ~way_sweep_last;
        way_sweep_ways <= way_sweep_ways & ~way_mask;
      end else if (|way_sweep_waiting) begin
        way_sweep_active <= 1'b1;
        way_sweep_set <= '0;
        way_sweep_ways <= way_sweep_waiting;
      end
    end
  end

  // sweep every set after reset and on command
  logic             sweep_active;
  logic [SET_W-1:0] sweep_set;
  logic             sweep_issue;

  assign sweep_issue = sweep_active & ~lkp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_issue) begin
      sweep_set <= sweep_set + 1'b1;
      sweep_active <= sweep_set != '1;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~sweep_active;
    end
  end

  // sequence the SRAM work
  job_state_t      job_state;
  logic            sram_free;
  logic            probe_issue;
  logic            write_issue;
  logic [WAYS-1:0] job_way;
  logic            job_victim;
  logic [1:0]      victim_pointer;
  logic [STARVE_W-1:0] wait_count;
  logic            job_tag_parity;
  logic            job_entry_parity;

  assign sram_free = ~lkp_valid & ~sweep_active;
  assign probe_issue = (job_state == JOB_PROBE) & sram_free;
  assign write_issue = (job_state == JOB_WRITE) & sram_free;

  // E4 stage
  logic                e4_lookup;
  logic                e4_probe;
  logic                e4_port;
  logic [TAG_W-1:0]    e4_tag;
  logic [OPCODE_W-1:0] e4_opcode;
  logic [SET_W-1:0]    e4_set;
  logic [WAYS-1:0]     e4_usable;

  // E5 stage
  logic                e5_probe;
  logic [SET_W-1:0]    e5_set;
  logic [WAYS-1:0]     e5_usable;
  logic [WAYS-1:0]     e5_match;
  logic [WAYS-1:0]     e5_valid_bit;
  logic [WAYS-1:0]     e5_tag_bad;
  logic [WAYS-1:0]     e5_entry_bad;
  logic [WAYS-1:0][ENTRY_W-1:0] e5_entry;

  // classify the ways read in E5
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] hit_way;
  logic [WAYS-1:0] holds_ways;
  logic [WAYS-1:0] damaged_ways;
  logic [WAYS-1:0] empty_ways;
  logic [WAYS-1:0] rotated_way;
  logic [WAYS-1:0] chosen_way;
  logic            write_needed;

  assign hit_ways = e5_usable & e5_match & ~e5_tag_bad & ~e5_entry_bad;
  assign hit_way = lowest_way(hit_ways);
  assign e5_hit = e5_lookup & |hit_ways;
  assign holds_ways = e5_usable & e5_match & ~e5_tag_bad;
  assign damaged_ways = e5_usable & (e5_tag_bad | e5_entry_bad);
  assign empty_ways = e5_usable & ~e5_valid_bit & ~e5_tag_bad;

  // pick a victim in turn among the ways that were read
  always_comb begin
    rotated_way = '0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (e5_usable[victim_pointer + 2'(step)]) begin
        rotated_way = '0;
        rotated_way[victim_pointer + 2'(step)] = 1'b1;
      end
    end
  end

  // choose the way of a fill: the page's own, a damaged, an empty, then in turn
  always_comb begin
    if (|holds_ways) begin
      chosen_way = lowest_way(holds_ways);
    end else if (|damaged_ways) begin
      chosen_way = lowest_way(damaged_ways);
    end else if (|empty_ways) begin
      chosen_way = lowest_way(empty_ways);
    end else begin
      chosen_way = rotated_way;
    end
  end

  assign write_needed = job_update ? |holds_ways : |e5_usable;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
      job_way <= '0;
      job_victim <= 1'b0;
      job_found <= 1'b0;
      job_done <= 1'b0;
      victim_pointer <= '0;
    end else begin
      job_done <= 1'b0;
      case (job_state)
        JOB_IDLE: begin
          if (job_start) begin
            job_state <= JOB_PROBE;
          end
        end
        JOB_PROBE: begin
          if (probe_issue) begin
            job_state <= JOB_READ;
          end
        end
        JOB_READ: begin
          job_state <= JOB_DECIDE;
        end
        JOB_DECIDE: begin
          job_way <= job_update ? lowest_way(holds_ways) : chosen_way;
          job_victim <= ~job_update & ~|holds_ways & ~|damaged_ways & ~|empty_ways;
          job_found <= |holds_ways;
          if (write_needed) begin
            job_state <= JOB_WRITE;
          end else begin
            job_state <= JOB_IDLE;
            job_done <= 1'b1;
          end
        end
        JOB_WRITE: begin
          if (write_issue) begin
            job_state <= JOB_IDLE;
            job_done <= 1'b1;
            if (job_victim) begin
              victim_pointer <= way_index(job_way) + 1'b1;
            end
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_state == JOB_DECIDE) begin
      job_tag_parity <= ~^job_page;
      job_entry_parity <= ^job_entry;
    end
  end

  // count the cycles that lookups keep the SRAM work waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      starved <= 1'b0;
    end else begin
      if ((job_state == JOB_PROBE || job_state == JOB_WRITE) && !sram_free) begin
        if (wait_count != '1) begin
          wait_count <= wait_count + 1'b1;
        end
      end else begin
        wait_count <= '0;
      end
      starved <= wait_count >= STARVE_W'(STARVE_LIMIT);
    end
  end

  // drive the SRAM address, enables and data
  logic [SET_W-1:0] common_set;
  logic [63:0]      common_wdata;

  assign common_set = lkp_valid ? lkp_set : (sweep_active ? sweep_set : job_set);
  // Word layout: tag field {0, parity, valid, page}, entry field {parity, entry}.
  // The parities are taken while the job decides, and its page and entry
  // stay until the write. Every other write is of an invalid word.
  assign common_wdata = write_issue ? {job_entry_parity, job_entry, 1'b0, job_tag_parity, 1'b1, job_page} : '0;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sram_addr[w] = common_set;
      sram_wdata[w] = common_wdata;
      sram_ce[w] = 1'b0;
      sram_we[w] = 1'b0;
      if (way_sweep_active && way_sweep_ways[w] && !way_mask[w]) begin
        // clear valid and keep the tag field's parity even
        sram_addr[w] = way_sweep_set;
        sram_wdata[w][PAGE_W] = 1'b0;
        sram_wdata[w][PAGE_W + 1] = common_wdata[PAGE_W + 1] ^ common_wdata[PAGE_W];
        sram_ce[w] = 1'b1;
        sram_we[w] = 1'b1;
      end else if (lkp_valid) begin
        sram_ce[w] = way_usable[w];
      end else if (sweep_active) begin
        sram_ce[w] = 1'b1;
        sram_we[w] = 1'b1;
      end else if (probe_issue) begin
        sram_ce[w] = way_usable[w];
      end else if (write_issue) begin
        sram_ce[w] = job_way[w] & way_usable[w];
        sram_we[w] = 1'b1;
      end
    end
  end

  // capture E4 with the SRAM address
  always_ff @(posedge clk) begin
    if (rst) begin
      e4_lookup <= 1'b0;
      e4_probe <= 1'b0;
      e4_usable <= '0;
    end else begin
      e4_lookup <= lkp_valid;
      e4_probe <= probe_issue;
      e4_usable <= way_usable & {WAYS{lkp_valid | probe_issue}};
    end
  end

  always_ff @(posedge clk) begin
    e4_page <= lkp_valid ? lkp_page : job_page;
    e4_port <= lkp_port;
    e4_tag <= lkp_tag;
    e4_opcode <= lkp_opcode;
    e4_set <= lkp_valid ? lkp_set : job_set;
  end

  // compare and check parity of the four ways at E5, used only where e5_usable is set
  always_ff @(posedge clk) begin
    if (rst) begin
      e5_lookup <= 1'b0;
      e5_probe <= 1'b0;
      e5_usable <= '0;
    end else begin
      e5_lookup <= e4_lookup;
      e5_probe <= e4_probe;
      e5_usable <= e4_usable;
    end
  end

  always_ff @(posedge clk) begin
    e5_page <= e4_page;
    e5_port <= e4_port;
    e5_tag <= e4_tag;
    e5_opcode <= e4_opcode;
    e5_set <= e4_set;
    for (int w = 0; w < WAYS; w++) begin
      e5_match[w] <= sram_rdata[w][PAGE_W] & (sram_rdata[w][PAGE_W-1:0] == e4_page);
      e5_valid_bit[w] <= sram_rdata[w][PAGE_W];
      e5_tag_bad[w] <= ^sram_rdata[w][PAGE_W+1:0];
      e5_entry_bad[w] <= ^sram_rdata[w][63:32];
      e5_entry[w] <= sram_rdata[w][32+ENTRY_W-1:32];
    end
  end

  // select the way and register the result at E6
  logic [ENTRY_W-1:0] hit_entry;

  always_comb begin
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry = hit_entry | (e5_entry[w] & {ENTRY_W{hit_way[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_merge <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_merge <= 1'b0;
    end else begin
      res_valid <= e5_lookup;
      res_hit <= e5_hit;
      res_merge <= park_merge;
      evt_hit <= e5_hit;
      evt_miss <= e5_lookup & ~e5_hit & ~park_merge;
      evt_merge <= park_merge;
    end
  end

  always_ff @(posedge clk) begin
    res_port <= e5_port;
    res_tag <= e5_tag;
    res_opcode <= e5_opcode;
    res_entry <= hit_entry;
  end

  // report parity errors of lookups and probes
  always_ff @(posedge clk) begin
    if (rst) begin
      perr_valid <= 1'b0;
    end else begin
      perr_valid <= |damaged_ways;
    end
  end

  always_ff @(posedge clk) begin
    perr_set <= e5_set;
    perr_way <= way_index(lowest_way(damaged_ways));
  end

  assign busy = lkp_valid | e4_lookup | e4_probe | e5_lookup | e5_probe | (job_state != JOB_IDLE) | job_done | sweep_active | way_sweep_active;

  // check that the sequencer never writes under a lookup
  job_write_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_issue) || (!lkp_valid));
  job_start_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(job_start) || (job_state == JOB_IDLE));

endmodule
