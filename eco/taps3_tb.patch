--- a/tb/bobwhite_cdr_tb.sv
+++ b/tb/bobwhite_cdr_tb.sv
@@ -199,6 +199,15 @@
   bit previous_valid = 0;
   logic [255:0] previous_data = '0;
 
+  // HELD-BASE COUNTS
+  bit held_counting = 0;
+  int held_slot = 0;
+  int held_reach = 0;              // neighbour cycle m-1, m, m+1 as 0, 1, 2
+  int held_invalid [3];            // slots made invalid through cycle m-1, m, m+1
+  int held_met = 0;                // held_slot beside an invalid held_reach cycle
+  int held_met_valid = 0;
+  int held_positions [INTERPOLATORS][48];   // checked decisions by integer position i + 16
+
   // INPUT DRIVER
   function automatic void drive_inputs(int e);
     bit valid;
@@ -337,6 +346,31 @@
     if (rec_data[241]) realigned_records++;
     if (rec_data[240]) slip_records++;
     if (window_first >= 0 && window_last < 0) window_uis += $countones(rec_data[31:16]);
+    if (held_counting) count_held_slots(expected.first_cycle);
+  endfunction
+
+  // The counts follow the model's valid decisions and its record of the invalid cycles that
+  // each slot used, so a run that never meets its case shows even when the RTL agrees. An edge
+  // sample counts at its position only where it cast a vote, since the record shows it nowhere else.
+  function automatic void count_held_slots(int first_cycle);
+    cycle_result result;
+    longint position;
+    for (int c = first_cycle; c < first_cycle + 4; c++) begin
+      if (!current.cycles.exists(c)) continue;
+      result = current.cycles[c];
+      for (int k = 0; k < result.taken; k++) begin
+        position = result.base + k * current.period;
+        if (result.valid[k]) held_positions[k][int'(position >>> 16) + 16]++;
+        position -= current.period >>> 1;
+        if (result.early[k] || result.late[k]) held_positions[SLOTS + k][int'(position >>> 16) + 16]++;
+        if (!result.valid[k])
+          for (int r = 0; r < 3; r++) if (result.missing[k][r]) held_invalid[r]++;
+        if (k == held_slot && !history.valid[c + held_reach - 1]) begin
+          held_met++;
+          if (result.valid[k]) held_met_valid++;
+        end
+      end
+    end
   endfunction
 
   // OUTPUT MONITOR
@@ -723,10 +757,10 @@
 
   function automatic void check_coefficient(logic [15:0] address, logic [31:0] value);
     logic [31:0] expected;
-    expected = '0;
-    for (int t = 0; t < TAPS; t++)
-      expected[7 * t +: 7] = coefficient[(address - COEFFICIENTS) >> 8][(address >> 2) & 63][t][6:0];
-    if (value !== expected)
+    expected = coefficient_word(address);
+    if (value >> WORD !== '0)
+      fail($sformatf("coefficient word 0x%04h read 0x%08h, bits 31 to %0d not 0", address, value, WORD));
+    else if (value !== expected)
       fail($sformatf("coefficient word 0x%04h read 0x%08h, expected 0x%08h", address, value, expected));
   endfunction
 
@@ -915,12 +949,12 @@
   // SET-UP
   task automatic load_coefficients();
     int taps [TAPS];
-    logic [27:0] word;
+    logic [WORD-1:0] word;
     for (int j = 0; j < INTERPOLATORS; j++)
       for (int f = 0; f < PHASES; f++) begin
         lagrange_taps(j, f, taps);
         word = pack_taps(taps);
-        write_register(COEFFICIENTS + 16'(256 * j + 4 * f), {4'(j + f), word});
+        write_register(COEFFICIENTS + 16'(256 * j + 4 * f), coefficient_junk(j, f) | 32'(word));
       end
   endtask
 
@@ -1582,13 +1616,21 @@
     logic [15:0] coefficient_address;
     logic [15:0] jitter_address;
     int taps [TAPS];
+    int phases [2] = '{41, 9};
     coefficient_address = COEFFICIENTS + 16'(256 * 5 + 4 * 9);
     jitter_address = JITTER_TABLE + 16'(4 * (64 + 9));
     write_register(jitter_address, 32'hA5C3_0F96);
     read_register(coefficient_address, value);
-    lagrange_taps(5, 9, taps);
-    write_register(coefficient_address, {4'hF, pack_taps(taps)});
-    read_register(jitter_address, value);
+
+    // Write another phase's taps first, because the word already holds those of phase 9 and a
+    // dropped write would read back as if stored. Each read of the coefficient word checks that
+    // bits 31 to 21 are 0 and bits 20 to 0 hold the stored taps.
+    foreach (phases[k]) begin
+      lagrange_taps(5, phases[k], taps);
+      write_register(coefficient_address, 32'hFFFF_FFFF << WORD | 32'(pack_taps(taps)));
+      read_register(coefficient_address, value);
+      read_register(jitter_address, value);
+    end
   endtask
 
   task automatic test_restart_drain();
@@ -1620,6 +1662,23 @@
   endtask
 
   task automatic test_invalid_samples();
+    // targets of the held bases -7.5 to 3.5 samples
+    int target_slots [12] = '{-1, -1, -1, -1, -1, -1, 0, 0, -1, -1, 3, 3};   // -1 for no invalid cycles
+    int target_reaches [12] = '{0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 2, 2};        // cycle m-1, m, m+1 as 0, 1, 2
+    bit target_valid [12] = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0};          // what the valid-slot rule gives there
+    string reach_names [3] = '{"previous", "current", "next"};
+    string reach_cycles [3] = '{"m-1", "m", "m+1"};
+    longint period;
+    longint base;
+    longint offset;
+    string base_name;
+    string base_text;
+    int expected_valid;
+    int lowest;
+    int highest;
+    int first_met;
+    int last_met;
+    int distinct;
     prbs_source(4.0, 100.0);
     configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 6, 32'h0);
     write_register(CTRL, 1);
@@ -1629,6 +1688,85 @@
     stop_run();
     check_dp_status();
     if (invalid_records < 30) fail($sformatf("only %0d records flagged invalid", invalid_records));
+
+    // held-base sweep
+    // With the loop off the base stays at its start. At 2.5 samples the data of slot 3 has i = 14
+    // and uses cycle m alone, and at -1.5 samples the data of slot 0 has i = -2 and uses cycle m-1
+    // alone, so single invalid cycles on either side must leave these slots valid. At -0.5 samples
+    // the data of slot 0 has i = -1 and reaches cycle m through index 0 alone, and at 3.5 samples
+    // the data of slot 3 has i = 15 and reaches cycle m+1 through index 16 alone, so an invalid
+    // cycle there must clear it. The other bases run with every cycle valid.
+    // The source's UI boundaries are placed 0.1 samples before the edge samples, where the edge
+    // interpolation of a transition comes out within a few units of 0. A tap fault then turns
+    // votes over, whereas at the middle of a UI it would need to move the sample by 100.
+    period = 4 * SAMPLE;
+    held_positions = '{default: '{default: 0}};
+    foreach (target_slots[b]) begin
+      base = longint'(2 * b - 15) * (SAMPLE / 2);
+      prbs_source(4.0, 0.0, real'(base) / real'(SAMPLE) - 2.1 - 64.0);
+      configure(32'(period), 32'(base) & 32'h003F_FFFF, 0, 0, 0, 0, 2, 32'h0);
+      held_slot = target_slots[b];
+      held_reach = target_reaches[b];
+      held_invalid = '{0, 0, 0};
+      held_met = 0;
+      held_met_valid = 0;
+      held_counting = 1;
+      write_register(CTRL, 1);
+      wait_records(10, 400);
+      if (held_slot >= 0) begin
+        for (int k = 0; k < 20; k++) invalid_at[edge_count + 20 + 13 * k] = 1;
+        wait_records(80, 800);
+      end else begin
+        wait_records(30, 400);
+      end
+      stop_run();
+      held_counting = 0;
+      check_dp_status();
+      if (held_slot < 0) continue;
+
+      // what the run met
+      // A string literal in ?: takes the width of the longer one in some simulators, so
+      // each name is formatted whole.
+      base_name = b < 8 ? $sformatf("minus%0dp5", 7 - b) : $sformatf("%0dp5", b - 8);
+      foreach (reach_names[r])
+        $display("FIGURE held_base_%s_invalid_through_%s %0d", base_name, reach_names[r], held_invalid[r]);
+      $display("FIGURE held_base_%s_slot%0d_beside_invalid_%s %0d", base_name, held_slot,
+               reach_names[held_reach], held_met);
+      $display("FIGURE held_base_%s_slot%0d_kept_valid %0d", base_name, held_slot, held_met_valid);
+      base_text = $sformatf("%0.1f", real'(base) / real'(SAMPLE));
+      expected_valid = target_valid[b] ? held_met : 0;
+      if (held_met == 0)
+        fail($sformatf("held base %s samples: slot %0d never beside invalid cycle %s", base_text, held_slot,
+                       reach_cycles[held_reach]));
+      else if (held_met_valid != expected_valid)
+        fail($sformatf("held base %s samples: slot %0d valid in %0d of %0d records beside invalid cycle %s, expected %0d",
+                       base_text, held_slot, held_met_valid, held_met, reach_cycles[held_reach], expected_valid));
+    end
+
+    // reach of the sweep
+    // A held base lies in -8 to 16 - 3T samples, the lowest without a slip and the highest with
+    // four taken slots, so each interpolator must have decided at every i of its own span.
+    for (int j = 0; j < INTERPOLATORS; j++) begin
+      offset = (j % SLOTS) * period - (j < SLOTS ? 0 : period >>> 1);
+      lowest = int'((-8 * SAMPLE + offset) >>> 16);
+      highest = int'((16 * SAMPLE - (SLOTS - 1) * period - 1 + offset) >>> 16);
+      first_met = 99;
+      last_met = -99;
+      distinct = 0;
+      for (int i = -16; i < 32; i++) begin
+        if (held_positions[j][i + 16] == 0) continue;
+        if (i < first_met) first_met = i;
+        last_met = i;
+        distinct++;
+      end
+      $display("FIGURE sweep_interpolator%0d_lowest_i %0d", j, first_met);
+      $display("FIGURE sweep_interpolator%0d_highest_i %0d", j, last_met);
+      $display("FIGURE sweep_interpolator%0d_positions %0d", j, distinct);
+      for (int i = lowest; i <= highest; i++)
+        if (held_positions[j][i + 16] == 0)
+          fail($sformatf("held-base sweep: interpolator %0d made no checked %s at i = %0d, expected every i from %0d to %0d",
+                         j, j < SLOTS ? "data decision" : "vote", i, lowest, highest));
+    end
   endtask
 
   // The access that follows raises its request at the next cfg_clk negedge, so every RUN write
@@ -1806,11 +1944,12 @@
       if (write) begin
         access(0, address, 0, CROSSING_LIMIT, value);
         if (remote_refused(address, data_path_busy(), value)) fail("read-back after rst_n refused");
-        else if (value === new_word) set_coefficient_word(address, new_word);
+        else if (value === stored_word(new_word)) set_coefficient_word(address, new_word);
         else if (value !== old_word)
           fail($sformatf("word 0x%04h read 0x%08h after a write cut short by rst_n, neither 0x%08h nor 0x%08h",
-                         address, value, old_word, new_word));
-        $display("write 0x%04h cut short by rst_n: %s", address, value === new_word ? "performed" : "dropped");
+                         address, value, old_word, stored_word(new_word)));
+        $display("write 0x%04h cut short by rst_n: %s", address, value === stored_word(new_word) ? "performed" :
+                 "dropped");
       end
     end
   endtask
@@ -1823,6 +1962,11 @@
     return word;
   endfunction
 
+  // A coefficient write keeps bits 20 to 0
+  function automatic logic [31:0] stored_word(logic [31:0] data);
+    return data & ~(32'hFFFF_FFFF << WORD);
+  endfunction
+
   function automatic void set_coefficient_word(logic [15:0] address, logic [31:0] word);
     for (int t = 0; t < TAPS; t++)
       coefficient[(address - COEFFICIENTS) >> 8][(address >> 2) & 63][t] = int'($signed(word[7 * t +: 7]));
--- a/tb/cdr_model.sv
+++ b/tb/cdr_model.sv
@@ -3,7 +3,8 @@
 
   localparam longint SAMPLE = 64'sd65536;   // one sample in phase units
   localparam int SLOTS = 4;
-  localparam int TAPS = 4;
+  localparam int TAPS = 3;
+  localparam int WORD = 7 * TAPS;        // coefficient table word
   localparam int PHASES = 64;
   localparam int INTERPOLATORS = 8;
 
@@ -25,6 +26,7 @@
     bit [3:0] early;
     bit [3:0] late;
     bit [31:0] sample;
+    bit [SLOTS-1:0][2:0] missing;   // invalid cycles m-1, m, m+1 that a slot uses
     int balance;            // early minus late votes seen by the loop
     bit voted;
   } cycle_result;
@@ -115,17 +117,18 @@
   // Kept outside the classes: Verilator 5.046 dropped local updates in class methods that call
   // other methods inside a loop.
   function automatic int filter(input_history history, int m, int whole, int tap0, int tap1, int tap2,
-                                int tap3, output bit usable, output bit in_range);
+                                output bit usable, output bit in_range, output bit [2:0] missing);
     int taps [TAPS];
     longint total;
     int index;
     int cycle;
     logic [127:0] word;
     logic signed [7:0] value;
