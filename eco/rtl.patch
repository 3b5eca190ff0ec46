Release 1.1: AXI4-Lite handshakes across a core reset (RTL)
Written by scripts/eco_patches.sh from an edited copy; make applies it with patch -p1.

--- a/rtl/rmc_regs.sv
+++ b/rtl/rmc_regs.sv
@@ -4,8 +4,8 @@
   input  logic        clk,
   input  logic        reg_clk,
   input  logic        rst,
+  input  logic        rst_notice,
   input  logic        reg_rst,
-  input  logic        rst_n,
   input  logic        reg_rst_n,
   input  logic        scan_en,
 
@@ -88,20 +88,23 @@
   logic        wr_held_q;
   logic        cmd_req_q;
   logic        bvalid_q;
+  logic        slverr_q;
   logic [9:0]  cmd_addr_q;
   logic [31:0] cmd_data_q;
   logic [3:0]  cmd_strb_q;
   logic        cmd_ack;
 
-  // Accept address and data together, with the readies low while the
-  // core is in reset. The rst_n pin gates them at the outputs only.
+  // Accept address and data together. The readies go to the pins from
+  // their registers, so a handshake here is the one that the master sees.
+  // They load low on the core reset's notice, which reaches this domain
+  // a reg_clk edge before the core's registers take the reset.
   assign wr_accept = axi_awvalid & axi_wvalid & wr_ready_q;
 
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       wr_ready_q <= 1'b0;
     end else begin
-      wr_ready_q <= axi_awvalid & axi_wvalid & ~wr_ready_q & ~rst
+      wr_ready_q <= axi_awvalid & axi_wvalid & ~wr_ready_q & ~rst_notice
                   & ~wr_held_q & ~cmd_req_q & ~bvalid_q;
     end
   end
@@ -114,34 +117,40 @@
     end
   end
 
-  // A write taken on the edge where rst_n was already low shows the core
-  // reset one register edge later, and its master saw no handshake, so
-  // drop it there without a response. A request that meets a core reset
-  // is answered and withdrawn, so it is never applied after the reset.
+  // A write held while the core reset is notified is answered SLVERR and
+  // never reaches the core. A request issued without the notice is taken
+  // by the core before its reset, and answered OKAY. One withdrawn by the
+  // notice before the core took it (only possible in test mode, where the
+  // reset has no lead) is answered SLVERR.
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       wr_held_q <= 1'b0;
       cmd_req_q <= 1'b0;
       bvalid_q <= 1'b0;
+      slverr_q <= 1'b0;
     end else begin
       wr_held_q <= wr_accept;
-      if (wr_held_q && !rst) begin
+      if (wr_held_q && !rst_notice) begin
         cmd_req_q <= 1'b1;
-      end else if (cmd_req_q && (cmd_ack || rst)) begin
+      end else if (cmd_req_q && (cmd_ack || rst_notice)) begin
         cmd_req_q <= 1'b0;
       end
-      if (cmd_req_q && (cmd_ack || rst)) begin
+      if (wr_held_q && rst_notice) begin
         bvalid_q <= 1'b1;
+        slverr_q <= 1'b1;
+      end else if (cmd_req_q && (cmd_ack || rst_notice)) begin
+        bvalid_q <= 1'b1;
+        slverr_q <= ~cmd_ack;
       end else if (axi_bready) begin
         bvalid_q <= 1'b0;
       end
     end
   end
 
-  assign axi_awready = wr_ready_q & rst_n & reg_rst_n;
-  assign axi_wready = wr_ready_q & rst_n & reg_rst_n;
+  assign axi_awready = wr_ready_q & reg_rst_n;
+  assign axi_wready = wr_ready_q & reg_rst_n;
   assign axi_bvalid = bvalid_q & reg_rst_n;
-  assign axi_bresp = 2'b00;
+  assign axi_bresp = {slverr_q, 1'b0};
 
   // serve one read at a time
   logic        rd_ready_q;
--- a/rtl/rmc_reset_sync.sv
+++ b/rtl/rmc_reset_sync.sv
@@ -1,10 +1,13 @@
 // Reset synchronizer wrapper
 
-module rmc_reset_sync (
+module rmc_reset_sync #(
+  parameter int LEAD = 0
+) (
   input  logic clk,
   input  logic rst_n_pin,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic rst_notice
 );
 
   // synchronize assertion as well as release, so that every register
@@ -23,6 +26,7 @@
   logic pin_reset;
   logic functional_mode;
   logic test_reset;
+  logic functional_notice;
   logic functional_reset;
 
   INVx1_ASAP7_75t_R u_pin_invert (
@@ -44,9 +48,37 @@
   AND2x2_ASAP7_75t_R u_functional_gate (
     .A (functional_mode),
     .B (stage2),
-    .Y (functional_reset)
+    .Y (functional_notice)
   );
 
+  // Hold the domain's reset back by LEAD edges on assertion only, so that
+  // a reader of rst_notice sees it coming while its release stays on stage2.
+  if (LEAD == 2) begin : g_lead
+    logic stage3;
+    logic stage4;
+
+    always_ff @(posedge clk) begin
+      stage3 <= stage2;
+      stage4 <= stage3;
+    end
+
+    AND3x1_ASAP7_75t_R u_lead_gate (
+      .A (functional_notice),
+      .B (stage3),
+      .C (stage4),
+      .Y (functional_reset)
+    );
+
+    OR2x2_ASAP7_75t_R u_notice_merge (
+      .A (test_reset),
+      .B (functional_notice),
+      .Y (rst_notice)
+    );
+  end else begin : g_no_lead
+    assign functional_reset = functional_notice;
+    assign rst_notice = rst;
+  end
+
   OR2x2_ASAP7_75t_R u_merge (
     .A (test_reset),
     .B (functional_reset),
--- a/rtl/rmc_top.sv
+++ b/rtl/rmc_top.sv
@@ -76,20 +76,28 @@
   // resets
 
   logic rst;
+  logic rst_notice;
   logic reg_rst;
 
-  rmc_reset_sync u_core_reset (
-    .clk       (clk),
-    .rst_n_pin (rst_n),
-    .test_mode (test_mode),
-    .rst       (rst)
+  // the register domain sees the core reset two clk edges ahead of the core
+  rmc_reset_sync #(
+    .LEAD (2)
+  ) u_core_reset (
+    .clk        (clk),
+    .rst_n_pin  (rst_n),
+    .test_mode  (test_mode),
+    .rst        (rst),
+    .rst_notice (rst_notice)
   );
 
   rmc_reset_sync u_reg_reset (
-    .clk       (reg_clk),
-    .rst_n_pin (reg_rst_n),
-    .test_mode (test_mode),
-    .rst       (reg_rst)
+    .clk        (reg_clk),
+    .rst_n_pin  (reg_rst_n),
+    .test_mode  (test_mode),
+    .rst        (reg_rst),
+    // verilator lint_off PINCONNECTEMPTY
+    .rst_notice ()
+    // verilator lint_on PINCONNECTEMPTY
   );
 
   // ---------------------------------------------------------------
@@ -1250,8 +1258,8 @@
     .clk               (clk),
     .reg_clk           (reg_clk),
     .rst               (rst),
+    .rst_notice        (rst_notice),
     .reg_rst           (reg_rst),
-    .rst_n             (rst_n),
     .reg_rst_n         (reg_rst_n),
     .scan_en           (scan_en),
     .axi_awvalid       (axi_awvalid),
