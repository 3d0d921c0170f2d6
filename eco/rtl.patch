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
@@ -62,7 +63,13 @@
   assign read_early = delay_setting[8];
   assign read_offset = delay_setting[7:0] | {8{read_early}};
   assign read_pointer = write_pointer - read_offset;
-  assign read_enable = {read_pointer[7], ~read_pointer[7]} & {2{~bypass}};
+
+  // Banks are read only while a record is in the line and never in reset. At the
+  // end of a run the last word read was written after the last record entered,
+  // so a bank holds an empty entry between runs. After a reset the settle count
+  // keeps the held word from the output.
+  assign read_needed = !rst && busy_count != 9'd0;
+  assign read_enable = {read_pointer[7], ~read_pointer[7]} & {2{~bypass & read_needed}};
 
   always_ff @(posedge clk) begin
     read_half <= read_pointer[7];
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
 
