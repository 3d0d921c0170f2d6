--- a/rtl/bobwhite_cdr.sv
+++ b/rtl/bobwhite_cdr.sv
@@ -88,6 +88,7 @@
   logic        dp_ready;
   logic        reset_seen;
   logic        port_hold;
+  logic        reset_taken;
 
   register_block u_registers (
     .clk              (cfg_root),
@@ -168,6 +169,7 @@
     .dp_ready          (dp_ready),
     .reset_seen        (reset_seen),
     .port_hold         (port_hold),
+    .reset_taken       (reset_taken),
     .loop_start        (loop_start),
     .ui_period         (ui_period),
     .phase_start       (phase_start),
@@ -202,6 +204,7 @@
     .rst                  (s_rst),
     .cfg_reset            (c_rst),
     .port_hold            (port_hold),
+    .reset_taken          (reset_taken),
     .run_busy             (run_busy),
     .hclk_next            (hclk_next),
     .request_toggle       (request_toggle),
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -29,7 +29,7 @@
   output logic        request_write,
   output logic [31:0] request_wdata,
   input  logic        ack_toggle,          // sclk
-  input  logic [31:0] response_data,       // sclk, held while ack_toggle is settled
+  input  logic [31:0] response_data,       // sclk, held from ack_toggle until the next request
   input  logic        response_refused
 );
 
@@ -70,8 +70,8 @@
   // DP_RESET resets to 1, so the synchronizer carries its inverse
   assign dp_reset = !dp_ready_sync;
 
-  // Returns DP_RESET to the data path as the edge that refused on it, so the data path holds
-  // the flag and its end of the handshake until this end has cleared its request. Until the
+  // Returns DP_RESET to the data path as this end registered it, so the data path holds the
+  // flag and its end of the handshake until this end has cleared its request. Until the
   // synchronizer has refilled after this end's reset, DP_RESET shows its reset value, which
   // acknowledges no data-path reset.
   logic [1:0] status_fill;
@@ -292,11 +292,14 @@
 
   // DATA-PATH REQUEST
 
-  // A data-path reset clears the data-path end, so this end returns to 0 with it
+  // Either reset clears the data-path end, so this end returns to 0 with it. In this end's
+  // reset the toggle clears one edge late, with DP_RESET from the cleared synchronizer,
+  // because the data-path end takes the reset through a synchronizer of its own and would
+  // take an earlier change as a new request.
   always_ff @(posedge clk) begin
-    if (rst || dp_reset) begin
+    if (dp_reset) begin
       request_toggle <= 1'b0;
-    end else if (accept && remote && !refused) begin
+    end else if (!rst && accept && remote && !refused) begin
       request_toggle <= !request_toggle;
     end
   end
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -25,6 +25,7 @@
   output logic        dp_ready,           // to the register domain as not DP_RESET
   input  logic        reset_seen,         // register domain
   output logic        port_hold,          // table end held after a data-path reset
+  output logic        reset_taken,        // the port has taken the flag of this reset
   output logic        loop_start,         // the next edge is loop edge 0
   output logic [19:0] ui_period,
   output logic [21:0] phase_start,
@@ -174,8 +175,8 @@
   );
 
   // The flag is a four-phase request to the register port. It rises only once the port has
-  // dropped its acknowledge of the last reset, and falls only once the port has refused on it
-  // and the data-path reset has ended, so a reset of any width is seen by both ends.
+  // dropped its acknowledge of the last reset, and falls only once the port has taken it and
+  // the data-path reset has ended, so a reset of any width is seen by both ends.
   always_ff @(posedge clk) begin
     if (reset_seen_sync) begin
       if (!rst) begin
@@ -186,10 +187,12 @@
     end
   end
 
+  assign reset_taken = !dp_ready && reset_seen_sync;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       port_hold <= 1'b1;
-    end else if (!dp_ready && reset_seen_sync) begin
+    end else if (reset_taken) begin
       port_hold <= 1'b0;
     end
   end
--- a/rtl/table_access.sv
+++ b/rtl/table_access.sv
@@ -4,6 +4,7 @@
   input  logic        rst,                 // s_rst
   input  logic        cfg_reset,           // c_rst, register domain
   input  logic        port_hold,           // data-path reset not yet seen by the port
+  input  logic        reset_taken,         // the port has taken DP_RESET of this reset
   input  logic        run_busy,
   input  logic        hclk_next,
   input  logic        request_toggle,      // register domain
@@ -57,9 +58,9 @@
     .sync_out (cfg_reset_sync)
   );
 
-  // Either reset clears this end. After a data-path reset it stays clear until the register
-  // end has seen DP_RESET and dropped its request, so that neither end acts on a state that
-  // the other has left.
+  // Either reset clears this end, apart from the response below. After a data-path reset it
+  // stays clear until the register end has seen DP_RESET and dropped its request, so that
+  // neither end acts on a state that the other has left.
   assign clear = rst || port_hold || cfg_reset_sync;
 
   level_synchronizer #(.WIDTH(1)) u_request_sync (
@@ -195,15 +196,20 @@
 
   // RESPONSE
 
-  // The cleared response reads as a refusal, so an access that a data-path reset cut
-  // short completes as refused
+  // The port takes the response without a synchronizer once it has seen the acknowledge, so
+  // a data-path reset leaves both as they are until the port has taken DP_RESET, after which
+  // it takes no response before a new request. An access that the reset cut before it finished
+  // is refused by the port on DP_RESET, and one finished before the reset keeps its word.
   always_ff @(posedge clk) begin
-    if (clear) begin
+    if (cfg_reset_sync || reset_taken) begin
       ack_toggle <= 1'b0;
-      response_data <= 32'd0;
-      response_refused <= 1'b1;
-    end else if (finish) begin
+    end else if (finish && !clear) begin
       ack_toggle <= request_new ? request_sync : request_seen;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (finish && !clear) begin
       response_data <= finish_data;
       response_refused <= finish_refused;
     end
