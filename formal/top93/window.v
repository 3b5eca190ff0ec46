// Sweep ready window

module ready_window #(
  parameter integer FIRST = 6,
  parameter integer LAST = 13
) (
  input  wire clk,
  input  wire sweep_start,
  output wire window
);

  // sweep_start of the last LAST cycles, bit k being k cycles ago
  reg [LAST:1] history = {LAST{1'b0}};

  always @(posedge clk) history <= {history[LAST-1:1], sweep_start};

  assign window = |history[LAST:FIRST];

endmodule
