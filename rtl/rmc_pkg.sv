// Remap cache constants and helpers

package rmc_pkg;

  // field widths
  localparam int PAGE_W = 29;
  localparam int TAG_W = 12;
  localparam int OPCODE_W = 7;
  localparam int FRAME_W = 28;
  localparam int TIER_W = 2;
  localparam int ENTRY_W = 31;
  localparam int SEQ_W = 4;
  localparam int SET_W = 8;
  localparam int BANK_W = 3;
  localparam int BANKS = 8;
  localparam int WAYS = 4;
  localparam int ADDR_W = 40;

  // entry field layout: {mapped, tier, frame}
  localparam int ENTRY_MAPPED = 30;

  // credits and queue depths
  localparam int FILL_DEPTH = 4;
  localparam int UPD_DEPTH = 4;
  localparam int RSP_QUEUE_DEPTH = 16;
  localparam int REL_QUEUE_DEPTH = 8;
  localparam int UPD_MAX_UNAPPLIED = 15;

  // hash of a device page: bank and set
  function automatic logic [10:0] page_hash(input logic [PAGE_W-1:0] page);
    page_hash = page[10:0] ^ page[21:11] ^ {4'b0000, page[28:22]};
  endfunction

  function automatic logic [BANK_W-1:0] page_bank(input logic [PAGE_W-1:0] page);
    logic [10:0] hash;
    hash = page_hash(page);
    page_bank = hash[2:0];
  endfunction

  function automatic logic [SET_W-1:0] page_set(input logic [PAGE_W-1:0] page);
    logic [10:0] hash;
    hash = page_hash(page);
    page_set = hash[10:3];
  endfunction

endpackage
