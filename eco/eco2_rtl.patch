--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -64,8 +64,10 @@
   assign read_offset = delay_setting[7:0] | {8{read_early}};
   assign read_pointer = write_pointer - read_offset;
 
-  // Banks are read only while a record is in the line and never in reset
-  assign read_needed = !rst && busy_count != 9'd0;
+  // Banks are read only while a record is in the line. The count takes the reset at the
+  // first edge, which may still read, because an unclocked reset term could drop the
+  // enable inside the macro's setup and hold window.
+  assign read_needed = busy_count != 9'd0;
   assign read_enable = {read_pointer[7], ~read_pointer[7]} & {2{~bypass & read_needed}};
 
   always_ff @(posedge clk) begin
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -86,8 +86,9 @@
     end
   end
 
-  // The run gate is open in reset, so the reset itself keeps the table unread
-  assign sram_enable = table_mode ? table_enable : run_enable && jitter_enable && !rst;
+  // Registered terms only. The reset asserts without a clock, so a reset term could drop
+  // the enable inside the macro's setup and hold window.
+  assign sram_enable = table_mode ? table_enable : run_enable && jitter_enable;
   assign sram_write = table_mode && table_write;
   assign sram_address = table_mode ? table_address : read_address;
 
