// Registers behind one clock gate

module icg_shift (clk, scan_en, enable, reset_pin, d, q);
  input clk, scan_en, enable, reset_pin;
  input [3:0] d;
  output [2:0] q;
  wire gclk, launch_qn, gated0_qn, gated1_qn, reset_qn;
  wire revision_low, select_qn, read_word;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d[0]), .QN(launch_qn));
  DFFHQNx1_ASAP7_75t_R gated0 (.CLK(gclk), .D(launch_qn), .QN(gated0_qn));
  DFFHQNx1_ASAP7_75t_R gated1 (.CLK(gclk), .D(d[1]), .QN(gated1_qn));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(gated0_qn), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R reset_stage (.CLK(clk), .D(reset_pin), .QN(reset_qn));
  assign q[1] = gated1_qn;

  // A read mux beside a revision tie: the tie low on A1 switches off the arc from A2, so
  // read_mux/A2 ends the path from read_select without a check and must not count as untimed.
  TIELOx1_ASAP7_75t_R revision_tie (.L(revision_low));
  DFFHQNx1_ASAP7_75t_R read_select (.CLK(clk), .D(d[2]), .QN(select_qn));
  AO22x1_ASAP7_75t_R read_mux (.A1(revision_low), .A2(select_qn), .B1(d[3]), .B2(select_qn), .Y(read_word));
  DFFHQNx1_ASAP7_75t_R read_data (.CLK(clk), .D(read_word), .QN(q[2]));
endmodule

// The same registers with one more whose data input has no path, because the inverter in front
// of it has an open input and no constant. The count must report open_stage/D.
module icg_shift_open (clk, scan_en, enable, reset_pin, d, q);
  input clk, scan_en, enable, reset_pin;
  input [3:0] d;
  output [2:0] q;
  wire open_word, open_qn;

  icg_shift core (.clk(clk), .scan_en(scan_en), .enable(enable), .reset_pin(reset_pin), .d(d), .q(q));
  INVx1_ASAP7_75t_R open_inverter (.A(), .Y(open_word));
  DFFHQNx1_ASAP7_75t_R open_stage (.CLK(clk), .D(open_word), .QN(open_qn));
endmodule
