// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import rmc_fault_pkg::*;

  logic [63:0] mem [256];
  int bank = -1;
  int way = -1;

  // take bank and way from the instance path: the digit after u_bank, then
  // the first digit further down (Verilator appends a block name to %m)
  initial begin
    string path;
    int position;
    int digit;
    int last;
    path = $sformatf("%m");
    position = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (position < 0 && path.substr(i, i + 5) == "u_bank") begin
        position = i + 6;
      end
    end
    if (position >= 0) begin
      digit = path.getc(position) - "0";
      if (digit >= 0 && digit < 8) begin
        bank = digit;
      end
      last = -1;
      for (int i = position + 1; i < path.len(); i++) begin
        digit = path.getc(i) - "0";
        if (last < 0 && digit >= 0 && digit <= 9) begin
          last = digit;
        end
      end
      if (last >= 0 && last < 4) begin
        way = last;
      end
    end
    if (bank >= 0 && way >= 0) begin
      placed[bank * 4 + way] = placed.exists(bank * 4 + way) ? placed[bank * 4 + way] + 1 : 1;
    end else begin
      unplaced = unplaced + 1;
    end
  end

  // register the read at the address edge; let a write replace the word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (bank >= 0 && way >= 0) begin
          shadow[word_key(bank, way, int'(addr_in))] = wd_in;
        end
      end else begin
        logic [63:0] word;
        word = mem[addr_in];
        if (transient_armed && transient_bank == bank && transient_way == way && transient_set == int'(addr_in)) begin
          word[transient_bit] = ~word[transient_bit];
          transient_hits = transient_hits + 1;
          transient_reads = transient_reads - 1;
          if (transient_reads <= 0) begin
            transient_armed = 1'b0;
          end
        end
        if (flip_reads.exists(word_key(bank, way, int'(addr_in))) && flip_reads[word_key(bank, way, int'(addr_in))] > 0) begin
          word[flip_bit[word_key(bank, way, int'(addr_in))]] = ~word[flip_bit[word_key(bank, way, int'(addr_in))]];
          flip_reads[word_key(bank, way, int'(addr_in))] = flip_reads[word_key(bank, way, int'(addr_in))] - 1;
        end
        if (stuck_on && stuck_bank == bank && stuck_way == way && stuck_set == int'(addr_in)) begin
          word[stuck_bit] = stuck_value;
          stuck_reads = stuck_reads + 1;
        end
        rd_out <= word;
      end
    end
  end

endmodule
