--- a/tb/bobwhite_cdr_tb.sv
+++ b/tb/bobwhite_cdr_tb.sv
@@ -1346,12 +1346,14 @@
 
     // rst_n in mid-run, RUN left set
     // The data-path reset lasts at least until the second sclk edge with rst_n high, so the
-    // stretch ends one edge after the release.
+    // stretch ends one edge after the release. It begins after the reset's first qclk edge,
+    // where the banks and the jitter table can still read.
     write_register(CTRL, 1);
     wait_records(1, 400);
     wait_records(20, 400);
     data_reset(1);
-    quiet_first = edge_count;
+    while (!history.qclk[edge_count]) wait_sclk(1);
+    quiet_first = edge_count + 1;
     wait_sclk(200);
     data_reset(0);
     quiet_spans.push_back('{"reset", quiet_first, edge_count + 1});
@@ -1364,6 +1366,52 @@
     check_dp_status();
   endtask
 
+  // RUNS CUT BY rst_n
+  // A run with jitter is cut with the reset's first edge at each sclk phase of a qclk period, so
+  // that the edge falls on a qclk edge, between hclk edges, on an hclk edge alone and between hclk
+  // edges again. RUN stays set, and the next run starts after the release.
+  task automatic cut_run(int phase);
+    while (history.counter[edge_count - 7] != phase) wait_sclk(1);
+    data_reset(1);
+    $display("run cut by rst_n from sclk edge %0d at divider phase %0d", reset_fall_edge, phase);
+    wait_sclk(20);
+    data_reset(0);
+    wait_records(1, 4 * (registers[RECORD_DELAY] + 12) + 64);
+    wait_records(10, 200);
+  endtask
+
+  task automatic test_reset_cut();
+    prbs_source(4.0, 100.0);
+    write_register(JITTER_TABLE, 32'hABC0_1770);
+    write_register(JITTER_TABLE + 16'h0200, 32'h123F_E890);
+    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 6, 32'h0000_0180);
+    write_register(CTRL, 1);
+    wait_records(1, 400);
+    wait_records(10, 200);
+    for (int phase = 0; phase < 4; phase++) cut_run(phase);
+    stop_run();
+    check_dp_status();
+
+    // record delay 256, which reads one edge early
+    write_register(RECORD_DELAY, 256);
+    write_register(CTRL, 1);
+    wait_records(1, 1400);
+    wait_records(10, 200);
+    cut_run(2);
+    cut_run(3);
+    stop_run();
+    check_dp_status();
+
+    // rst_n while idle after a run with jitter, with its first edge on a qclk edge
+    wait_sclk(100);
+    while (history.counter[edge_count - 7] != 0) wait_sclk(1);
+    data_reset(1);
+    wait_sclk(20);
+    data_reset(0);
+    wait_sclk(100);
+    check_status();
+  endtask
+
   task automatic test_reset_phase();
     int release_edge;
     prbs_source(4.0, 100.0);
@@ -1740,6 +1788,7 @@
       "invalid_samples": test_invalid_samples();
       "short_runs": test_short_runs();
       "access_after_reset": test_access_after_reset();
+      "reset_cut": test_reset_cut();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (running_check_due) fail("RUNNING after the last run was not checked");
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,4 @@
 +test=invalid_samples
 +test=short_runs
 +test=access_after_reset
++test=reset_cut
--- a/tb/sram_probes.sv
+++ b/tb/sram_probes.sv
@@ -124,6 +124,11 @@
   bit presented [int];     // qclk edges with rec_valid
   int known_from;          // first hclk edge of the data-path reset, from which every enable is known
 
+  // READS AT THE FIRST EDGES OF A DATA-PATH RESET
+  int jitter_reset_reads = 0;    // E on an hclk edge of a run with jitter, read there
+  int jitter_reset_between = 0;  // E between hclk edges of a run with jitter, last read at the edge before
+  int delay_reset_reads = 0;     // banks read at the first qclk edge of the reset
+
   always @(negedge bench.sclk) begin
     if (bench.edge_count >= 0 && bench.history.edges() > bench.edge_count && bench.history.qclk[bench.edge_count] &&
         bench.rec_valid === 1'b1)
@@ -168,6 +173,7 @@
     check_table_accesses();
     check_delay_line();
     count_quiet_reads();
+    check_reset_evidence();
   end
 
   // FAULTS
@@ -197,6 +203,12 @@
     return low(e) && !low(e - 1);
   endfunction
 
+  // First sclk edge of the data-path reset that holds edge e
+  function automatic int reset_start(int e);
+    for (int d = e; d >= 0; d--) if (reset_begins(d)) return d;
+    return -1;
+  endfunction
+
   function automatic int first_reset_after(int from, int to);
     for (int e = from; e <= to && e < bench.history.edges(); e++) if (reset_begins(e)) return e;
     return -1;
@@ -372,10 +384,11 @@
 
   // JITTER TABLE
   // A run with jitter reads at every hclk edge from m_s to m_e + 13 and may read during its arming.
-  // The reset gates the enable at once, so a run that a data-path reset cuts short reads up to the
-  // hclk edge before the reset's first edge. The previous run's enable, which a data-path reset
-  // clears, reaches the table at the arming's first edge only, so a run without jitter may read
-  // once there. In reset and while idle only performed accesses enable the table.
+  // The enable comes from sclk registers alone, so the reset's first edge E keeps whatever read
+  // the run would make there, and a run cut short reads up to E when E is an hclk edge and up to
+  // the hclk edge before it otherwise. The previous run's enable, which a data-path reset clears,
+  // reaches the table at the arming's first edge only, so a run without jitter may read once
+  // there. Later in reset and while idle only performed accesses enable the table.
   function automatic void check_jitter_table();
     int reads;
     int unknown;
@@ -383,6 +396,8 @@
     int carrier;
     int arming;
     int run_end;
+    int edge_before;
+    int edge_after;
     bit required;
     bit allowed;
     logic [9:0] value;
@@ -405,11 +420,11 @@
             carrier = r;
           end
         end
-        run_end = cut[r] >= 0 ? cut[r] - 1 : last_active[r] + GATE_AFTER;
+        run_end = cut[r] >= 0 ? cut[r] : last_active[r] + GATE_AFTER;
         if (runs[r].jitter && e >= runs[r].start && e <= run_end) required = 1;
       end
       allowed = allowed || required;
-      if (resetting(e)) allowed = 0;
+      if (resetting(e) && !reset_begins(e)) allowed = 0;
       if (sram_pins::jitter.exists(e)) begin
         value = sram_pins::jitter[e];
         if (value[9]) begin
@@ -418,9 +433,12 @@
         end else if (allowed && value[8] === 1'b0) begin
           reads++;
           if (carrier >= 0) carried[carrier] = e;
+          if (required && reset_begins(e)) jitter_reset_reads++;
         end else if (!access_match(e, 8, value)) begin
-          if (resetting(e))
-            where = "in the data-path reset";
+          if (reset_begins(e))
+            where = "at the first edge of the data-path reset, where no run reads it";
+          else if (resetting(e))
+            where = $sformatf("in the data-path reset, after its first edge %0d", reset_start(e));
           else if (arming >= 0 && carried.exists(arming))
             where = $sformatf("in the arming of a run without jitter, a second time after hclk edge %0d",
                               carried[arming]);
@@ -435,9 +453,22 @@
                                    value[7:0], where));
         end
       end else if (required) begin
-        fail("jitter missing", $sformatf("jitter table not read at hclk edge %0d of a run with jitter", e));
+        fail("jitter missing", $sformatf("jitter table not read at hclk edge %0d%s", e, reset_begins(e) ?
+                                         ", the first edge of the data-path reset, in a run with jitter" :
+                                         " of a run with jitter"));
       end
     end
+
+    // a run with jitter cut between hclk edges: read at the edge before E and not at the one after
+    foreach (runs[r]) begin
+      if (cut[r] < 0 || !runs[r].jitter || sram_pins::jitter_clock.exists(cut[r])) continue;
+      edge_before = bench.history.previous_hclk(cut[r]);
+      edge_after = cut[r] + 1;
+      while (edge_after < bench.history.edges() && !sram_pins::jitter_clock.exists(edge_after)) edge_after++;
+      if (edge_before >= runs[r].start && sram_pins::jitter.exists(edge_before) &&
+          sram_pins::jitter[edge_before][9:8] === 2'b00 && !sram_pins::jitter.exists(edge_after))
+        jitter_reset_between++;
+    end
     $display("SRAM enables: jitter table read at %0d hclk edges, %0d unknown", reads, unknown);
   endfunction
 
@@ -463,8 +494,12 @@
     int next_write;
     int last_low;            // last edge with rst_n low
     int scanned;
+    int scan_limit;
+    int reset_qclk;          // first qclk edge of the last data-path reset
+    bit first_in_reset;
     bit entered;
     bit wanted;
+    bit bank_fault;
     reads = 0;
     foreach (sram_pins::regfile_clock[e]) edges.push_back(e);
 
@@ -523,20 +558,27 @@
         fail("write", $sformatf("delay line data quarters written at qclk edge %0d before the first run", writes[w]));
 
     // reads: the four banks of entry w - D at edge t while D is not 0 and a record entered at one
-    // of the edges t - D - 2 to t - 1 with no data-path reset since
+    // of the edges t - D - 2 to t - 1 with no qclk edge of a data-path reset from it to t - 1
+    // The read enables take the reset at its first qclk edge and not before. rst_n is therefore
+    // scanned up to the edge before t, and the first qclk edge of a reset reads with the entry and
+    // delay held before it.
     last_entry = -1;
     next_write = 0;
     last_low = -1;
     scanned = 0;
+    reset_qclk = -1;
     foreach (edges[i]) begin
       while (next_write < writes.size() && writes[next_write] < edges[i]) begin
         last_entry = writes[next_write];
         next_write++;
       end
-      while (scanned <= edges[i] && scanned < bench.history.edges()) begin
+      scan_limit = i > 0 ? edges[i - 1] : -1;
+      while (scanned <= scan_limit && scanned < bench.history.edges()) begin
         if (bench.history.reset_low[scanned]) last_low = scanned;
         scanned++;
       end
+      first_in_reset = clock_reset(edges[i]) && !(i > 0 && clock_reset(edges[i - 1]));
+      if (first_in_reset) reset_qclk = edges[i];
       if (edges[i] < known_from || !write_entry.exists(edges[i])) continue;
       delay_known = 0;
       foreach (runs[r]) if (first_write[r] >= 0 && first_write[r] < edges[i]) begin
@@ -551,17 +593,21 @@
         continue;
       offset = delay == 256 ? 255 : delay;
       read_entry = (write_entry[edges[i]] - offset) & 255;
+      bank_fault = 0;
       for (int b = 0; b < 8; b++) begin
         wanted = entered && delay != 0 && b / 4 == read_entry / 128;
         if (pins[b][14] == wanted && !(wanted && pins[b][6:0] !== 7'(read_entry))) continue;
+        bank_fault = 1;
         if (wanted && !pins[b][14])
-          fail("read", $sformatf("delay bank %0d not read at qclk edge %0d, delay %0d, record written at qclk edge %0d",
-                                 b, edges[i], delay, last_entry));
+          fail("read", $sformatf("delay bank %0d not read at qclk edge %0d%s, delay %0d, record written at qclk edge %0d",
+                                 b, edges[i], first_in_reset ? ", the first of the data-path reset" : "", delay,
+                                 last_entry));
         else if (wanted)
           fail("read", $sformatf("delay bank %0d read word %0d at qclk edge %0d, delay %0d, entry %0d written", b,
                                  pins[b][6:0], edges[i], delay, write_entry[edges[i]]));
-        else if (resetting(edges[i]))
-          fail("read", $sformatf("delay bank %0d read at qclk edge %0d in the data-path reset", b, edges[i]));
+        else if (clock_reset(edges[i]) && !first_in_reset)
+          fail("read", $sformatf("delay bank %0d read at qclk edge %0d in the data-path reset, after its first qclk edge %0d",
+                                 b, edges[i], reset_qclk));
         else if (entered && delay != 0)
           fail("read", $sformatf("delay bank %0d read at qclk edge %0d, delay %0d, entry %0d in the other half", b,
                                  edges[i], delay, read_entry));
@@ -574,6 +620,7 @@
                                  b, edges[i], delay, last_entry));
         break;
       end
+      if (first_in_reset && entered && delay != 0 && !bank_fault) delay_reset_reads++;
       for (int b = 0; b < 8; b++) reads += int'(pins[b][14]);
     end
 
@@ -620,6 +667,21 @@
     end
   endfunction
 
+  // READS AT THE RESET'S FIRST EDGES
+  // test=reset_cut is there to reach all three, and it fails when one of them never occurred.
+  function automatic void check_reset_evidence();
+    $display("FIGURE jitter_reads_at_reset_start %0d", jitter_reset_reads);
+    $display("FIGURE jitter_cuts_between_hclk_edges %0d", jitter_reset_between);
+    $display("FIGURE delay_reads_at_reset_start %0d", delay_reset_reads);
+    if (bench.test_name != "reset_cut") return;
+    if (jitter_reset_reads == 0)
+      fail("evidence", "no run with jitter was read at the first edge of a data-path reset on an hclk edge");
+    if (jitter_reset_between == 0)
+      fail("evidence", "no run with jitter was cut by a data-path reset between hclk edges and read at the edge before");
+    if (delay_reset_reads == 0)
+      fail("evidence", "no delay bank was read at the first qclk edge of a data-path reset");
+  endfunction
+
   function automatic int first_low(int from, int to);
     for (int e = from; e <= to; e++) if (low(e)) return e;
     return -1;
