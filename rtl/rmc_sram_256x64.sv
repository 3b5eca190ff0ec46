// SRAM wrapper, one way of one bank

module rmc_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The model charges its clock pin on every edge whatever ce is, so the
  // SRAM is clocked only in the cycles that read or write it. Its output
  // holds the last read in the cycles between, as it does with ce low.
  logic ram_clock;

  rmc_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (ce),
    .force_on (1'b0),
    .scan_en  (scan_en),
    .gclk     (ram_clock)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
