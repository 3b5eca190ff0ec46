// Clock gate wrapper

module rmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gclk
);

  // keep the clock running during reset so gated registers take it
  logic enable_any;
  assign enable_any = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_any),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
