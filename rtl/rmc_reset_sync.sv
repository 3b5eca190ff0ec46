// Reset synchronizer wrapper

module rmc_reset_sync #(
  parameter int LEAD = 0
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_notice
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
  logic functional_notice;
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
    .Y (functional_notice)
  );

  // Hold the domain's reset back by LEAD edges on assertion only, so that
  // a reader of rst_notice sees it coming while its release stays on stage2.
  if (LEAD == 2) begin : g_lead
    logic stage3;
    logic stage4;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
      stage4 <= stage3;
    end

    AND3x1_ASAP7_75t_R u_lead_gate (
      .A (functional_notice),
      .B (stage3),
      .C (stage4),
      .Y (functional_reset)
    );

    OR2x2_ASAP7_75t_R u_notice_merge (
      .A (test_reset),
      .B (functional_notice),
      .Y (rst_notice)
    );
  end else begin : g_no_lead
    assign functional_reset = functional_notice;
    assign rst_notice = rst;
  end

  OR2x2_ASAP7_75t_R u_merge (
    .A (test_reset),
    .B (functional_reset),
    .Y (rst)
  );

endmodule
