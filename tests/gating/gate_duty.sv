// Clock gate enable duty

// Bound into every clock gate, it counts the rising clock edges at which the
// gate passes a pulse outside reset, and prints the share at the end of the run.
module gate_duty_probe (
  input logic clk,
  input logic enable,
  input logic force_on
);

  longint unsigned edges = 0;
  longint unsigned passed = 0;

  always @(posedge clk) begin
    if (force_on === 1'b0) begin
      edges <= edges + 1;
      if (enable === 1'b1) begin
        passed <= passed + 1;
      end
    end
  end

  final begin
    $display("GATE_DUTY %m %0d %0d", passed, edges);
  end

endmodule

bind rmc_clock_gate gate_duty_probe u_duty_probe (
  .clk      (clk),
  .enable   (enable),
  .force_on (force_on)
);