-    taps = '{tap0, tap1, tap2, tap3};
+    taps = '{tap0, tap1, tap2};
     total = 0;
     usable = 1;
-    in_range = whole - 1 >= -16 && whole + 2 <= 31;
+    missing = '0;
+    in_range = whole - 1 >= -13 && whole + TAPS - 2 <= 16;
     if (!in_range) begin
       usable = 0;
       return 0;
@@ -136,7 +139,10 @@
       word = history.samples[cycle];
       value = word[8 * (index & 15) +: 8];
       total = total + longint'(taps[t]) * longint'(value);
-      if (!history.valid[cycle]) usable = 0;
+      if (!history.valid[cycle]) begin
+        usable = 0;
+        missing[cycle - m + 1] = 1;
+      end
       for (int e = cycle - 3; e <= cycle; e++)
         if (e < 0 || history.reset_low[e]) usable = 0;
     end
@@ -232,7 +238,7 @@
     endfunction
 
     // INTERPOLATION
-    function int interpolate(int table_index, longint position, int m, output bit usable);
+    function int interpolate(int table_index, longint position, int m, output bit usable, output bit [2:0] missing);
       int phase;
       int whole;
       bit in_range;
@@ -240,7 +246,7 @@
       whole = int'(position >>> 16);
       phase = int'((position >> 10) & 63);
       result = filter(history, m, whole, coefficient[table_index][phase][0], coefficient[table_index][phase][1],
-                      coefficient[table_index][phase][2], coefficient[table_index][phase][3], usable, in_range);
+                      coefficient[table_index][phase][2], usable, in_range, missing);
       if (!in_range && !fault) begin
         fault = 1;
         fault_text = $sformatf("cycle %0d: window index %0d out of range", m, whole);
