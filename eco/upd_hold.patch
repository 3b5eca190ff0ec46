Release 2.2: hold the update port while invalidate-all drains

The dispatch decodes its drain state into a hold flag. Four registers without reset carry the
flag up the spine to the update port, and the next state of the port's ready register takes it
as one more term, so upd_ready is 0 from the tenth clk edge after the command's write handshake
until the sixth edge after the sweep starts. The revision moves to 0x02.

The new registers are built from spare flip-flops, the decode from spare gates, and the term in
front of u_update_port/ready_q from one spare gate spliced in front of its D pin, which keeps
the register's existing cone.

Points: upd_hold_stage1_n_q upd_hold_stage2_q upd_hold_stage3_n_q upd_hold_stage4_q
Splices: u_update_port/ready_q D and_not upd_hold

--- a/rtl/rmc_dispatch.sv
+++ b/rtl/rmc_dispatch.sv
@@ -48,6 +48,7 @@
   output logic                              stat_open,
   output logic                              stat_init_done,
   output logic                              stat_invalidating,
+  output logic                              upd_hold,
   output logic [1:0]                        evt_lookup
 );
 
@@ -389,4 +390,9 @@
   assign stat_init_done = all_ready;
   assign stat_invalidating = state_q != PORTS_RUN;
 
+  // Hold the update port while the drain waits for every bank to go
+  // idle, since a stream of updates would otherwise keep some bank busy
+  // in every cycle and the sweep would never start.
+  assign upd_hold = state_q == PORTS_DRAIN;
+
 endmodule
--- a/rtl/rmc_revision.sv
+++ b/rtl/rmc_revision.sv
@@ -3,7 +3,7 @@
 // Synthesis keeps this module with its ports, and the layout joins each bit to one of a tie-high
 // and tie-low pair beside the read path, so that a metal-only release can change the revision.
 module rmc_revision #(
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   output logic [7:0] revision
 );
--- a/rtl/rmc_top.sv
+++ b/rtl/rmc_top.sv
@@ -111,6 +111,7 @@
   logic                           stat_open;
   logic                           stat_init_done;
   logic                           stat_invalidating;
+  logic                           upd_hold;
   logic [1:0]                     evt_lookup;
   logic [SEQ_W-1:0]               upd_seq;
   logic                           upd_seq_valid;
@@ -316,6 +317,7 @@
     .stat_open         (stat_open),
     .stat_init_done    (stat_init_done),
     .stat_invalidating (stat_invalidating),
+    .upd_hold          (upd_hold),
     .evt_lookup        (evt_lookup)
   );
 
@@ -1233,6 +1235,23 @@
     .fill_done      (tap_fill_done)
   );
 
+  // Carry the update hold up the spine in four stages without reset. The
+  // core reset keeps the dispatch in its run state for at least five
+  // edges, which clears every stage before the first edge after it.
+  // Stages 1 and 3 hold the flag inverted, so that each stage loads the
+  // inverted output of the one before it.
+  logic upd_hold_stage1_n_q;
+  logic upd_hold_stage2_q;
+  logic upd_hold_stage3_n_q;
+  logic upd_hold_stage4_q;
+
+  always_ff @(posedge clk) begin
+    upd_hold_stage1_n_q <= ~upd_hold;
+    upd_hold_stage2_q <= ~upd_hold_stage1_n_q;
+    upd_hold_stage3_n_q <= ~upd_hold_stage2_q;
+    upd_hold_stage4_q <= ~upd_hold_stage3_n_q;
+  end
+
   rmc_update_port u_update_port (
     .clk             (clk),
     .rst             (rst),
@@ -1240,6 +1259,7 @@
     .upd_valid       (upd_valid),
     .upd_ready       (upd_ready),
     .upd_data        (upd_data),
+    .upd_hold        (upd_hold_stage4_q),
     .upd_out_valid   (upd_out_valid),
     .upd_out_bank    (upd_out_bank),
     .upd_out_page    (upd_out_page),
--- a/rtl/rmc_update_port.sv
+++ b/rtl/rmc_update_port.sv
@@ -9,6 +9,7 @@
   input  logic        upd_valid,
   output logic        upd_ready,
   input  logic [63:0] upd_data,
+  input  logic        upd_hold,
 
   // updates to the row taps
   output logic        upd_out_valid,
@@ -253,7 +254,8 @@
   end
 
   // Take a new update only into an empty register and below the limit
-  // of unapplied updates, so upd_ready comes straight from a register.
+  // of unapplied updates, and never while invalidate-all drains, so
+  // upd_ready comes straight from a register.
   // A taken update fills the register, so upd_valid only clears the
   // ready. The limit is checked on the registered pointers, which keeps
   // the ready low for one more cycle after a barrier ends.
@@ -267,7 +269,7 @@
       ready_q <= 1'b0;
     end else begin
       hold_valid_q <= hold_valid_next;
-      ready_q <= ~accept & ~(hold_valid_q & ~issue) & below_limit;
+      ready_q <= ~accept & ~(hold_valid_q & ~issue) & below_limit & ~upd_hold;
     end
   end
 
