--- a/rtl/bobwhite_cdr.sv
+++ b/rtl/bobwhite_cdr.sv
@@ -1,6 +1,6 @@
 // Clock and data recovery for the trigger channel of the scope acquisition chip.
 module bobwhite_cdr #(
-  parameter int TAPS = 4
+  parameter int TAPS = 3
 ) (
   input  logic         sclk,
   input  logic         rst_n,
