--- a/tb/bobwhite_cdr_tb.sv
+++ b/tb/bobwhite_cdr_tb.sv
@@ -459,6 +459,14 @@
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
@@ -966,6 +974,7 @@
   task automatic test_workload();
     int measured;
     real rate;
+    int idle_first;
     prbs_source(4.0, 100.0);
     configure(32'h0004_0000, 32'h0003_4000, 4095, 16, 200, 1, 32, 32'h0000_0101);
     load_jitter(1.1);
@@ -982,6 +991,13 @@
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
@@ -1276,6 +1292,7 @@
   task automatic test_delays();
     int smallest;
     int largest;
+    int quiet_first;
     // record delay 0 and loop delay 0
     prbs_source(4.0, 0.0);
     configure(32'h0004_0000, 32'h0003_4000, 4095, 0, 0, 0, 0, 32'h0);
@@ -1311,6 +1328,40 @@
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
@@ -101,6 +101,7 @@
   localparam int RESET_HOLD = 2;          // edges after rst_n rises that are still in the data-path reset
   localparam int RESET_HOLD_LATE = 3;     // the same for a release one edge later
   localparam int RECORD_AFTER_WRITE = 1;  // qclk edges from a record's write to its presentation, beyond D
+  localparam int READ_AFTER_ENTRY = 2;    // qclk edges that the banks stay read after an entry, beyond D
 
   localparam int REFUSED = 0;             // outcomes of a table access
   localparam int PERFORMED = 1;
@@ -121,6 +122,7 @@
   int arming_from [$];     // earliest and latest first edge of each run's arming
   int arming_to [$];
   bit presented [int];     // qclk edges with rec_valid
+  int known_from;          // first hclk edge of the data-path reset, from which every enable is known
 
   always @(negedge bench.sclk) begin
     if (bench.edge_count >= 0 && bench.history.edges() > bench.edge_count && bench.history.qclk[bench.edge_count] &&
@@ -159,11 +161,13 @@
         fail("run", $sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
                              runs[r].start));
     if (sram_pins::probes != 17) fail("run", $sformatf("%0d SRAM probes bound, 17 expected", sram_pins::probes));
+    known_from = first_reset_clock();
     place_runs();
     check_coefficient_tables();
     check_jitter_table();
     check_table_accesses();
     check_delay_line();
+    count_quiet_reads();
   end
 
   // FAULTS
@@ -211,6 +215,25 @@
     return 0;
   endfunction
 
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
+  // Jitter enable that the arming of run r can still see, which a data-path reset clears
+  function automatic bit previous_jitter(int r);
+    if (r == 0 || !runs[r - 1].jitter) return 0;
+    for (int e = runs[r - 1].start; e < runs[r].start; e++)
+      if (bench.history.reset_low[e]) return 0;
+    return 1;
+  endfunction
+
   function automatic int table_of(logic [15:0] address);
     if (address[1:0] != 0) return -1;
     if (address >= 16'h1000 && address < 16'h1800) return (address - 16'h1000) >> 8;
@@ -310,15 +333,20 @@
     int e;
     int macro;
     int reads;
+    int unknown;
     bit read_edge;
     logic [9:0] value;
     reads = 0;
+    unknown = 0;
     foreach (sram_pins::coefficient[key]) begin
       e = int'(key >> 3);
       macro = int'(key & 7);
       value = sram_pins::coefficient[key];
       if (value[9]) begin
-        if (e > 64) fail("coefficient unknown", $sformatf("coefficient table %0d enable unknown at sclk edge %0d", macro, e));
+        if (e >= known_from) begin
+          unknown++;
+          fail("coefficient unknown", $sformatf("coefficient table %0d enable unknown at sclk edge %0d", macro, e));
+        end
         continue;
       end
       read_edge = 0;
@@ -338,79 +366,79 @@
             fail("coefficient missing", $sformatf("coefficient table %0d not read at sclk edge %0d for active cycle %0d%s",
                                                   j, m + TABLE_READ, m, m + TABLE_READ == cut[r] ?
                                                   ", the first edge of the data-path reset" : ""));
-    $display("SRAM enables: coefficient tables read at %0d edges in %0d runs", reads / 8, runs.size());
+    $display("SRAM enables: coefficient tables read at %0d edges in %0d runs, %0d unknown", reads / 8, runs.size(),
+             unknown);
   endfunction
 
   // JITTER TABLE
-  // The run control's copy of the jitter enable is loaded at every arming edge after the first
-  // and kept through resets. The run gate is open in the arming, in the run up to m_e + 13 and
-  // in the data-path reset up to the second edge after rst_n rises.
+  // A run with jitter reads at every hclk edge from m_s to m_e + 13 and may read during its arming.
+  // The reset gates the enable at once, so a run that a data-path reset cuts short reads up to the
+  // hclk edge before the reset's first edge. The previous run's enable, which a data-path reset
+  // clears, reaches the table at the arming's first edge only, so a run without jitter may read
+  // once there. In reset and while idle only performed accesses enable the table.
   function automatic void check_jitter_table();
     int reads;
+    int unknown;
     int carried [int];       // hclk edge of the one arming read of a run without jitter, by run
     int carrier;
     int arming;
     int run_end;
     bit required;
     bit allowed;
-    bit held;
-    bit held_known;
     logic [9:0] value;
     string where;
     reads = 0;
+    unknown = 0;
     foreach (sram_pins::jitter_clock[e]) begin
+      if (e < known_from) continue;
       required = 0;
       allowed = 0;
-      held = 0;
-      held_known = 0;
       carrier = -1;
       arming = -1;
       foreach (runs[r]) begin
-        run_end = cut[r] >= 0 ? cut[r] : last_active[r] + GATE_AFTER;
         if (e >= arming_from[r] && e < runs[r].start) begin
           arming = r;
           if (runs[r].jitter) begin
             allowed = 1;
-          end else if (e <= arming_to[r] && !carried.exists(r) && r > 0 && runs[r - 1].jitter) begin
+          end else if (e <= arming_to[r] && !carried.exists(r) && previous_jitter(r)) begin
             allowed = 1;
             carrier = r;
           end
         end
-        if (e > arming_to[r]) begin
-          held = runs[r].jitter;
-          held_known = 1;
-        end
+        run_end = cut[r] >= 0 ? cut[r] - 1 : last_active[r] + GATE_AFTER;
         if (runs[r].jitter && e >= runs[r].start && e <= run_end) required = 1;
       end
-      if (resetting(e - 1) && held) required = 1;
       allowed = allowed || required;
+      if (resetting(e)) allowed = 0;
       if (sram_pins::jitter.exists(e)) begin
         value = sram_pins::jitter[e];
         if (value[9]) begin
-          if (held_known) fail("jitter unknown", $sformatf("jitter table enable unknown at hclk edge %0d", e));
+          unknown++;
+          fail("jitter unknown", $sformatf("jitter table enable unknown at hclk edge %0d", e));
         end else if (allowed && value[8] === 1'b0) begin
           reads++;
           if (carrier >= 0) carried[carrier] = e;
         end else if (!access_match(e, 8, value)) begin
-          if (arming >= 0 && carried.exists(arming))
+          if (resetting(e))
+            where = "in the data-path reset";
+          else if (arming >= 0 && carried.exists(arming))
             where = $sformatf("in the arming of a run without jitter, a second time after hclk edge %0d",
                               carried[arming]);
-          else if (arming >= 0 && !runs[arming].jitter && e > arming_to[arming])
+          else if (arming >= 0 && !runs[arming].jitter && previous_jitter(arming) && e > arming_to[arming])
             where = $sformatf("in the arming of a run without jitter, after its first edge at %0d to %0d",
                               arming_from[arming], arming_to[arming]);
-          else if (resetting(e))
-            where = "in the data-path reset";
+          else if (arming >= 0 && !runs[arming].jitter)
+            where = "in the arming of a run without jitter, where the previous run's enable is 0";
           else
             where = "outside its runs and accesses";
           fail("jitter", $sformatf("jitter table enabled at hclk edge %0d (write %b, word %0d) %s", e, value[8],
                                    value[7:0], where));
         end
       end else if (required) begin
-        fail("jitter missing", $sformatf("jitter table not read at hclk edge %0d%s", e, resetting(e - 1) ?
-                                         " in the data-path reset with the jitter enable held" : " of a run with jitter"));
+        fail("jitter missing", $sformatf("jitter table not read at hclk edge %0d of a run with jitter", e));
       end
     end
-    $display("SRAM enables: jitter table read at %0d hclk edges", reads);
+    $display("SRAM enables: jitter table read at %0d hclk edges, %0d unknown", reads, unknown);
   endfunction
 
   // DELAY LINE
@@ -431,16 +459,29 @@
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
-        if (edges[i] > 64) fail("delay unknown", $sformatf("delay line write enable unknown at qclk edge %0d", edges[i]));
-        continue;
-      end
+      if ($isunknown({pins[3][15], pins[7][15]})) continue;
       if (pins[3][15] == pins[7][15]) begin
         fail("write", $sformatf("delay line flag quarters written %b%b at qclk edge %0d", pins[7][15], pins[3][15],
                                 edges[i]));
@@ -476,27 +517,64 @@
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
-          fail("read", $sformatf("delay bank %0d read %b at word %0d at qclk edge %0d, delay %0d, entry %0d written",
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
 
     // every record written is presented D + 1 qclk edges later, unless rst_n falls in between
@@ -520,6 +598,28 @@
     $display("SRAM enables: delay line at %0d qclk edges, %0d record writes, %0d reads", edges.size(), writes.size(), reads);
   endfunction
 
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
+  endfunction
+
   function automatic int first_low(int from, int to);
     for (int e = from; e <= to; e++) if (low(e)) return e;
     return -1;
