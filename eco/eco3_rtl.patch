--- a/rtl/bobwhite_cdr.sv
+++ b/rtl/bobwhite_cdr.sv
@@ -86,6 +86,8 @@
   logic        response_refused;
   logic        run_busy;
   logic        dp_ready;
+  logic        reset_seen;
+  logic        port_hold;
 
   register_block u_registers (
     .clk              (cfg_root),
@@ -98,6 +100,7 @@
     .cfg_rdata        (cfg_rdata),
     .run_busy         (run_busy),
     .dp_ready         (dp_ready),
+    .reset_seen       (reset_seen),
     .run              (run),
     .ui_period        (cfg_ui_period),
     .phase_start      (cfg_phase_start),
@@ -163,6 +166,8 @@
     .run_enable        (run_enable),
     .run_busy          (run_busy),
     .dp_ready          (dp_ready),
+    .reset_seen        (reset_seen),
+    .port_hold         (port_hold),
     .loop_start        (loop_start),
     .ui_period         (ui_period),
     .phase_start       (phase_start),
@@ -196,6 +201,7 @@
     .clk                  (sclk_root),
     .rst                  (s_rst),
     .cfg_reset            (c_rst),
+    .port_hold            (port_hold),
     .run_busy             (run_busy),
     .hclk_next            (hclk_next),
     .request_toggle       (request_toggle),
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -10,6 +10,7 @@
   output logic [31:0] cfg_rdata,
   input  logic        run_busy,            // sclk
   input  logic        dp_ready,            // sclk
+  output logic        reset_seen,          // DP_RESET as the port took it, to sclk
   output logic        run,
   output logic [19:0] ui_period,
   output logic [21:0] phase_start,
@@ -69,6 +70,22 @@
   // DP_RESET resets to 1, so the synchronizer carries its inverse
   assign dp_reset = !dp_ready_sync;
 
+  // Returns DP_RESET to the data path as the edge that refused on it, so the data path holds
+  // the flag and its end of the handshake until this end has cleared its request. Until the
+  // synchronizer has refilled after this end's reset, DP_RESET shows its reset value, which
+  // acknowledges no data-path reset.
+  logic [1:0] status_fill;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_fill <= 2'b00;
+      reset_seen <= 1'b0;
+    end else begin
+      status_fill <= {status_fill[0], 1'b1};
+      reset_seen <= dp_reset && status_fill[1];
+    end
+  end
+
   level_synchronizer #(.WIDTH(1)) u_ack_sync (
     .clk      (clk),
     .rst      (rst),
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -23,6 +23,8 @@
   output logic        run_enable,
   output logic        run_busy,           // to the register domain as RUNNING
   output logic        dp_ready,           // to the register domain as not DP_RESET
+  input  logic        reset_seen,         // register domain
+  output logic        port_hold,          // table end held after a data-path reset
   output logic        loop_start,         // the next edge is loop edge 0
   output logic [19:0] ui_period,
   output logic [21:0] phase_start,
@@ -159,8 +161,37 @@
     end
   end
 
+  // RESET HANDSHAKE
+
+  logic reset_seen_sync;
+
+  // Not reset, so that a reset cannot hide an acknowledge still standing from the last one
+  level_synchronizer #(.WIDTH(1)) u_reset_seen_sync (
+    .clk      (clk),
+    .rst      (1'b0),
+    .async_in (reset_seen),
+    .sync_out (reset_seen_sync)
+  );
+
+  // The flag is a four-phase request to the register port. It rises only once the port has
+  // dropped its acknowledge of the last reset, and falls only once the port has refused on it
+  // and the data-path reset has ended, so a reset of any width is seen by both ends.
   always_ff @(posedge clk) begin
-    dp_ready <= !rst;
+    if (reset_seen_sync) begin
+      if (!rst) begin
+        dp_ready <= 1'b1;
+      end
+    end else if (rst || port_hold) begin
+      dp_ready <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      port_hold <= 1'b1;
+    end else if (!dp_ready && reset_seen_sync) begin
+      port_hold <= 1'b0;
+    end
   end
 
   // LOOP START
@@ -190,10 +221,16 @@
 
   // RUN CONFIGURATION
 
-  // A copy is taken before the start because a register-domain reset may clear the
-  // registers while the run ends
+  // Loaded once, at the edge that enters the arming, and held through the run. A register
+  // reset near that edge also clears RUN, which then falls before the start, so no run starts
+  // from a copy that the reset has split.
+  logic arm_entry;
+  logic jitter_copy;
+
+  assign arm_entry = state == IDLE && run_sync;
+
   always_ff @(posedge clk) begin
-    if (state == ARMING) begin
+    if (arm_entry) begin
       ui_period <= cfg_ui_period;
       phase_start <= cfg_phase_start;
       record_delay <= cfg_record_delay;
@@ -202,6 +239,7 @@
       int_start <= cfg_int_start;
       loop_delay <= cfg_loop_delay;
       jitter_step <= cfg_jitter_step;
+      jitter_copy <= cfg_jitter_enable;
     end
   end
 
@@ -210,7 +248,7 @@
     if (rst) begin
       jitter_enable <= 1'b0;
     end else if (state == ARMING) begin
-      jitter_enable <= cfg_jitter_enable;
+      jitter_enable <= jitter_copy;
     end
   end
 
--- a/rtl/table_access.sv
+++ b/rtl/table_access.sv
@@ -3,6 +3,7 @@
   input  logic        clk,                 // sclk root
   input  logic        rst,                 // s_rst
   input  logic        cfg_reset,           // c_rst, register domain
+  input  logic        port_hold,           // data-path reset not yet seen by the port
   input  logic        run_busy,
   input  logic        hclk_next,
   input  logic        request_toggle,      // register domain
@@ -56,8 +57,10 @@
     .sync_out (cfg_reset_sync)
   );
 
-  // Either reset clears this end, and the register end clears itself on the same events
-  assign clear = rst || cfg_reset_sync;
+  // Either reset clears this end. After a data-path reset it stays clear until the register
+  // end has seen DP_RESET and dropped its request, so that neither end acts on a state that
+  // the other has left.
+  assign clear = rst || port_hold || cfg_reset_sync;
 
   level_synchronizer #(.WIDTH(1)) u_request_sync (
     .clk      (clk),
