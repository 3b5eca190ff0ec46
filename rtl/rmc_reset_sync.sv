// Reset synchronizer wrapper

module rmc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  // synchronize assertion as well as release, so that every register
  // of the domain sees the reset on the same edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  // let the tester drive reset directly
  assign rst = test_mode ? ~rst_n_pin : stage2;

endmodule
