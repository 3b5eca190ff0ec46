// SRAM fault injection and shadow

package rmc_fault_pkg;

  // flip a bit on the next reads of one word
  bit transient_armed = 1'b0;
  int transient_reads = 1;
  int transient_bank = 0;
  int transient_way = 0;
  int transient_set = 0;
  int transient_bit = 0;
  int transient_hits = 0;

  // flip more bits on the next reads of other words, keyed by word
  int flip_bit [int];
  int flip_reads [int];

  // hold a bit at a value on every read of one word
  bit stuck_on = 1'b0;
  int stuck_bank = 0;
  int stuck_way = 0;
  int stuck_set = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;
  int stuck_reads = 0;

  // copy every word written, keyed by {bank, way, set}, to locate a page's
  // way; associative arrays start empty whatever the start state
  bit [63:0] shadow [int];

  function automatic int word_key(int bank, int way, int set);
    return bank * 1024 + way * 256 + set;
  endfunction

  // count the instances that found their bank and way, keyed by bank * 4 + way
  int placed [int];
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
      if (shadow.exists(word_key(bank, way, set)) && shadow[word_key(bank, way, set)][29] &&
          shadow[word_key(bank, way, set)][28:0] == page) begin
        found = way;
      end
    end
    return found;
  endfunction

endpackage