@@ -306,6 +312,8 @@
       int edge_value;
       bit data_usable;
       bit edge_usable;
+      bit [2:0] data_missing;
+      bit [2:0] edge_missing;
       bit slot_valid;
       bit decision;
       bit edge_decision;
@@ -326,9 +334,10 @@
       // interpolation, decisions and votes
       for (k = 0; k < result.taken; k++) begin
         position = base + k * period;
-        data_value = interpolate(k, position, m, data_usable);
-        edge_value = interpolate(SLOTS + k, position - (period >>> 1), m, edge_usable);
+        data_value = interpolate(k, position, m, data_usable, data_missing);
+        edge_value = interpolate(SLOTS + k, position - (period >>> 1), m, edge_usable, edge_missing);
         slot_valid = data_usable && edge_usable;
+        result.missing[k] = data_missing | edge_missing;
         decision = data_value >= 0;
         edge_decision = edge_value >= 0;
         if (slot_valid) begin
@@ -557,7 +566,7 @@
   endfunction
 
   // TABLE CONTENTS
-  // Cubic Lagrange taps for window[i-1..i+2], rounded to sum to 32. Each table leans one unit
+  // Quadratic Lagrange taps for window[i-1..i+1], rounded to sum to 32. Each table leans one unit
   // towards tap 1 at its own eighth of the phases so that the interpolators can be told apart.
   function automatic void lagrange_taps(int table_index, int phase, output int taps [TAPS]);
     real mu;
