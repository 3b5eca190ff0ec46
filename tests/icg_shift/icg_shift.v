// Registers behind one clock gate

module icg_shift (clk, scan_en, enable, reset_pin, d, q);
  input clk, scan_en, enable, reset_pin;
  input [1:0] d;
  output [1:0] q;
  wire gclk, launch_qn, gated0_qn, gated1_qn, reset_qn;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d[0]), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_R gated0 (.CLK(gclk), .D(launch_qn), .QN(gated0_qn));
  DFFHQNx1_ASAP7_75t_R gated1 (.CLK(gclk), .D(d[1]), .QN(gated1_qn));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(gated0_qn), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R reset_stage (.CLK(clk), .D(reset_pin), .QN(reset_qn));
  assign q[1] = gated1_qn;
endmodule
