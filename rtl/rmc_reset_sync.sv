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

  // Select the tester's reset with kit gates rather than a mux, so that
  // synthesis cannot add a consensus term that keeps the raw pin on every
  // register's reset path when test_mode is held at 0.
  logic pin_reset;
  logic functional_mode;
  logic test_reset;
  logic functional_reset;

  INVx1_ASAP7_75t_R u_pin_invert (
    .A (rst_n_pin),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AND2x2_ASAP7_75t_R u_test_gate (
    .A (test_mode),
    .B (pin_reset),
    .Y (test_reset)
  );

  AND2x2_ASAP7_75t_R u_functional_gate (
    .A (functional_mode),
    .B (stage2),
    .Y (functional_reset)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (test_reset),
    .B (functional_reset),
    .Y (rst)
  );

endmodule
