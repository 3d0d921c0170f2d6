--- a/tb/bobwhite_cdr_tb.sv
+++ b/tb/bobwhite_cdr_tb.sv
@@ -419,6 +419,14 @@
   } run_span;
   run_span run_spans [$];
 
+  // Stretches in which no delay-line bank and no jitter-table word may be read
+  typedef struct {
+    string name;
+    int first;
+    int last;
+  } quiet_span;
+  quiet_span quiet_spans [$];
+
   typedef struct {
     int raise_edge;
     int ack_edge;
@@ -841,6 +849,7 @@
   task automatic test_workload();
     int measured;
     real rate;
+    int idle_first;
     prbs_source(4.0, 100.0);
     configure(32'h0004_0000, 32'h0003_4000, 4095, 16, 200, 1, 32, 32'h0000_0101);
     load_jitter(1.1);
@@ -857,6 +866,13 @@
     if (rate < 3.99) fail($sformatf("%0.4f UIs per sclk cycle, at least 3.99 expected", rate));
     stop_run();
     check_dp_status();
+
+    // idle after the run, the window for idle power
+    idle_first = edge_count;
+    $display("FIGURE idle_start_ns %0d", $rtoi($ceil($realtime)));
+    wait_sclk(2500);
+    $display("FIGURE idle_end_ns %0d", $rtoi($floor($realtime)));
+    quiet_spans.push_back('{"idle", idle_first, edge_count});
   endtask
 
   task automatic test_low_rate();
@@ -1153,6 +1169,7 @@
   task automatic test_delays();
     int smallest;
     int largest;
+    int quiet_first;
     // record delay 0 and loop delay 0
     prbs_source(4.0, 0.0);
     configure(32'h0004_0000, 32'h0003_4000, 4095, 0, 0, 0, 0, 32'h0);
@@ -1188,6 +1205,40 @@
       fail($sformatf("loop latency %0d to %0d sclk edges at loop delay 16", smallest, largest));
     stop_run();
     check_dp_status();
+
+    // idle after a run with jitter and record delay 6
+    // At a step of 128 the loop reads jitter words 0 and 128 alone, so only these two are loaded.
+    prbs_source(4.0, 100.0);
+    write_register(JITTER_TABLE, 32'hABC0_1770);
+    write_register(JITTER_TABLE + 16'h0200, 32'h123F_E890);
+    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 6, 32'h0000_0180);
+    write_register(CTRL, 1);
+    wait_records(1, 400);
+    wait_records(30, 400);
+    stop_run();
+    check_dp_status();
+    quiet_first = edge_count;
+    wait_sclk(600);
+    quiet_spans.push_back('{"idle", quiet_first, edge_count});
+
+    // rst_n in mid-run, RUN left set
+    // The data-path reset lasts at least until the second sclk edge with rst_n high, so the
+    // stretch ends one edge after the release.
+    write_register(CTRL, 1);
+    wait_records(1, 400);
+    wait_records(20, 400);
+    data_reset(1);
+    quiet_first = edge_count;
+    wait_sclk(200);
+    data_reset(0);
+    quiet_spans.push_back('{"reset", quiet_first, edge_count + 1});
+
+    // the run that follows the release
+    wait_records(1, 400);
+    $display("FIGURE record_latency_after_reset_qclk %0d", start_latency_qclk - registers[RECORD_DELAY]);
+    wait_records(30, 400);
+    stop_run();
+    check_dp_status();
   endtask
 
   task automatic test_reset_phase();
--- a/tb/sram_probes.sv
+++ b/tb/sram_probes.sv
@@ -97,7 +97,9 @@
   localparam int ARMING_MOST = 8;         // the run gate opens at most this many edges before m_s
   localparam int GATE_AFTER = 13;         // and closes this many edges after the last active cycle
   localparam int RESET_SETTLE = 4;        // edges from rst_n to the data-path reset and back
+  localparam int RESET_HOLD = 2;          // edges after rst_n rises that are still in the data-path reset
   localparam int RECORD_AFTER_WRITE = 1;  // qclk edges from a record's write to its presentation, beyond D
+  localparam int READ_AFTER_ENTRY = 2;    // qclk edges that the banks stay read after an entry, beyond D
 
   // RUNS AS THE TESTBENCH ALIGNED THEM
   typedef struct {
@@ -110,6 +112,7 @@
 
   run_span runs [$];
   bit presented [int];     // qclk edges with rec_valid
+  int known_from;          // first hclk edge of the data-path reset, from which every enable is known
 
   always @(negedge bench.sclk) begin
     if (bench.edge_count >= 0 && bench.history.edges() > bench.edge_count && bench.history.qclk[bench.edge_count] &&
@@ -126,14 +129,27 @@
                        bench.run_spans[r].jitter, bench.run_spans[r].delay});
     foreach (runs[r])
       if (runs[r].last < 0 && runs[r].reset_edge < 0)
-        bench.fail($sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
-                             runs[r].start));
-    if (sram_pins::probes != 17) bench.fail($sformatf("%0d SRAM probes bound, 17 expected", sram_pins::probes));
+        fail("run", $sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
+                              runs[r].start));
+    if (sram_pins::probes != 17) fail("probes", $sformatf("%0d SRAM probes bound, 17 expected", sram_pins::probes));
+    known_from = first_reset_clock();
     check_coefficient_tables();
     check_jitter_table();
     check_delay_line();
+    count_quiet_reads();
   end
 
+  // FAULTS
+  // Printed whatever the testbench printed before, so that a port-level fault cannot hide them,
+  // and the first five of each kind only
+  int printed [string];
+
+  function automatic void fail(string kind, string text);
+    bench.failures++;
+    printed[kind] = printed.exists(kind) ? printed[kind] + 1 : 1;
+    if (printed[kind] <= 5) $display("BENCH FAIL at sclk edge %0d (%0t): %s", bench.edge_count, $time, text);
+  endfunction
+
   // HELPERS
   function automatic bit in_reset(int e);
     for (int d = 0; d <= RESET_SETTLE; d++)
@@ -147,6 +163,24 @@
     return 0;
   endfunction
 
+  // True where the data-path reset holds for certain: rst_n low at the edge, or risen too late to release it
+  function automatic bit resetting(int e);
+    for (int d = 0; d <= RESET_HOLD; d++)
+      if (e - d >= 0 && e - d < bench.history.edges() && bench.history.reset_low[e - d]) return 1;
+    return 0;
+  endfunction
+
+  function automatic int first_reset_clock();
+    bit reset_seen;
+    reset_seen = 0;
+    for (int e = 0; e < bench.history.edges(); e++) begin
+      if (bench.history.reset_low[e]) reset_seen = 1;
+      if (reset_seen && bench.history.known[e] && bench.history.hclk[e]) return e;
+    end
+    fail("reset", "no hclk edge in the data-path reset, so no SRAM enable is checked for unknowns");
+    return bench.history.edges();
+  endfunction
+
   // Last edge whose enables the run accounts for, or -1 while it still runs
   function automatic int run_end(run_span span, int offset);
     if (span.last >= 0) return span.last + offset;
@@ -187,8 +221,8 @@
       if (table_of(bench.access_log[a].address) != macro) continue;
       count = hits.exists(a) ? hits[a] : 0;
       if (count > 1 || bench.access_log[a].served && count != 1)
-        bench.fail($sformatf("%s enabled %0d times for the access to 0x%04h raised at sclk edge %0d", name, count,
-                             bench.access_log[a].address, bench.access_log[a].raise_edge));
+        fail("access", $sformatf("%s enabled %0d times for the access to 0x%04h raised at sclk edge %0d", name, count,
+                                 bench.access_log[a].address, bench.access_log[a].raise_edge));
       served += count;
     end
     access_count = served;
@@ -199,27 +233,28 @@
     int e;
     int macro;
     int reads;
-    int unexpected;
+    int unknown;
     bit read_edge;
     reads = 0;
-    unexpected = 0;
+    unknown = 0;
     foreach (sram_pins::coefficient[key]) begin
       e = int'(key >> 3);
       macro = int'(key & 7);
       if (sram_pins::coefficient[key][9]) begin
-        if (e > 64) bench.fail($sformatf("coefficient table %0d enable unknown at sclk edge %0d", macro, e));
+        if (e >= known_from) begin
+          unknown++;
+          fail("coefficient unknown", $sformatf("coefficient table %0d enable unknown at sclk edge %0d", macro, e));
+        end
         continue;
       end
       read_edge = 0;
       foreach (runs[r]) if (e >= runs[r].start + TABLE_READ && e <= run_end(runs[r], TABLE_READ)) read_edge = 1;
-      if (read_edge && sram_pins::coefficient[key][8] === 1'b0) begin
+      if (read_edge && sram_pins::coefficient[key][8] === 1'b0)
         reads++;
-      end else if (!access_match(e, macro, sram_pins::coefficient[key])) begin
-        unexpected++;
-        if (unexpected <= 5)
-          bench.fail($sformatf("coefficient table %0d enabled at sclk edge %0d (write %b, word %0d) outside every active cycle and table access",
-                               macro, e, sram_pins::coefficient[key][8], sram_pins::coefficient[key][7:0]));
-      end
+      else if (!access_match(e, macro, sram_pins::coefficient[key]))
+        fail("coefficient", $sformatf("coefficient table %0d enabled at sclk edge %0d (write %b, word %0d) %s", macro, e,
+                                      sram_pins::coefficient[key][8], sram_pins::coefficient[key][7:0],
+                                      resetting(e) ? "in the data-path reset" : "outside every active cycle and table access"));
     end
     check_access_hits(0, "coefficient table");
     foreach (runs[r])
@@ -227,63 +262,56 @@
         for (int j = 0; j < 8; j++)
           if (!sram_pins::coefficient.exists(8 * longint'(m + TABLE_READ) + j) &&
               !(runs[r].reset_edge >= 0 && m + TABLE_READ > runs[r].reset_edge - RESET_SETTLE))
-            bench.fail($sformatf("coefficient table %0d not read at sclk edge %0d for active cycle %0d", j,
-                                 m + TABLE_READ, m));
-    $display("SRAM enables: coefficient tables read at %0d edges, %0d table accesses, %0d runs", reads / 8,
-             access_count, runs.size());
+            fail("coefficient missing", $sformatf("coefficient table %0d not read at sclk edge %0d for active cycle %0d",
+                                                  j, m + TABLE_READ, m));
+    $display("SRAM enables: coefficient tables read at %0d edges, %0d table accesses, %0d runs, %0d unknown", reads / 8,
+             access_count, runs.size(), unknown);
   endfunction
 
   // JITTER TABLE
+  // A run with jitter reads at every hclk edge from m_s to m_e + 13 and may read during its arming,
+  // where the first edge may still follow the previous run's enable. In reset and while idle only
+  // performed accesses enable the table.
   function automatic void check_jitter_table();
     int reads;
-    int unexpected;
+    int unknown;
     bit required;
     bit allowed;
-    bit held;
-    bit held_known;
-    bit arming;
     logic [9:0] value;
     reads = 0;
-    unexpected = 0;
+    unknown = 0;
     foreach (sram_pins::jitter_clock[e]) begin
+      if (e < known_from) continue;
       required = 0;
       allowed = 0;
-      held_known = 0;
-      arming = 0;
       foreach (runs[r]) begin
-        // the first arming edge may still see the previous run's setting
-        if (e >= runs[r].start - ARMING_MOST && e < runs[r].start) begin
-          arming = 1;
-          if (held || !held_known) allowed = 1;
-        end
-        if (runs[r].start - ARMING_MOST <= e) begin
-          held = runs[r].jitter;
-          held_known = 1;
-        end
+        if (e >= runs[r].start - ARMING_MOST && e < runs[r].start && (runs[r].jitter || r > 0 && runs[r - 1].jitter))
+          allowed = 1;
         if (!runs[r].jitter) continue;
-        if (e >= runs[r].start && e <= run_end(runs[r], GATE_AFTER)) required = 1;
-        if (e >= runs[r].start - ARMING_MOST && e <= run_end(runs[r], GATE_AFTER)) allowed = 1;
+        if (e >= runs[r].start && e <= run_end(runs[r], GATE_AFTER)) begin
+          allowed = 1;
+          if (!near_reset(e)) required = 1;
+        end
       end
-      if (in_reset(e) && (held || !held_known)) allowed = 1;
+      if (resetting(e)) allowed = 0;
       if (sram_pins::jitter.exists(e)) begin
         value = sram_pins::jitter[e];
         if (value[9]) begin
-          if (held_known && !near_reset(e) && !arming)
-            bench.fail($sformatf("jitter table enable unknown at sclk edge %0d", e));
-        end else if ((allowed || required) && value[8] === 1'b0) begin
+          unknown++;
+          fail("jitter unknown", $sformatf("jitter table enable unknown at hclk edge %0d", e));
+        end else if (allowed && value[8] === 1'b0) begin
           reads++;
         end else if (!access_match(e, 8, value)) begin
-          unexpected++;
-          if (unexpected <= 5)
-            bench.fail($sformatf("jitter table enabled at hclk edge %0d (write %b, word %0d) outside its runs and accesses",
-                                 e, value[8], value[7:0]));
+          fail("jitter", $sformatf("jitter table enabled at hclk edge %0d (write %b, word %0d) %s", e, value[8], value[7:0],
+                                   resetting(e) ? "in the data-path reset" : "outside its runs and accesses"));
         end
-      end else if (required && !near_reset(e)) begin
-        bench.fail($sformatf("jitter table not read at hclk edge %0d of a run with jitter", e));
+      end else if (required) begin
+        fail("jitter missing", $sformatf("jitter table not read at hclk edge %0d of a run with jitter", e));
       end
     end
     check_access_hits(8, "jitter table");
-    $display("SRAM enables: jitter table read at %0d hclk edges, %0d table accesses", reads, access_count);
+    $display("SRAM enables: jitter table read at %0d hclk edges, %0d table accesses, %0d unknown", reads, access_count,
+             unknown);
   endfunction
 
   // DELAY LINE
@@ -303,26 +331,39 @@
     int reads;
     int expected_count [int];
     bit delay_known;
+    int last_entry;
+    int next_write;
+    int last_low;            // last edge with rst_n low
+    int scanned;
+    bit entered;
+    bit wanted;
     reads = 0;
     foreach (sram_pins::regfile_clock[e]) edges.push_back(e);
 
+    // enables known from the first clock edge of the data-path reset
+    foreach (edges[i]) begin
+      if (edges[i] < known_from) continue;
+      for (int b = 0; b < 8; b++) pins[b] = sram_pins::regfile[8 * longint'(edges[i]) + b];
+      for (int b = 0; b < 8; b++)
+        if ($isunknown(pins[b][15:14]))
+          fail("delay unknown", $sformatf("delay bank %0d enable unknown at qclk edge %0d: write %b, read %b", b,
+                                          edges[i], pins[b][15], pins[b][14]));
+    end
+
     // writes: the flag quarter of one half at every edge, the other quarters with a record
     foreach (edges[i]) begin
       for (int b = 0; b < 8; b++) pins[b] = sram_pins::regfile[8 * longint'(edges[i]) + b];
-      if ($isunknown({pins[3][15], pins[7][15]})) begin
-        if (edges[i] > 64 && note_fault()) bench.fail($sformatf("delay line write enable unknown at qclk edge %0d", edges[i]));
-        continue;
-      end
+      if ($isunknown({pins[3][15], pins[7][15]})) continue;
       if (pins[3][15] == pins[7][15]) begin
-        if (note_fault()) bench.fail($sformatf("delay line flag quarters written %b%b at qclk edge %0d", pins[7][15], pins[3][15],
-                                               edges[i]));
+        fail("write", $sformatf("delay line flag quarters written %b%b at qclk edge %0d", pins[7][15], pins[3][15],
+                                edges[i]));
         continue;
       end
       half = pins[7][15];
       entry = {half, pins[half ? 7 : 3][13:7]};
       for (int b = 0; b < 3; b++) begin
         if (pins[b + 4 * (1 - half)][15] !== 1'b0 || pins[b + 4 * half][15] !== pins[4 * half][15]) begin
-          if (note_fault()) bench.fail($sformatf("delay line data quarters written unevenly at qclk edge %0d", edges[i]));
+          fail("write", $sformatf("delay line data quarters written unevenly at qclk edge %0d", edges[i]));
           break;
         end
       end
@@ -334,10 +375,9 @@
     // release reaches qclk up to three edges after sclk
     for (int i = 1; i < edges.size(); i++)
       if (write_entry.exists(edges[i]) && write_entry.exists(edges[i - 1]) && !near_reset(edges[i]) &&
-          !in_reset(edges[i] - 8) &&
-          write_entry[edges[i]] != ((write_entry[edges[i - 1]] + 1) & 255) && note_fault())
-        bench.fail($sformatf("delay line wrote entry %0d at qclk edge %0d after entry %0d", write_entry[edges[i]],
-                             edges[i], write_entry[edges[i - 1]]));
+          !in_reset(edges[i] - 8) && write_entry[edges[i]] != ((write_entry[edges[i - 1]] + 1) & 255))
+        fail("write", $sformatf("delay line wrote entry %0d at qclk edge %0d after entry %0d", write_entry[edges[i]],
+                                edges[i], write_entry[edges[i - 1]]));
 
     // the first record of each run is written at its run's first data write
     foreach (runs[r]) begin
@@ -345,28 +385,64 @@
       foreach (writes[w]) if (writes[w] > runs[r].start && first_write[r] < 0) first_write[r] = writes[w];
     end
 
-    // reads: the four banks of the entry D edges back, at every edge while the held delay is not 0
+    // no record enters the line before the first run
+    foreach (writes[w])
+      if (runs.size() == 0 || writes[w] <= runs[0].start)
+        fail("write", $sformatf("delay line data quarters written at qclk edge %0d before the first run", writes[w]));
+
+    // reads: the four banks of entry w - D at edge t while D is not 0 and a record entered at one
+    // of the edges t - D - 2 to t - 1 with no data-path reset since
+    last_entry = -1;
+    next_write = 0;
+    last_low = -1;
+    scanned = 0;
     foreach (edges[i]) begin
-      if (!write_entry.exists(edges[i])) continue;
+      while (next_write < writes.size() && writes[next_write] < edges[i]) begin
+        last_entry = writes[next_write];
+        next_write++;
+      end
+      while (scanned <= edges[i] && scanned < bench.history.edges()) begin
+        if (bench.history.reset_low[scanned]) last_low = scanned;
+        scanned++;
+      end
+      if (edges[i] < known_from || !write_entry.exists(edges[i])) continue;
       delay_known = 0;
-      foreach (runs[r]) if (first_write[r] >= 0 && first_write[r] <= edges[i]) begin
+      foreach (runs[r]) if (first_write[r] >= 0 && first_write[r] < edges[i]) begin
         delay = runs[r].delay;
         delay_known = 1;
       end
-      if (!delay_known) continue;
+      entered = delay_known && last_entry >= 0 && last_low < last_entry &&
+                bench.history.qclk_count[last_entry] >= bench.history.qclk_count[edges[i]] - delay - READ_AFTER_ENTRY;
       for (int b = 0; b < 8; b++) pins[b] = sram_pins::regfile[8 * longint'(edges[i]) + b];
+      if ($isunknown({pins[0][14], pins[1][14], pins[2][14], pins[3][14], pins[4][14], pins[5][14], pins[6][14],
+                      pins[7][14]}))
+        continue;
       offset = delay == 256 ? 255 : delay;
       read_entry = (write_entry[edges[i]] - offset) & 255;
       for (int b = 0; b < 8; b++) begin
-        if (pins[b][14] !== (delay != 0 && b / 4 == read_entry / 128) ||
-            pins[b][14] === 1'b1 && pins[b][6:0] !== 7'(read_entry)) begin
-          if (note_fault())
-            bench.fail($sformatf("delay bank %0d read %b at word %0d at qclk edge %0d, delay %0d, entry %0d written",
-                                 b, pins[b][14], pins[b][6:0], edges[i], delay, write_entry[edges[i]]));
-          break;
-        end
+        wanted = entered && delay != 0 && b / 4 == read_entry / 128;
+        if (pins[b][14] == wanted && !(wanted && pins[b][6:0] !== 7'(read_entry))) continue;
+        if (wanted && !pins[b][14])
+          fail("read", $sformatf("delay bank %0d not read at qclk edge %0d, delay %0d, record written at qclk edge %0d",
+                                 b, edges[i], delay, last_entry));
+        else if (wanted)
+          fail("read", $sformatf("delay bank %0d read word %0d at qclk edge %0d, delay %0d, entry %0d written", b,
+                                 pins[b][6:0], edges[i], delay, write_entry[edges[i]]));
+        else if (resetting(edges[i]))
+          fail("read", $sformatf("delay bank %0d read at qclk edge %0d in the data-path reset", b, edges[i]));
+        else if (entered && delay != 0)
+          fail("read", $sformatf("delay bank %0d read at qclk edge %0d, delay %0d, entry %0d in the other half", b,
+                                 edges[i], delay, read_entry));
+        else if (!delay_known)
+          fail("read", $sformatf("delay bank %0d read at qclk edge %0d before any record entered the line", b, edges[i]));
+        else if (delay == 0)
+          fail("read", $sformatf("delay bank %0d read at qclk edge %0d at delay 0", b, edges[i]));
+        else
+          fail("read", $sformatf("delay bank %0d read at qclk edge %0d with no record in the line, delay %0d, last record written at qclk edge %0d",
+                                 b, edges[i], delay, last_entry));
+        break;
       end
-      if (delay != 0) reads++;
+      for (int b = 0; b < 8; b++) reads += int'(pins[b][14]);
     end
 
     // every record written is presented D + 5 qclk edges later, unless a data-path reset comes first
@@ -379,23 +455,38 @@
       if (delay_known) expected_count[bench.history.qclk_count[writes[w]] + delay + RECORD_AFTER_WRITE] = writes[w];
     end
     foreach (presented[e])
-      if (!expected_count.exists(bench.history.qclk_count[e]) && note_fault())
-        bench.fail($sformatf("record presented at qclk edge %0d without its delay-line write", e));
+      if (!expected_count.exists(bench.history.qclk_count[e]))
+        fail("presented", $sformatf("record presented at qclk edge %0d without its delay-line write", e));
     foreach (expected_count[count]) begin
       int target;
       target = bench.history.qclk_edge(count);
-      if (target >= 0 && !presented.exists(target) && !in_reset_between(expected_count[count], target) && note_fault())
-        bench.fail($sformatf("delay-line write at qclk edge %0d presented no record", expected_count[count]));
+      if (target >= 0 && !presented.exists(target) && !in_reset_between(expected_count[count], target))
+        fail("presented", $sformatf("delay-line write at qclk edge %0d presented no record", expected_count[count]));
     end
-    $display("SRAM enables: delay line at %0d qclk edges, %0d record writes, %0d reads", edges.size(), writes.size(), reads);
+    $display("SRAM enables: delay line at %0d qclk edges, %0d record writes, %0d bank reads", edges.size(),
+             writes.size(), reads);
   endfunction
 
-  int faults = 0;
-
-  // True for the first few faults, so that a broken rule does not flood the log
-  function automatic bit note_fault();
-    faults++;
-    return faults <= 5;
+  // QUIET STRETCHES
+  // Bank reads and jitter-table reads in each stretch that the testbench marked, for the run record
+  function automatic void count_quiet_reads();
+    int delay_reads;
+    int jitter_reads;
+    foreach (bench.quiet_spans[s]) begin
+      delay_reads = 0;
+      jitter_reads = 0;
+      for (int e = bench.quiet_spans[s].first; e <= bench.quiet_spans[s].last; e++) begin
+        if (sram_pins::regfile_clock.exists(e))
+          for (int b = 0; b < 8; b++) if (sram_pins::regfile[8 * longint'(e) + b][14] !== 1'b0) delay_reads++;
+        if (sram_pins::jitter.exists(e) && sram_pins::jitter[e][8] !== 1'b1) jitter_reads++;
+      end
+      $display("FIGURE %s_delay_reads %0d", bench.quiet_spans[s].name, delay_reads);
+      $display("FIGURE %s_jitter_reads %0d", bench.quiet_spans[s].name, jitter_reads);
+      if (delay_reads != 0 || jitter_reads != 0)
+        fail("quiet", $sformatf("%0d delay bank reads and %0d jitter-table reads in the %s stretch, sclk edges %0d to %0d",
+                                delay_reads, jitter_reads, bench.quiet_spans[s].name, bench.quiet_spans[s].first,
+                                bench.quiet_spans[s].last));
+    end
   endfunction
 
   function automatic bit in_reset_between(int from, int to);
