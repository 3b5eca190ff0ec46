// SRAM fault injection and shadow

package rmc_fault_pkg;

  // flip on the next reads of one word
  bit transient_armed = 1'b0;
  int transient_reads = 1;
  int transient_bank = 0;
  int transient_way = 0;
  int transient_set = 0;
  int transient_bit = 0;
  int transient_hits = 0;

  // bit held at a value on every read of one word
  bit stuck_on = 1'b0;
  int stuck_bank = 0;
  int stuck_way = 0;
  int stuck_set = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  int stuck_reads = 0;

  // copy of every word written, for locating a page's way
  bit [63:0] shadow [8][4][256] = '{default: '0};
  bit shadow_written [8][4][256] = '{default: '0};

  // instances that found their bank and way
  int placed [8][4] = '{default: 0};
  int unplaced = 0;

  function automatic void clear_faults();
    transient_armed = 1'b0;
    stuck_on = 1'b0;
  endfunction

  // return the way of a bank and set whose tag field holds a valid page, or -1
  function automatic int find_way(int bank, int set, bit [28:0] page);
    int found;
    found = -1;
    for (int way = 0; way < 4; way++) begin
      if (shadow_written[bank][way][set] && shadow[bank][way][set][29] && shadow[bank][way][set][28:0] == page) begin
        found = way;
      end
    end
    return found;
  endfunction

endpackage
