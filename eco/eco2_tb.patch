--- a/tb/bobwhite_cdr_tb.sv
+++ b/tb/bobwhite_cdr_tb.sv
@@ -283,7 +283,7 @@
     if (chosen.start_cycle < start_lower || chosen.start_cycle > start_upper)
       fail($sformatf("run started at cycle %0d, allowed %0d to %0d", chosen.start_cycle, start_lower, start_upper));
     current = chosen;
-    run_spans.push_back('{current.start_cycle, -1, -1, current.jitter_enable, current.record_delay});
+    run_spans.push_back('{current.start_cycle, -1, -1, current.jitter_enable, current.record_delay, -1, -1});
     current.advance(e);
     // RUN may already have been cleared before the first record came out
     stopping = stopping && !run_bit;
@@ -456,6 +456,8 @@
     int reset_edge;               // edge at which rst_n ended the run
     bit jitter;
     int delay;
+    int stop_lower;               // bounds of the RUN clear of a run that rst_n cut in its drain
+    int stop_upper;
   } run_span;
   run_span run_spans [$];
 
@@ -838,12 +840,27 @@
     sync_at[e] = 1;
   endtask
 
+  // A RUN write that the port has taken but whose access has not returned yet
+  function automatic bit run_write_open();
+    return cfg_req === 1'b1 && cfg_we === 1'b1 && cfg_addr == CTRL && cfg_wdata[0] === 1'b1 && cfg_ack === 1'b1;
+  endfunction
+
   task automatic data_reset(bit level_low);
     reset_request = level_low;
     wait_sclk(1);
     if (level_low) begin
       reset_fall_edge = edge_count;
-      if (current != null) run_spans[$].reset_edge = edge_count;
+      if (current != null) begin
+        run_spans[$].reset_edge = edge_count;
+        if (stopping) begin
+          run_spans[$].stop_lower = stop_lower;
+          run_spans[$].stop_upper = stop_upper;
+        end
+      end else if (run_bit || run_write_open()) begin
+        // A run cut in its arming or before its first record has no aligned start, and the
+        // probes place it from the RUN write and the table reads.
+        run_spans.push_back('{-1, -1, edge_count, registers[JITTER][8], registers[RECORD_DELAY], -1, -1});
+      end
       current = null;
       stopping = 0;
       last_run_records = -1;
@@ -1346,12 +1363,14 @@
 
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
@@ -1364,6 +1383,127 @@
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
+    if (history.counter[reset_fall_edge - 8] != phase)
+      fail($sformatf("run cut at sclk edge %0d, divider phase %0d, aimed at phase %0d", reset_fall_edge,
+                     history.counter[reset_fall_edge - 8], phase));
+    wait_sclk(20);
+    data_reset(0);
+    wait_records(1, 4 * (registers[RECORD_DELAY] + 12) + 64);
+    wait_records(10, 200);
+  endtask
+
+  // Divider phase of a cut's first edge: any phase, one phase, or any hclk edge
+  localparam int ANY_PHASE = -1;
+  localparam int ON_HCLK = 4;
+
+  function automatic bit phase_met(int e, int phase);
+    return phase == ANY_PHASE || (phase == ON_HCLK ? history.counter[e - 8] % 2 == 0 : history.counter[e - 8] == phase);
+  endfunction
+
+  // rst_n falls so that its first edge E is offset sclk edges after W, the first sclk edge after
+  // the cfg_clk edge that takes a CTRL write, or the first edge from there at the given phase.
+  // The reset branch runs beside the write because the write returns only at the next cfg_clk
+  // negedge, which can come after E.
+  task automatic cut_after_write(bit run, int offset, int phase);
+    int first;
+    int late;
+    string name;
+    name = run ? "arming" : "drain";
+    late = phase == ANY_PHASE ? 0 : phase == ON_HCLK ? 1 : 3;
+    fork
+      write_register(CTRL, run);
+      begin
+        @(posedge cfg_ack);
+        first = edge_count + 1;
+        while (edge_count < first + offset - 1 || !phase_met(edge_count + 1, phase)) wait_sclk(1);
+        if (!run && !(stopping && current != null))
+          fail($sformatf("no run draining at sclk edge %0d for the cut %0d edges after the RUN clear", edge_count,
+                         offset));
+        data_reset(1);
+      end
+    join
+    $display("%s cut by rst_n from sclk edge %0d, %0d edges after the CTRL write at %0d, divider phase %0d", name,
+             reset_fall_edge, reset_fall_edge - first, first, history.counter[reset_fall_edge - 8]);
+    if (reset_fall_edge - first < offset || reset_fall_edge - first > offset + late ||
+        !phase_met(reset_fall_edge, phase))
+      fail($sformatf("%s cut at sclk edge %0d, %0d edges after the CTRL write at %0d, aimed at %0d edges and phase %0d",
+                     name, reset_fall_edge, reset_fall_edge - first, first, offset, phase));
+    wait_sclk(20);
+    data_reset(0);
+  endtask
+
+  // RUN set from idle, and the run cut in its arming or before its first record. RUN stays set.
+  task automatic cut_arming(int offset, int phase);
+    cut_after_write(1, offset, phase);
+    wait_records(1, 4 * (registers[RECORD_DELAY] + 12) + 64);
+    wait_records(4, 200);
+    stop_run();
+  endtask
+
+  // RUN set from idle, then cleared, and the run cut in its drain
+  task automatic cut_drain(int offset, int phase);
+    write_register(CTRL, 1);
+    wait_records(1, 4 * (registers[RECORD_DELAY] + 12) + 64);
+    wait_records(10, 200);
+    cut_after_write(0, offset, phase);
+    wait_sclk(40);
+    check_status();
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
+    // arming cut 1 to 3 edges after its latest first edge W + 4, then cuts after m_s
+    for (int offset = 5; offset <= 7; offset++) cut_arming(offset, ANY_PHASE);
+    cut_arming(5, ON_HCLK);
+    cut_arming(16, ANY_PHASE);
+    cut_arming(28, ON_HCLK);
+
+    // drain cuts while the jitter reads go on, then while only the delay line holds records
+    cut_drain(8, 2);
+    cut_drain(8, 3);
+    cut_drain(24, 0);
+    cut_drain(36, 2);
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
+    cut_drain(40, 0);
+    cut_drain(120, 2);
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
@@ -1740,6 +1880,7 @@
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
@@ -109,21 +109,36 @@
 
   // RUNS AS THE TESTBENCH ALIGNED THEM
   typedef struct {
-    int start;
+    int start;             // -1 for a run cut before its first record
     int last;              // last active cycle of a stopped run
     int reset_edge;        // rst_n edge of a run that a data-path reset ended
     bit jitter;
     int delay;
+    int stop_lower;        // RUN clear of a run that a data-path reset cut in its drain
+    int stop_upper;
   } run_span;
 
   run_span runs [$];
-  int last_active [$];     // m_e of each run, E0 - 3 for a run that a data-path reset cut short
+  int last_active [$];     // m_e of each run, E0 - 3 for a run that a data-path reset cut short while active
   int cut [$];             // first edge of that reset, or -1
   int arming_from [$];     // earliest and latest first edge of each run's arming
   int arming_to [$];
   bit presented [int];     // qclk edges with rec_valid
   int known_from;          // first hclk edge of the data-path reset, from which every enable is known
 
+  // READS AT THE FIRST EDGES OF A DATA-PATH RESET
+  int jitter_reset_reads = 0;    // E on an hclk edge of a run with jitter, read there
+  int jitter_reset_between = 0;  // E between hclk edges of a run with jitter, last read at the edge before
+  int delay_reset_reads = 0;     // banks read at the first qclk edge of the reset, D below 256
+  int delay_reset_reads_long = 0;  // the same at D = 256
+  int arming_cuts = 0;           // runs cut in their arming, with no active cycle
+  int arming_cuts_on_hclk = 0;   // of those, cut with E on an hclk edge
+  int early_cuts = 0;            // runs cut while active, before their first record
+  int drain_cuts = 0;            // runs cut in their drain, after m_e
+  int drain_cuts_reading = 0;    // of those, cut up to m_e + 13
+  int drain_reset_reads = 0;     // banks read at the first qclk edge of a reset in a drain
+  bit drain_cut_at [int];        // first edges of the resets that cut a drain
+
   always @(negedge bench.sclk) begin
     if (bench.edge_count >= 0 && bench.history.edges() > bench.edge_count && bench.history.qclk[bench.edge_count] &&
         bench.rec_valid === 1'b1)
@@ -155,7 +170,8 @@
     @(bench.test_done);
     foreach (bench.run_spans[r])
       runs.push_back('{bench.run_spans[r].start, bench.run_spans[r].last, bench.run_spans[r].reset_edge,
-                       bench.run_spans[r].jitter, bench.run_spans[r].delay});
+                       bench.run_spans[r].jitter, bench.run_spans[r].delay, bench.run_spans[r].stop_lower,
+                       bench.run_spans[r].stop_upper});
     foreach (runs[r])
       if (runs[r].last < 0 && runs[r].reset_edge < 0)
         fail("run", $sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
@@ -168,6 +184,7 @@
     check_table_accesses();
     check_delay_line();
     count_quiet_reads();
+    check_reset_evidence();
   end
 
   // FAULTS
@@ -197,6 +214,12 @@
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
@@ -229,7 +252,7 @@
   // Jitter enable that the arming of run r can still see, which a data-path reset clears
   function automatic bit previous_jitter(int r);
     if (r == 0 || !runs[r - 1].jitter) return 0;
-    for (int e = runs[r - 1].start; e < runs[r].start; e++)
+    for (int e = runs[r - 1].start; e < arming_from[r]; e++)
       if (bench.history.reset_low[e]) return 0;
     return 1;
   endfunction
@@ -245,18 +268,35 @@
     return macro == 8 ? "jitter table" : $sformatf("coefficient table %0d", macro);
   endfunction
 
+  // All eight coefficient tables read at sclk edge e
+  function automatic bit tables_read(int e);
+    for (int j = 0; j < 8; j++)
+      if (!sram_pins::coefficient.exists(8 * longint'(e) + j) ||
+          sram_pins::coefficient[8 * longint'(e) + j][9:8] !== 2'b00)
+        return 0;
+    return 1;
+  endfunction
+
   // Last active cycle, first edge of a cutting reset and the arming bounds of every run
   function automatic void place_runs();
     int next;
     int write_edge;
+    int previous;
     foreach (runs[r]) begin
-      next = r + 1 < runs.size() ? runs[r + 1].start : bench.history.edges();
+      next = r + 1 >= runs.size() ? bench.history.edges() :
+             runs[r + 1].start >= 0 ? runs[r + 1].start : runs[r + 1].reset_edge;
+      previous = r == 0 ? -1 : runs[r - 1].start;
       cut.push_back(-1);
+      if (runs[r].start < 0) begin
+        place_cut_run(r, previous);
+        continue;
+      end
       if (runs[r].last >= 0) begin
         last_active.push_back(runs[r].last);
       end else begin
         cut[r] = first_reset_after(runs[r].start + 1, next);
         last_active.push_back(cut[r] >= 0 ? cut[r] - TABLE_READ : bench.edge_count);
+        if (cut[r] >= 0 && runs[r].stop_lower >= 0) place_drain_cut(r);
       end
 
       // the RUN write that the arming followed, if any
@@ -274,6 +314,75 @@
     end
   endfunction
 
+  // A run that a data-path reset cut before its first record. Its arming began at the fourth or
+  // fifth sclk edge of its RUN write, or after the last data-path reset where no write fits. m_s is
+  // the first cycle tagged 0 within the arming bound whose m+3 reads every coefficient table. A
+  // run with no such cycle was cut in its arming, and it is given m_s = E + 1 so that its arming
+  // reaches E and no cycle of it is active.
+  function automatic void place_cut_run(int r, int previous);
+    int write_edge;
+    int last_low;
+    int latest;
+    cut[r] = runs[r].reset_edge;
+    if (!reset_begins(cut[r])) begin
+      fail("run", $sformatf("run cut before its first record at sclk edge %0d, where no data-path reset begins",
+                           cut[r]));
+      cut[r] = first_reset_after(cut[r] - 2, cut[r] + 2);
+    end
+    write_edge = -1;
+    foreach (run_write_next[k])
+      if (run_write_next[k] > previous && run_write_next[k] >= 0 && run_write_next[k] + RUN_TAKEN <= cut[r])
+        write_edge = run_write_next[k];
+    if (write_edge >= 0) begin
+      arming_from.push_back(write_edge + RUN_TAKEN);
+      arming_to.push_back(write_edge + RUN_TAKEN + 1);
+    end else begin
+      last_low = cut[r] - 1;
+      while (last_low >= 0 && !low(last_low)) last_low--;
+      arming_from.push_back(last_low + 1);
+      arming_to.push_back(cut[r]);
+    end
+    last_active.push_back(cut[r] - TABLE_READ);
+    runs[r].start = cut[r] + 1;
+    latest = arming_to[r] + ARMING_FIRST;
+    for (int m = arming_from[r] + ARMING_LAST; m <= latest && m <= cut[r] - TABLE_READ; m++)
+      if (bench.history.tag(m) == 0 && tables_read(m + TABLE_READ)) begin
+        runs[r].start = m;
+        break;
+      end
+    if (runs[r].start <= last_active[r]) early_cuts++;
+    else if (latest <= cut[r] - TABLE_READ && write_edge >= 0)
+      fail("run", $sformatf("run armed from sclk edge %0d to %0d has no first active cycle up to %0d, before the reset at %0d",
+                           arming_from[r], arming_to[r], latest, cut[r]));
+    else if (cut[r] > arming_to[r]) begin
+      arming_cuts++;
+      if (sram_pins::jitter_clock.exists(cut[r])) arming_cuts_on_hclk++;
+    end
+    $display("SRAM enables: run cut before its first record at sclk edge %0d, arming from %0d to %0d, %s", cut[r],
+             arming_from[r], arming_to[r], runs[r].start <= last_active[r] ?
+             $sformatf("first active cycle %0d", runs[r].start) : "no active cycle");
+  endfunction
+
+  // A run that a data-path reset cut in its drain keeps the m_e that RUN gave it. The coefficient
+  // reads give the last active cycle, which must be E - 3 or end a record within the bound of the
+  // RUN clear.
+  function automatic void place_drain_cut(int r);
+    int m;
+    m = runs[r].stop_lower > runs[r].start ? runs[r].stop_lower : runs[r].start;
+    while (m < cut[r] - TABLE_READ && tables_read(m + 1 + TABLE_READ)) m++;
+    if (m < cut[r] - TABLE_READ) begin
+      if (bench.history.tag(m + 1) != 0 || m + 1 > runs[r].stop_upper)
+        fail("run", $sformatf("run stopped by RUN after cycle %0d, which ends no record before sclk edge %0d",
+                             m, runs[r].stop_upper));
+      last_active[r] = m;
+      drain_cuts++;
+      drain_cut_at[cut[r]] = 1;
+      if (cut[r] <= m + GATE_AFTER) drain_cuts_reading++;
+    end
+    $display("SRAM enables: run from cycle %0d cut at sclk edge %0d after RUN cleared, last active cycle %0d",
+             runs[r].start, cut[r], last_active[r]);
+  endfunction
+
   // TABLE ACCESSES
   // Every enable outside the runs' reads must belong to the access whose request is open at its
   // edge, at its word and direction. An access in flight when rst_n asserts may or may not reach
@@ -372,10 +481,11 @@
 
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
@@ -383,6 +493,8 @@
     int carrier;
     int arming;
     int run_end;
+    int edge_before;
+    int edge_after;
     bit required;
     bit allowed;
     logic [9:0] value;
@@ -405,11 +517,11 @@
             carrier = r;
           end
         end
-        run_end = cut[r] >= 0 ? cut[r] - 1 : last_active[r] + GATE_AFTER;
+        run_end = cut[r] >= 0 && cut[r] < last_active[r] + GATE_AFTER ? cut[r] : last_active[r] + GATE_AFTER;
         if (runs[r].jitter && e >= runs[r].start && e <= run_end) required = 1;
       end
       allowed = allowed || required;
-      if (resetting(e)) allowed = 0;
+      if (resetting(e) && !reset_begins(e)) allowed = 0;
       if (sram_pins::jitter.exists(e)) begin
         value = sram_pins::jitter[e];
         if (value[9]) begin
@@ -418,9 +530,12 @@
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
@@ -435,12 +550,34 @@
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
+      if (cut[r] < 0 || !runs[r].jitter || sram_pins::jitter_clock.exists(cut[r]) ||
+          cut[r] > last_active[r] + GATE_AFTER)
+        continue;
+      edge_before = bench.history.previous_hclk(cut[r]);
+      edge_after = cut[r] + 1;
+      while (edge_after < bench.history.edges() && !sram_pins::jitter_clock.exists(edge_after)) edge_after++;
+      if (edge_before >= runs[r].start && sram_pins::jitter.exists(edge_before) &&
+          sram_pins::jitter[edge_before][9:8] === 2'b00 && !sram_pins::jitter.exists(edge_after))
+        jitter_reset_between++;
+    end
     $display("SRAM enables: jitter table read at %0d hclk edges, %0d unknown", reads, unknown);
   endfunction
 
+  // The first bank read at a qclk edge where the wanted ones are not
+  function automatic string other_read(logic [15:0] pins [8]);
+    for (int b = 0; b < 8; b++)
+      if (pins[b][14] === 1'b1) return $sformatf(", bank %0d read word %0d instead", b, pins[b][6:0]);
+    return "";
+  endfunction
+
   // DELAY LINE
   // Banks 0 to 3 hold entries 0 to 127 and banks 4 to 7 entries 128 to 255, bank 3 and 7 the
   // quarter with the entry's record flag.
@@ -463,8 +600,12 @@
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
 
@@ -523,20 +664,27 @@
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
@@ -551,17 +699,21 @@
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
+          fail("read", $sformatf("delay bank %0d not read at qclk edge %0d%s, delay %0d, record written at qclk edge %0d%s",
+                                 b, edges[i], first_in_reset ? ", the first of the data-path reset" : "", delay,
+                                 last_entry, other_read(pins)));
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
@@ -574,6 +726,11 @@
                                  b, edges[i], delay, last_entry));
         break;
       end
+      if (first_in_reset && entered && delay != 0 && !bank_fault) begin
+        if (delay == 256) delay_reset_reads_long++;
+        else delay_reset_reads++;
+        if (drain_cut_at.exists(reset_start(edges[i]))) drain_reset_reads++;
+      end
       for (int b = 0; b < 8; b++) reads += int'(pins[b][14]);
     end
 
@@ -620,6 +777,39 @@
     end
   endfunction
 
+  // READS AT THE RESET'S FIRST EDGES
+  // test=reset_cut fails unless it reached every kind of cut.
+  function automatic void check_reset_evidence();
+    $display("FIGURE jitter_reads_at_reset_start %0d", jitter_reset_reads);
+    $display("FIGURE jitter_cuts_between_hclk_edges %0d", jitter_reset_between);
+    $display("FIGURE delay_reads_at_reset_start %0d", delay_reset_reads);
+    $display("FIGURE delay_reads_at_reset_start_delay_256 %0d", delay_reset_reads_long);
+    $display("FIGURE arming_cuts %0d", arming_cuts);
+    $display("FIGURE arming_cuts_on_hclk_edges %0d", arming_cuts_on_hclk);
+    $display("FIGURE cuts_before_first_record %0d", early_cuts);
+    $display("FIGURE drain_cuts %0d", drain_cuts);
+    $display("FIGURE drain_cuts_in_jitter_reads %0d", drain_cuts_reading);
+    $display("FIGURE drain_cuts_with_bank_reads %0d", drain_reset_reads);
+    if (bench.test_name != "reset_cut") return;
+    if (jitter_reset_reads == 0)
+      fail("evidence", "no run with jitter was read at the first edge of a data-path reset on an hclk edge");
+    if (jitter_reset_between == 0)
+      fail("evidence", "no run with jitter was cut by a data-path reset between hclk edges and read at the edge before");
+    if (delay_reset_reads == 0)
+      fail("evidence", "no delay bank was read at the first qclk edge of a data-path reset below record delay 256");
+    if (delay_reset_reads_long == 0)
+      fail("evidence", "no delay bank was read at the first qclk edge of a data-path reset at record delay 256");
+    if (arming_cuts == 0) fail("evidence", "no run was cut by a data-path reset in its arming");
+    if (arming_cuts_on_hclk == 0)
+      fail("evidence", "no run was cut by a data-path reset in its arming with the first edge on an hclk edge");
+    if (early_cuts == 0) fail("evidence", "no run was cut by a data-path reset while active before its first record");
+    if (drain_cuts == 0) fail("evidence", "no run was cut by a data-path reset in its drain");
+    if (drain_cuts_reading == 0)
+      fail("evidence", "no run was cut by a data-path reset in its drain while its jitter reads went on");
+    if (drain_reset_reads == 0)
+      fail("evidence", "no delay bank was read at the first qclk edge of a data-path reset in a drain");
+  endfunction
+
   function automatic int first_low(int from, int to);
     for (int e = from; e <= to; e++) if (low(e)) return e;
     return -1;