@@ -565,10 +574,9 @@
     int total;
     int largest;
     mu = phase / 64.0;
-    weight[0] = -mu * (mu - 1.0) * (mu - 2.0) / 6.0;
-    weight[1] = (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0;
-    weight[2] = -(mu + 1.0) * mu * (mu - 2.0) / 2.0;
-    weight[3] = (mu + 1.0) * mu * (mu - 1.0) / 6.0;
+    weight[0] = mu * (mu - 1.0) / 2.0;
+    weight[1] = (1.0 - mu) * (1.0 + mu);
+    weight[2] = mu * (mu + 1.0) / 2.0;
     total = 0;
     largest = 0;
     for (int t = 0; t < TAPS; t++) begin
@@ -583,10 +591,18 @@
     end
   endfunction
 
-  function automatic logic [27:0] pack_taps(int taps [TAPS]);
-    logic [27:0] word;
+  function automatic logic [WORD-1:0] pack_taps(int taps [TAPS]);
+    logic [WORD-1:0] word;
     for (int t = 0; t < TAPS; t++) word[7 * t +: 7] = taps[t][6:0];
     return word;
   endfunction
 
+  // Bits 31 to 21 of a coefficient write, which the table must not store. Every one of them is
+  // set in some words and clear in others, bit 21 in every other word of a table.
+  function automatic logic [31:0] coefficient_junk(int table_index, int phase);
+    logic [10:0] pattern;
+    pattern = 11'(phase ^ (table_index << 6) ^ (phase << 5) ^ 11'h2A5);
+    return 32'(pattern) << WORD;
+  endfunction
+
 endpackage
