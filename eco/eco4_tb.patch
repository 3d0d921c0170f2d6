--- a/tb/bobwhite_cdr_tb.sv
+++ b/tb/bobwhite_cdr_tb.sv
@@ -801,6 +801,8 @@
   int reset_seen_at = -1;         // last cfg_clk edge after which STATUS read DP_RESET = 1
   logic [31:0] open_word;         // its word if it was served
   logic [31:0] uncertain [logic [15:0]];   // word that a write cut by rst_n may have stored
+  logic [31:0] dp_status_word;    // DP_STATUS as read after the last run, while no run or reset of a run followed
+  bit dp_status_known = 0;
 
   // The outcome that the checks of the last access found
   function automatic bit remote_refused(logic [15:0] address, bit busy, logic [31:0] value);
@@ -819,8 +821,27 @@
     end
     if (!is_table(address) && !(address == DP_STATUS && !access_log[$].write)) return;
     if (remote_decision(address, access_busy, access_value)) return;
-    if (access_log[$].write) store_word(address, access_log[$].data);
-    else if (address != DP_STATUS) check_read_data(address, access_value);
+    if (access_log[$].write) begin
+      store_word(address, access_log[$].data);
+      uncertain.delete(address);
+    end else if (address != DP_STATUS) begin
+      check_read_data(address, access_value);
+    end else if (dp_status_known && access_value !== dp_status_word) begin
+      fail($sformatf("DP_STATUS read 0x%08h, expected 0x%08h", access_value, dp_status_word));
+    end
+  endfunction
+
+  // 1 for a read that returned 0 where its word is not 0, 0 for one that returned data, and -1
+  // where only the REFUSED flag can tell
+  function automatic int read_outcome(logic [15:0] address, logic [31:0] value);
+    logic [31:0] word;
+    if (access_log[$].write) return -1;
+    if (value !== '0) return 0;
+    if (address == DP_STATUS) return dp_status_known && dp_status_word !== '0 ? 1 : -1;
+    word = expected_word(address);
+    if ($isunknown(word) || word === '0) return -1;
+    if (uncertain.exists(address) && stored_form(address, uncertain[address]) === '0) return -1;
+    return 1;
   endfunction
 
   function automatic bit remote_decision(logic [15:0] address, bit busy, logic [31:0] value);
@@ -832,19 +853,32 @@
     bit late_any;
     bit serve_any;
     bit at_once_all;
+    bit strict;
     int limit;
     int latest;
+    int earliest;
+    int observed;
     bit refused;
     string name;
     if (refused_open >= 0) leave_open();
     k = access_accept_cfg;
     a = access_ack_cfg;
     name = $sformatf("%s 0x%04h taken at cfg_clk edge %0d", access_log[$].write ? "write" : "read", address, k);
+    observed = read_outcome(address, value);
+
+    // The data path keeps a finished response through its reset, so the port completes an access
+    // in flight at the first edge at which it sees either the acknowledge or DP_RESET = 1, and
+    // refuses it at the edge that sees DP_RESET. Near cfg_rst_n, where DP_RESET reads its reset
+    // value and a held request is taken anew, only the looser bound is held: refused by that edge
+    // or served.
+    strict = 1;
+    for (int j = k - 1; j <= a; j++) if (status_cleared(j)) strict = 0;
     late_any = 0;
     serve_any = 0;
     at_once_all = 1;
     at_once = 0;
     latest = -1;
+    earliest = 1 << 30;
     for (int w = 0; w < WORLDS; w++) begin
       limit = reset_shown(w, k);
       if (busy || world_reset(w, k - 1)) begin
@@ -854,9 +888,10 @@
       at_once_all = 0;
       late = fall_pending(w, k) || access_log[$].flight;
       serve = !fall_pending(w, k);
-      if (late && a <= limit) late_any = 1;
-      if (late && limit > latest) latest = limit;
-      if (serve) serve_any = 1;
+      if (late && (a == limit || !strict && a < limit)) late_any = 1;
+      if (serve && (a < limit || !strict)) serve_any = 1;
+      if (limit > latest) latest = limit;
+      if (limit < earliest) earliest = limit;
     end
 
     if (a == k) begin
@@ -868,18 +903,20 @@
       fail($sformatf("%s acknowledged at edge %0d, refused at once expected", name, a));
     end else if (late_any && serve_any) begin
       // A read that returns data was served, and one that returns 0 for another word was refused
-      refused = 1;
-      if (!access_log[$].write && value !== '0) refused = 0;
-      else if (access_log[$].write || address == DP_STATUS || expected_word(address) === '0)
-        refused_open = access_log.size() - 1;
+      refused = observed != 0;
+      if (observed < 0) refused_open = access_log.size() - 1;
     end else if (late_any) begin
       refused = 1;
     end else if (serve_any) begin
-      refused = 0;
-    end else begin
+      refused = observed == 1;
+      if (refused) fail($sformatf("%s refused at edge %0d, before %s", name, a, shown_text(earliest)));
+    end else if (a > latest) begin
       refused = 1;
       fail($sformatf("%s acknowledged at edge %0d, refused by edge %0d expected, where DP_RESET stands at 1", name, a,
                      latest));
+    end else begin
+      refused = observed != 0;
+      fail($sformatf("%s completed at edge %0d, before %s, but cannot be served", name, a, shown_text(earliest)));
     end
 
     if (refused && value !== '0) fail($sformatf("refused access 0x%04h returned 0x%08h", address, value));
@@ -892,6 +929,11 @@
     return refused;
   endfunction
 
+  function automatic string shown_text(int limit);
+    if (limit < 1 << 30) return $sformatf("edge %0d at which DP_RESET stands at 1", limit);
+    return "DP_RESET stood at 1";
+  endfunction
+
   // The next STATUS read after an access that could go either way tells its REFUSED, unless
   // REFUSED was already set. A write then may have been performed, and counts as cut by rst_n.
   function automatic void leave_open();
@@ -986,7 +1028,10 @@
         next_stop = 0;
       end
       if (run_bit && !data[0] && current == null) run_clear_idle = edge_count;
-      if (data[0]) armed = registers;
+      if (data[0]) begin
+        armed = registers;
+        dp_status_known = 0;
+      end
       run_bit = data[0];
     end else if (address == STATUS) begin
       access(1, address, data, LOCAL_LIMIT, value);
@@ -1080,6 +1125,8 @@
       fail($sformatf("DP_STATUS records read %0d, expected %0d", value[15:0], last_run_records));
     if (value[31:16] !== 16'(slips))
       fail($sformatf("DP_STATUS slips read %0d, expected %0d", value[31:16], slips));
+    dp_status_word = {16'(slips), 16'(last_run_records)};
+    dp_status_known = value === dp_status_word;
   endtask
 
   // SEQUENCING HELPERS
@@ -1185,6 +1232,7 @@
     wait_sclk(1);
     if (level_low) begin
       reset_fall_edge = edge_count;
+      if (current != null || run_bit || run_write_open()) dp_status_known = 0;
       if (current != null) begin
         run_spans[$].reset_edge = edge_count;
         if (stopping) begin
@@ -2684,6 +2732,250 @@
     end
   endtask
 
+  // RESPONSE AT A DATA-PATH RESET
+  // With RUN clear, rst_n falls at each sclk edge from just before the edge that takes a table or
+  // DP_STATUS access up to just after its acknowledge, for a few sclk cycles. The data path keeps a
+  // response that it finished before the reset, so remote_decision holds every outcome to the edge
+  // at which it came, every read that returns data to its word, and every write is read back.
+  localparam int RESPONSE_KINDS = 5;
+  int response_trials [RESPONSE_KINDS];
+  int response_served [RESPONSE_KINDS];
+  int response_refused [RESPONSE_KINDS];
+  int response_near [RESPONSE_KINDS];    // E within one sclk period before the edge that completed it
+
+  task automatic test_response_at_reset();
+    string names [RESPONSE_KINDS] = '{"coefficient_read", "jitter_read", "dp_status_read", "coefficient_write",
+                                      "jitter_write"};
+    logic [15:0] addresses [RESPONSE_KINDS];
+    logic [31:0] value;
+    int span;
+    int cycles;
+    prbs_source(4.0, 100.0);
+    addresses = '{COEFFICIENTS + 16'h0014, JITTER_TABLE + 16'h0154, DP_STATUS, COEFFICIENTS + 16'h0628,
+                  JITTER_TABLE + 16'h0390};
+
+    // a short run, so that DP_STATUS holds a known word
+    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 2, 32'h0);
+    write_register(CTRL, 1);
+    wait_records(30, 400);
+    stop_run();
+    check_dp_status();
+    if (!dp_status_known || dp_status_word === '0) fail("DP_STATUS holds no known word other than 0 after the run");
+
+    // read words with every bit set that the port carries
+    write_register(addresses[0], 32'hFFFF_FFFF);
+    write_register(addresses[1], 32'hFFFF_FFFF);
+
+    for (int kind = 0; kind < RESPONSE_KINDS; kind++) begin
+      if (kind >= 3) write_register(addresses[kind], fresh_word(addresses[kind]));
+      else read_register(addresses[kind], value);
+      if (access_refused) fail($sformatf("%s 0x%04h refused without a reset", names[kind], addresses[kind]));
+      cycles = access_ack_cfg - access_accept_cfg;
+      span = sclk_before_cfg[access_ack_cfg] - sclk_before_cfg[access_accept_cfg];
+      $display("%s 0x%04h: acknowledged %0d cfg_clk edges and %0d sclk edges after the edge that takes it",
+               names[kind], addresses[kind], cycles, span);
+
+      // The first trial has E at the last sclk edge before the edge that would acknowledge the
+      // access, and each later one an sclk edge earlier, because the drifting phase of cfg_clk would
+      // otherwise step over that edge.
+      for (int earlier = -1; earlier <= span + 1; earlier++)
+        response_trial(kind, addresses[kind], cycles, earlier, 2 + (earlier + 1) % 4);
+      $display("FIGURE response_at_reset_%s_trials %0d", names[kind], response_trials[kind]);
+      $display("FIGURE response_at_reset_%s_served %0d", names[kind], response_served[kind]);
+      $display("FIGURE response_at_reset_%s_refused %0d", names[kind], response_refused[kind]);
+      $display("FIGURE response_at_reset_%s_near_completion %0d", names[kind], response_near[kind]);
+      if (response_near[kind] == 0)
+        fail($sformatf("no %s had E within one sclk period before the cfg_clk edge that completed it", names[kind]));
+      if (response_served[kind] == 0 || response_refused[kind] == 0)
+        fail($sformatf("%s at a data-path reset met only one outcome", names[kind]));
+    end
+
+    toggle_sweep();
+  endtask
+
+  // REQUEST TOGGLE AT A REGISTER RESET
+  // A finished coefficient write or DP_STATUS read leaves the port's request toggle at 1, and
+  // cfg_rst_n then falls at a lead of 0.02 to 3.02 ns before a cfg_clk edge, with RUN clear and the
+  // data path idle. The toggle probe checks that the toggle does not fall before the data path's
+  // end is held, and the pin probes that the write reached its table once and nothing else did.
+  // Every access afterwards must be served as usual.
+  localparam int SWEEP_STEPS = 13;
+  localparam longint SWEEP_FIRST = 20000;   // fs, clear of the edge itself
+  localparam longint SWEEP_STEP = 250000;   // fs
+
+  typedef struct {
+    int first;                    // sclk edges from the access's request to the read-back's
+    int last;
+    int table_number;             // -1 for a DP_STATUS read
+    int word;
+    longint lead;                 // fs from the fall to the cfg_clk edge, as measured
+  } sweep_window;
+  sweep_window sweep_windows [$];
+  int toggle_sweep_trials = 0;
+
+  task automatic toggle_sweep();
+    logic [15:0] address;
+    int trials [2];
+    int ahead [2];
+    string names [2] = '{"coefficient_write", "dp_status_read"};
+    address = COEFFICIENTS + 16'h0334;
+    if (!dp_status_known) fail("DP_STATUS holds no known word before the toggle sweep");
+
+    // clear the toggle, which the trials then leave at 1 after each access
+    register_reset(3);
+    wait_cfg(RUNNING_SETTLE + 1);
+
+    for (int kind = 0; kind < 2; kind++) begin
+      trials[kind] = 0;
+      ahead[kind] = 0;
+      for (int step = 0; step < SWEEP_STEPS; step++) begin
+        toggle_trial(kind == 0, address, SWEEP_FIRST + step * SWEEP_STEP, ahead[kind]);
+        trials[kind]++;
+      end
+      $display("FIGURE toggle_sweep_%s_trials %0d", names[kind], trials[kind]);
+      $display("FIGURE toggle_sweep_%s_ahead_of_table_clear %0d", names[kind], ahead[kind]);
+      if (ahead[kind] == 0 || ahead[kind] == trials[kind])
+        fail($sformatf("toggle sweep after a %s: %0d of %0d falls within two sclk edges of the cfg_clk edge",
+                       names[kind], ahead[kind], trials[kind]));
+    end
+  endtask
+
+  // A time within EDGE_GUARD of an sclk edge moves to EDGE_GUARD before it. The edge is found from
+  // the real half period, because sclk_half_fs rounds it up by a femtosecond.
+  function automatic longint before_sclk_edge(longint t);
+    real half;
+    real offset;
+    half = sclk_period * 1.0e6 / 2.0;
+    offset = real'(t) - $floor(real'(t) / half + 0.5) * half;
+    if (offset > -EDGE_GUARD && offset < EDGE_GUARD) return t - longint'(offset) - EDGE_GUARD;
+    return t;
+  endfunction
+
+  // One access, cfg_rst_n from lead before cfg_clk edge k over three edges, then STATUS, the
+  // coefficient word and DP_STATUS. Two remote accesses after the reset return the toggle to 0.
+  task automatic toggle_trial(bit write, logic [15:0] address, longint lead, inout int ahead);
+    logic [31:0] value;
+    sweep_window window;
+    real period;
+    longint fall;
+    longint measured;
+    longint second_sclk;
+    int k;
+    int fall_cfg;
+    string name;
+    name = write ? $sformatf("write 0x%04h", address) : "DP_STATUS read";
+    if (write) write_register(address, fresh_word(address));
+    else read_register(DP_STATUS, value);
+    if (access_refused) fail($sformatf("%s before cfg_rst_n refused", name));
+    window.first = access_raise_edge;
+    window.table_number = write ? (address - COEFFICIENTS) >> 8 : -1;
+    window.word = (address >> 2) & 63;
+
+    // Fall placed from the time of the edge before. The sign-off's simulator places the
+    // register clock's edges up to about 1 ns off their drawn times, so the lead is measured
+    // and the trial is judged by it.
+    k = cfg_edge + 2;
+    @(posedge cfg_clk);
+    fall = before_sclk_edge(longint'($realtime * 1.0e6 + 0.5) + cfg_fs(k) - cfg_fs(k - 1) - lead);
+    #(real'(fall - longint'($realtime * 1.0e6 + 0.5)) * 1.0e-6);
+    register_fall(fall_cfg);
+    @(posedge cfg_clk);
+    measured = longint'($realtime * 1.0e6 + 0.5) - fall;
+    window.lead = measured;
+
+    // the table end is held from the second sclk edge after the fall
+    period = sclk_period * 1.0e6;
+    second_sclk = longint'(($floor(real'(fall) / period - 0.5) + 2.5) * period);
+    if (fall + measured < second_sclk) ahead++;
+
+    while (!negedge_passed(k + 2)) @(negedge cfg_clk);
+    cfg_rst_n = 1;
+    cfg_reset_release = cfg_edge;
+
+    // served again once STATUS shows the data path
+    wait_cfg(RUNNING_SETTLE + 1);
+    read_register(STATUS, value);
+    if (value[3:0] !== 4'b0000)
+      fail($sformatf("STATUS read 0x%08h after cfg_rst_n %0d ps before cfg_clk edge %0d", value, measured / 1000, k));
+    window.last = edge_count;
+    read_register(address, value);
+    if (access_refused) fail($sformatf("read of 0x%04h after cfg_rst_n refused", address));
+    read_register(DP_STATUS, value);
+    if (access_refused) fail("DP_STATUS read after cfg_rst_n refused");
+    sweep_windows.push_back(window);
+    toggle_sweep_trials++;
+    $display("%s, then cfg_rst_n %0d ps before cfg_clk edge %0d%s", name, measured / 1000, k,
+             cfg_fs(k) < second_sclk ? ", ahead of the table end's clear" : "");
+  endtask
+
+  // A write whose word differs from the stored one and from 0
+  function automatic logic [31:0] fresh_word(logic [15:0] address);
+    logic [31:0] word;
+    do word = xorshift(random_state);
+    while (stored_form(address, word) === expected_word(address) || stored_form(address, word) === '0);
+    return word;
+  endfunction
+
+  task automatic response_trial(int kind, logic [15:0] address, int cycles, int earlier, int width);
+    logic [31:0] data;
+    logic [31:0] value;
+    longint half;
+    longint before_completion;
+    int accept;
+    int first;
+    int reads;
+    bit write;
+    half = sclk_half_fs();
+    write = kind >= 3;
+    data = write ? fresh_word(address) : '0;
+    if (expect_refused) write_register(STATUS, 32'h4);
+
+    // plan against the drawn cfg_clk edges
+    accept = cfg_edge + 3;
+    first = int'((cfg_fs(accept + cycles) - half) / (2 * half)) - earlier;
+    fork
+      pulse_at(first, width);
+      begin
+        while (!negedge_passed(accept - 2)) @(negedge cfg_clk);
+        if (write) write_register(address, data);
+        else read_register(address, value);
+        if (access_accept_cfg != accept)
+          fail($sformatf("access planned for cfg_clk edge %0d taken at %0d", accept, access_accept_cfg));
+      end
+    join
+
+    // outcome
+    response_trials[kind]++;
+    if (access_refused) response_refused[kind]++;
+    else response_served[kind]++;
+    before_completion = cfg_fs(access_ack_cfg) - (2 * longint'(first) + 1) * half;
+    if (before_completion > 0 && before_completion <= 2 * half) response_near[kind]++;
+    $display("%s 0x%04h taken at cfg_clk edge %0d, rst_n low from sclk edge %0d for %0d, %0d ps before edge %0d: %s",
+             write ? "write" : "read", address, accept, first, width, before_completion / 1000, access_ack_cfg,
+             access_refused ? "refused" : "served");
+
+    // reset shown and cleared
+    poll_pulse(first, -1);
+    if (!pulse_seen(first))
+      fail($sformatf("rst_n pulse from sclk edge %0d, %0d edges low: no STATUS read saw DP_RESET = 1 by cfg_clk edge %0d",
+                     first, width, pulse_shown_by(0, first)));
+    if (expect_refused) write_register(STATUS, 32'h4);
+    reads = 0;
+    do begin
+      read_register(STATUS, value);
+      reads++;
+    end while (value[1] !== 1'b0 && reads < 20);
+
+    // word after the reset
+    if (write) begin
+      read_register(address, value);
+      if (access_refused)
+        fail($sformatf("read-back of 0x%04h after the pulse from sclk edge %0d refused", address, first));
+    end
+    if (expect_refused) write_register(STATUS, 32'h4);
+    wait_cfg(random_below(3));
+  endtask
+
   // WATCHDOG
   initial begin
     wait (started);
@@ -2711,6 +3003,7 @@
       "short_runs": test_short_runs();
       "access_after_reset": test_access_after_reset();
       "reset_cut": test_reset_cut();
+      "response_at_reset": test_response_at_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (running_check_due) fail("RUNNING after the last run was not checked");
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -11,3 +11,4 @@
 +test=short_runs
 +test=access_after_reset
 +test=reset_cut
++test=response_at_reset
--- a/tb/sram_probes.sv
+++ b/tb/sram_probes.sv
@@ -20,6 +20,25 @@
   logic [15:0] regfile [longint];
   bit regfile_clock [int];
 
+  // Register handshake, from checkers bound into the port and the table end
+  bit scan = 0;
+  int response_changes = 0;
+  int response_takes = 0;
+  int handshake_faults = 0;
+  int toggle_probes = 0;
+  int hold_probes = 0;
+  int toggle_changes = 0;
+  logic table_end_held = 1'bx;    // the data path's end held clear by either reset
+  realtime table_end_since = 0.0;
+  int handshake_printed [string];
+
+  function automatic void handshake_fault(string kind, string text);
+    handshake_faults++;
+    handshake_printed[kind] = handshake_printed.exists(kind) ? handshake_printed[kind] + 1 : 1;
+    if (handshake_printed[kind] <= 5)
+      $display("BENCH FAIL at sclk edge %0d (%0t): %s", $rtoi($floor($realtime / sclk_period - 0.5)), $time, text);
+  endfunction
+
   function automatic int index_after(string path, string name);
     for (int i = 0; i + name.len() < path.len(); i++)
       if (path.substr(i, i + name.len() - 1) == name) return path.getc(i + name.len()) - "0";
@@ -87,6 +106,129 @@
   .clock (wclk), .write_enable (wen_in), .write_address (waddr_in), .read_enable (ren_in),
   .read_address (raddr_in));
 
+// Table end: the response may change only at an edge that acknowledges an open request, which
+// is one whose toggle from the port differs from the acknowledge before that edge. Each edge is
+// judged one edge later, from the values before it and after it. A register reset clears both
+// toggles unevenly, so the synchronizer's three edges after it are left out.
+module response_change_probe (
+  input logic        clock,
+  input logic        cfg_reset,
+  input logic        request_toggle,
+  input logic        ack_toggle,
+  input logic [31:0] response_data,
+  input logic        response_refused
+);
+  logic [32:0] response_before;
+  logic request_before;
+  logic ack_before;
+  int edge_before = -1;
+  int reset_edges = 0;           // edges since cfg_reset was last seen high
+
+  always @(posedge clock) begin
+    if (edge_before >= 0 && reset_edges > 3 && !sram_pins::scan && !$isunknown(response_before) &&
+        !$isunknown({request_before, ack_before}) && !$isunknown({response_refused, response_data}) &&
+        {response_refused, response_data} !== response_before) begin
+      sram_pins::response_changes++;
+      if (request_before === ack_before)
+        sram_pins::handshake_fault("change", $sformatf(
+            "response changed at sclk edge %0d to 0x%08h%s with no request open, toggles %b", edge_before,
+            response_data, response_refused ? " refused" : "", ack_before));
+    end
+    reset_edges = cfg_reset !== 1'b0 ? 0 : reset_edges + 1;
+    response_before = {response_refused, response_data};
+    request_before = request_toggle;
+    ack_before = ack_toggle;
+    edge_before = $rtoi($realtime / sram_pins::sclk_period);
+  end
+endmodule
+
+// Port end: it takes the response without a synchronizer, so the response must have stood for
+// one sclk period, the crossing bound, at every cfg_clk edge that takes it
+module response_take_probe (
+  input logic        clock,
+  input logic        remote_done,
+  input logic [31:0] response_data,
+  input logic        response_refused
+);
+  realtime changed = -1.0e9;
+
+  always @(response_data or response_refused) changed = $realtime;
+
+  always @(posedge clock) begin
+    if (remote_done === 1'b1 && !sram_pins::scan) begin
+      sram_pins::response_takes++;
+      if ($realtime - changed < sram_pins::sclk_period)
+        sram_pins::handshake_fault("take", $sformatf(
+            "response taken at cfg_clk edge (%0t) %0.0f ps after it changed to 0x%08h%s", $realtime,
+            ($realtime - changed) * 1000.0, response_data, response_refused ? " refused" : ""));
+    end
+  end
+endmodule
+
+// Table end: held clear by either reset, or by its own synchronizer of the register reset
+module table_hold_probe (
+  input logic clear,
+  input logic cfg_reset_sync
+);
+  initial sram_pins::hold_probes++;
+
+  always @(clear or cfg_reset_sync) begin
+    logic held;
+    if (clear === 1'b1 || cfg_reset_sync === 1'b1) held = 1'b1;
+    else if ($isunknown({clear, cfg_reset_sync})) held = 1'bx;
+    else held = 1'b0;
+    if (held !== sram_pins::table_end_held) begin
+      sram_pins::table_end_held = held;
+      sram_pins::table_end_since = $realtime;
+    end
+  end
+endmodule
+
+// Port end: in the register reset the request toggle may change only while the table end is held
+// clear, because the table end would take the change as a new request. Each change is judged half
+// a picosecond later, after every event of its edge, so that no sclk event of the same time step
+// decides it.
+module request_toggle_probe (
+  input logic clock,
+  input logic reset,
+  input logic request_toggle
+);
+  logic reset_at_edge;
+  logic toggle_before;
+  realtime changed;
+
+  initial sram_pins::toggle_probes++;
+
+  always @(posedge clock) reset_at_edge = reset;
+
+  always @(request_toggle) begin
+    bit checked;
+    checked = !sram_pins::scan && !$isunknown({toggle_before, request_toggle}) && toggle_before !== request_toggle &&
+              (reset_at_edge === 1'b1 || reset === 1'b1);
+    toggle_before = request_toggle;
+    if (checked) begin
+      changed = $realtime;
+      #(0.0005);
+      if (sram_pins::table_end_held !== 1'bx) begin
+        sram_pins::toggle_changes++;
+        if (sram_pins::table_end_held !== 1'b1 || sram_pins::table_end_since > changed)
+          sram_pins::handshake_fault("toggle", $sformatf(
+              "request toggle changed in the register reset, to %b at %0t, before the data path's end was held clear",
+              request_toggle, changed));
+      end
+    end
+  end
+endmodule
+
+bind table_access table_hold_probe u_hold_probe (.clear (clear), .cfg_reset_sync (cfg_reset_sync));
+bind register_block request_toggle_probe u_toggle_probe (.clock (clk), .reset (rst), .request_toggle (request_toggle));
+
+bind table_access response_change_probe u_response_probe (
+  .clock (clk), .cfg_reset (cfg_reset), .request_toggle (request_toggle), .ack_toggle (ack_toggle),
+  .response_data (response_data), .response_refused (response_refused));
+bind register_block response_take_probe u_response_probe (
+  .clock (clk), .remote_done (remote_done), .response_data (response_data), .response_refused (response_refused));
+
 module bobwhite_cdr_probed_tb;
   import cdr_model::*;
 
@@ -164,10 +306,38 @@
       if (run_write_next[k] < 0 && $realtime > run_write_time[k]) run_write_next[k] = bench.edge_count + 1;
   end
 
+  // HANDSHAKE FAULTS
+  int handshake_counted = 0;
+
+  always @(bench.scan_mode) sram_pins::scan = bench.scan_mode !== 1'b0;
+
+  always @(posedge bench.sclk) begin
+    if (sram_pins::handshake_faults > handshake_counted) begin
+      bench.failures += sram_pins::handshake_faults - handshake_counted;
+      handshake_counted = sram_pins::handshake_faults;
+    end
+  end
+
   initial begin
     wait (bench.started);
     sram_pins::sclk_period = bench.sclk_period;
     @(bench.test_done);
+    $display("FIGURE response_changes_checked %0d", sram_pins::response_changes);
+    $display("FIGURE response_takes_checked %0d", sram_pins::response_takes);
+    $display("FIGURE request_toggle_changes_in_register_reset %0d", sram_pins::toggle_changes);
+    $display("FIGURE request_toggle_changes_before_table_end_held %0d",
+             sram_pins::handshake_printed.exists("toggle") ? sram_pins::handshake_printed["toggle"] : 0);
+    // A flattened design, as in the sign-off's mutant runs, leaves no module to bind to
+    if (sram_pins::toggle_probes == 0 && sram_pins::hold_probes == 0) begin
+      $display("no request toggle or table end probe bound, so the register reset's order is not checked");
+    end else begin
+      if (sram_pins::toggle_probes != 1 || sram_pins::hold_probes != 1)
+        fail("run", $sformatf("%0d request toggle probes and %0d table end probes bound, one each expected",
+                             sram_pins::toggle_probes, sram_pins::hold_probes));
+      if (sram_pins::toggle_changes < bench.toggle_sweep_trials)
+        fail("run", $sformatf("%0d request toggle changes checked in the register reset, %0d sweep trials",
+                             sram_pins::toggle_changes, bench.toggle_sweep_trials));
+    end
     foreach (bench.run_spans[r])
       runs.push_back('{bench.run_spans[r].start, bench.run_spans[r].last, bench.run_spans[r].reset_edge,
                        bench.run_spans[r].jitter, bench.run_spans[r].delay, bench.run_spans[r].stop_lower,
@@ -182,6 +352,7 @@
     check_coefficient_tables();
     check_jitter_table();
     check_table_accesses();
+    check_sweep_windows();
     check_delay_line();
     count_quiet_reads();
     check_reset_evidence();
@@ -433,6 +604,36 @@
     $display("SRAM enables: %0d table accesses, %0d enables attributed", checked, hits.sum());
   endfunction
 
+  // TOGGLE SWEEP
+  // From the request of each swept access to the read-back after its reset, a write enables its
+  // table once at its word and a DP_STATUS read enables none, and no other table is enabled.
+  function automatic void check_sweep_windows();
+    int enables;
+    int matched;
+    int expected;
+    logic [9:0] value;
+    foreach (bench.sweep_windows[i]) begin
+      enables = 0;
+      matched = 0;
+      expected = bench.sweep_windows[i].table_number >= 0 ? 1 : 0;
+      for (int e = bench.sweep_windows[i].first; e <= bench.sweep_windows[i].last; e++) begin
+        for (int j = 0; j < 8; j++)
+          if (sram_pins::coefficient.exists(8 * longint'(e) + j)) begin
+            value = sram_pins::coefficient[8 * longint'(e) + j];
+            enables++;
+            if (j == bench.sweep_windows[i].table_number && value === {2'b01, 8'(bench.sweep_windows[i].word)})
+              matched++;
+          end
+        if (sram_pins::jitter.exists(e)) enables++;
+      end
+      if (enables != expected || matched != expected)
+        fail("sweep", $sformatf("%s, cfg_rst_n %0d ps before a cfg_clk edge: %0d table enables at sclk edges %0d to %0d, %0d at its word, %0d expected",
+                                expected ? "coefficient write" : "DP_STATUS read", bench.sweep_windows[i].lead / 1000,
+                                enables, bench.sweep_windows[i].first, bench.sweep_windows[i].last, matched, expected));
+    end
+    $display("SRAM enables: %0d accesses of the toggle sweep checked", bench.sweep_windows.size());
+  endfunction
+
   // COEFFICIENT TABLES
   // Every table is read at m+3 of every active cycle m. A data-path reset whose first edge is E0
   // ends the run at m_e = E0 - 3, so the read at E0 is the last one.
