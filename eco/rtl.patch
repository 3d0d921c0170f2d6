--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -19,6 +19,7 @@
   logic [7:0]   read_offset;
   logic [7:0]   read_pointer;
   logic [1:0]   read_enable;
+  logic         read_needed;            // a record entered within the last D+2 edges
   logic         read_half;              // half read at the last edge
   logic [255:0] read_word_0;
   logic [255:0] read_word_1;
@@ -62,7 +63,10 @@
   assign read_early = delay_setting[8];
   assign read_offset = delay_setting[7:0] | {8{read_early}};
   assign read_pointer = write_pointer - read_offset;
-  assign read_enable = {read_pointer[7], ~read_pointer[7]} & {2{~bypass}};
+
+  // Banks are read only while a record is in the line and never in reset
+  assign read_needed = !rst && busy_count != 9'd0;
+  assign read_enable = {read_pointer[7], ~read_pointer[7]} & {2{~bypass & read_needed}};
 
   always_ff @(posedge clk) begin
     read_half <= read_pointer[7];
@@ -179,7 +183,9 @@
   // STALE ENTRIES
   // Entries from before a reset, or records of an earlier run under another
   // delay, are still in the banks. After the first record of a run is
-  // captured, every read is blocked until that record comes out.
+  // captured, every read is blocked until that record comes out. A word is
+  // presented only if it was read at the edge before, because between reads
+  // the half that read_half selects can hold a record of an earlier run.
   assign first_capture = capture_valid & capture[233];
   assign settle_next = first_capture ? delay_setting : settle_count - 9'(settle_count != 9'd0);
 
@@ -193,7 +199,7 @@
       fresh <= 1'b0;
     end else begin
       armed <= armed | first_capture;
-      fresh <= (armed | first_capture) & (settle_next == 9'd0);
+      fresh <= (armed | first_capture) & (settle_next == 9'd0) & (bypass | read_needed);
     end
   end
 
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -86,7 +86,8 @@
     end
   end
 
-  assign sram_enable = table_mode ? table_enable : run_enable && jitter_enable;
+  // The run gate is open in reset, so the reset itself keeps the table unread
+  assign sram_enable = table_mode ? table_enable : run_enable && jitter_enable && !rst;
   assign sram_write = table_mode && table_write;
   assign sram_address = table_mode ? table_address : read_address;
 
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -202,6 +202,14 @@
       int_start <= cfg_int_start;
       loop_delay <= cfg_loop_delay;
       jitter_step <= cfg_jitter_step;
+    end
+  end
+
+  // Cleared in reset, so that the jitter table's enable is known at the first arming edge
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      jitter_enable <= 1'b0;
+    end else if (state == ARMING) begin
       jitter_enable <= cfg_jitter_enable;
     end
   end