--- a/tb/sram_probes.sv
+++ b/tb/sram_probes.sv
@@ -10,6 +10,7 @@
 package sram_pins;
   real sclk_period = 1.0;
   int probes = 0;
+  int table_probes = 0;       // on the 64x21 coefficient tables
 
   // Enabled edges only, keyed by 8 * sclk edge + macro: {unknown, write, address}
   logic [9:0] coefficient [longint];
@@ -42,6 +43,7 @@
     index = KIND == 0 ? sram_pins::index_after($sformatf("%m"), "u_interp_") : 0;
     if (index < 0 || index > 7) $error("no table number in %m");
     sram_pins::probes++;
+    if (KIND == 0) sram_pins::table_probes++;
   end
 
   always @(posedge clock) begin
@@ -79,7 +81,7 @@
   end
 endmodule
 
-bind fakeram7_64x28 sram_pin_probe #(.KIND(0)) u_pin_probe (
+bind fakeram7_64x21 sram_pin_probe #(.KIND(0)) u_pin_probe (
   .clock (clk), .enable (ce_in), .write (we_in), .address ({2'b00, addr_in}));
 bind fakeram7_256x32 sram_pin_probe #(.KIND(1)) u_pin_probe (
   .clock (clk), .enable (ce_in), .write (we_in), .address (addr_in));
@@ -177,6 +179,9 @@
         fail("run", $sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
                              runs[r].start));
     if (sram_pins::probes != 17) fail("run", $sformatf("%0d SRAM probes bound, 17 expected", sram_pins::probes));
+    if (sram_pins::table_probes != 8)
+      fail("run", $sformatf("%0d probes bound to fakeram7_64x21 coefficient tables, 8 expected",
+                            sram_pins::table_probes));
     known_from = first_reset_clock();
     place_runs();
     check_coefficient_tables();
@@ -477,6 +482,7 @@
                                                   ", the first edge of the data-path reset" : ""));
     $display("SRAM enables: coefficient tables read at %0d edges in %0d runs, %0d unknown", reads / 8, runs.size(),
              unknown);
+    if (reads == 0) fail("coefficient missing", "no coefficient table read at any edge of an active cycle");
   endfunction
 
   // JITTER TABLE
