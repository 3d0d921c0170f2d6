`timescale 1ns/1fs
// Testbench top that adds pin probes on every SRAM macro and checks their enables.

// The enables change no output, so they are probed at the pins of each macro model: clk, ce_in,
// we_in and addr_in of the coefficient and jitter tables, and wclk, wen_in, waddr_in, ren_in and
// raddr_in of the delay-line banks. The probes are bound into the models, which stand as instances
// of the same modules in the RTL and in a flattened netlist, so the same probes work on both. The
// testbench itself stays at the ports, because the sign-off runs it on netlists where no internal
// name is kept.
package sram_pins;
  real sclk_period = 1.0;
  int probes = 0;

  // Enabled edges only, keyed by 8 * sclk edge + macro: {unknown, write, address}
  logic [9:0] coefficient [longint];
  logic [9:0] jitter [int];
  bit jitter_clock [int];

  // Every qclk edge, keyed by 8 * sclk edge + bank: {write enable, read enable, write address, read address}
  logic [15:0] regfile [longint];
  bit regfile_clock [int];

  function automatic int index_after(string path, string name);
    for (int i = 0; i + name.len() < path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) return path.getc(i + name.len()) - "0";
    return -1;
  endfunction
endpackage

// Single-port macro: coefficient table (KIND 0) or jitter table (KIND 1)
module sram_pin_probe #(
  parameter int KIND = 0
) (
  input logic       clock,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);
  int index;

  initial begin
    index = KIND == 0 ? sram_pins::index_after($sformatf("%m"), "u_interp_") : 0;
    if (index < 0 || index > 7) $error("no table number in %m");
    sram_pins::probes++;
  end

  always @(posedge clock) begin
    int e;
    e = $rtoi($realtime / sram_pins::sclk_period);
    if (KIND == 1) sram_pins::jitter_clock[e] = 1;
    if (enable !== 1'b0) begin
      if (KIND == 0) sram_pins::coefficient[8 * longint'(e) + index] = {enable !== 1'b1, write, address};
      else sram_pins::jitter[e] = {enable !== 1'b1, write, address};
    end
  end
endmodule

// One bank of the delay line
module regfile_pin_probe (
  input logic       clock,
  input logic       write_enable,
  input logic [6:0] write_address,
  input logic       read_enable,
  input logic [6:0] read_address
);
  int index;

  initial begin
    index = sram_pins::index_after($sformatf("%m"), "u_bank_");
    if (index < 0 || index > 7) $error("no bank number in %m");
    sram_pins::probes++;
  end

  always @(posedge clock) begin
    int e;
    e = $rtoi($realtime / sram_pins::sclk_period);
    sram_pins::regfile_clock[e] = 1;
    sram_pins::regfile[8 * longint'(e) + index] = {write_enable, read_enable, write_address, read_address};
  end
endmodule

bind fakeram7_64x28 sram_pin_probe #(.KIND(0)) u_pin_probe (
  .clock (clk), .enable (ce_in), .write (we_in), .address ({2'b00, addr_in}));
bind fakeram7_256x32 sram_pin_probe #(.KIND(1)) u_pin_probe (
  .clock (clk), .enable (ce_in), .write (we_in), .address (addr_in));
bind fakeregfile_128x64 regfile_pin_probe u_pin_probe (
  .clock (wclk), .write_enable (wen_in), .write_address (waddr_in), .read_enable (ren_in),
  .read_address (raddr_in));

module bobwhite_cdr_probed_tb;
  import cdr_model::*;

  bobwhite_cdr_tb bench ();

  // SRAM RULE
  localparam int TABLE_READ = 3;          // sclk edges: cycle m reads the coefficient tables at m+3
  localparam int ARMING_FIRST = 5;        // the run gate opens 5 to 2 edges before m_s
  localparam int ARMING_LAST = 2;
  localparam int RUN_TAKEN = 3;           // or 3 to 4 edges after the first sclk edge after the RUN write
  localparam int GATE_AFTER = 13;         // and closes this many edges after the last active cycle
  localparam int RESET_HOLD = 2;          // edges after rst_n rises that are still in the data-path reset
  localparam int RESET_HOLD_LATE = 3;     // the same for a release one edge later
  localparam int RECORD_AFTER_WRITE = 1;  // qclk edges from a record's write to its presentation, beyond D

  localparam int REFUSED = 0;             // outcomes of a table access
  localparam int PERFORMED = 1;
  localparam int INTERRUPTED = 2;

  // RUNS AS THE TESTBENCH ALIGNED THEM
  typedef struct {
    int start;
    int last;              // last active cycle of a stopped run
    int reset_edge;        // rst_n edge of a run that a data-path reset ended
    bit jitter;
    int delay;
  } run_span;

  run_span runs [$];
  int last_active [$];     // m_e of each run, E0 - 3 for a run that a data-path reset cut short
  int cut [$];             // first edge of that reset, or -1
  int arming_from [$];     // earliest and latest first edge of each run's arming
  int arming_to [$];
  bit presented [int];     // qclk edges with rec_valid

  always @(negedge bench.sclk) begin
    if (bench.edge_count >= 0 && bench.history.edges() > bench.edge_count && bench.history.qclk[bench.edge_count] &&
        bench.rec_valid === 1'b1)
      presented[bench.edge_count] = 1;
  end

  // RUN WRITES
  // The register port takes a CTRL write at the last cfg_clk edge that sees its request, and
  // the data path's synchronizer takes RUN at the first or second sclk edge after that.
  real run_write_time [int];   // by request number
  int run_write_next [int];    // first sclk edge after the write

  always @(posedge bench.cfg_clk) begin
    if (bench.cfg_req === 1'b1 && bench.cfg_we === 1'b1 && bench.cfg_addr === 16'h0000 &&
        bench.cfg_wdata[0] === 1'b1) begin
      run_write_time[bench.requests_raised] = $realtime;
      run_write_next[bench.requests_raised] = -1;
    end
  end

  always @(posedge bench.sclk) begin
    foreach (run_write_next[k])
      if (run_write_next[k] < 0 && $realtime > run_write_time[k]) run_write_next[k] = bench.edge_count + 1;
  end

  initial begin
    wait (bench.started);
    sram_pins::sclk_period = bench.sclk_period;
    @(bench.test_done);
    foreach (bench.run_spans[r])
      runs.push_back('{bench.run_spans[r].start, bench.run_spans[r].last, bench.run_spans[r].reset_edge,
                       bench.run_spans[r].jitter, bench.run_spans[r].delay});
    foreach (runs[r])
      if (runs[r].last < 0 && runs[r].reset_edge < 0)
        fail("run", $sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
                             runs[r].start));
    if (sram_pins::probes != 17) fail("run", $sformatf("%0d SRAM probes bound, 17 expected", sram_pins::probes));
    place_runs();
    check_coefficient_tables();
    check_jitter_table();
    check_table_accesses();
    check_delay_line();
  end

  // FAULTS
  // Printed whatever the testbench printed before, so that a port-level fault cannot hide them,
  // and the first five of each kind only
  int printed [string];

  function automatic void fail(string kind, string text);
    bench.failures++;
    printed[kind] = printed.exists(kind) ? printed[kind] + 1 : 1;
    if (printed[kind] <= 5) $display("BENCH FAIL at sclk edge %0d (%0t): %s", bench.edge_count, $time, text);
  endfunction

  // HELPERS
  function automatic bit low(int e);
    return e >= 0 && e < bench.history.edges() && bench.history.reset_low[e];
  endfunction

  // rst_n is driven at the sclk falling edge, so the sclk registers take the data-path reset at the
  // first edge with rst_n low and leave it after the second or third edge with rst_n high
  function automatic bit resetting(int e, int hold = RESET_HOLD);
    for (int d = 0; d <= hold; d++) if (low(e - d)) return 1;
    return 0;
  endfunction

  function automatic bit reset_begins(int e);
    return low(e) && !low(e - 1);
  endfunction

  function automatic int first_reset_after(int from, int to);
    for (int e = from; e <= to && e < bench.history.edges(); e++) if (reset_begins(e)) return e;
    return -1;
  endfunction

  // Reset seen by a divided clock at its edge e: set at once with the sclk reset and cleared at
  // its own first edge after it
  function automatic bit clock_reset(int e, int hold = RESET_HOLD);
    int previous;
    previous = bench.history.previous_hclk(e);
    if (bench.history.qclk[e]) begin
      previous = e - 1;
      while (previous >= 0 && !bench.history.qclk[previous]) previous--;
    end
    for (int d = previous < 0 ? e : previous; d <= e; d++) if (resetting(d, hold)) return 1;
    return 0;
  endfunction

  function automatic int table_of(logic [15:0] address);
    if (address[1:0] != 0) return -1;
    if (address >= 16'h1000 && address < 16'h1800) return (address - 16'h1000) >> 8;
    if (address >= 16'h2000 && address < 16'h2400) return 8;
    return -1;
  endfunction

  function automatic string table_name(int macro);
    return macro == 8 ? "jitter table" : $sformatf("coefficient table %0d", macro);
  endfunction

  // Last active cycle, first edge of a cutting reset and the arming bounds of every run
  function automatic void place_runs();
    int next;
    int write_edge;
    foreach (runs[r]) begin
      next = r + 1 < runs.size() ? runs[r + 1].start : bench.history.edges();
      cut.push_back(-1);
      if (runs[r].last >= 0) begin
        last_active.push_back(runs[r].last);
      end else begin
        cut[r] = first_reset_after(runs[r].start + 1, next);
        last_active.push_back(cut[r] >= 0 ? cut[r] - TABLE_READ : bench.edge_count);
      end

      // the RUN write that the arming followed, if any
      write_edge = -1;
      foreach (run_write_next[k])
        if (run_write_next[k] >= 0 && run_write_next[k] + RUN_TAKEN + 1 >= runs[r].start - ARMING_FIRST &&
            run_write_next[k] + RUN_TAKEN <= runs[r].start - ARMING_LAST)
          write_edge = run_write_next[k];
      arming_from.push_back(runs[r].start - ARMING_FIRST);
      arming_to.push_back(runs[r].start - ARMING_LAST);
      if (write_edge >= 0) begin
        if (write_edge + RUN_TAKEN > arming_from[r]) arming_from[r] = write_edge + RUN_TAKEN;
        if (write_edge + RUN_TAKEN + 1 < arming_to[r]) arming_to[r] = write_edge + RUN_TAKEN + 1;
      end
    end
  endfunction

  // TABLE ACCESSES
  // Every enable outside the runs' reads must belong to the access whose request is open at its
  // edge, at its word and direction. An access in flight when rst_n asserts may or may not reach
  // the table, and no later than the first edge of the reset.
  int hits [int];

  function automatic int outcome(int a);
    if (first_reset_after(bench.access_log[a].raise_edge + 1, bench.access_log[a].ack_edge) >= 0 &&
        !low(bench.access_log[a].raise_edge))
      return INTERRUPTED;
    if (bench.access_log[a].served) return PERFORMED;
    // a table read that the testbench could not foresee returns its word when performed
    if (!bench.access_log[a].write && bench.access_log[a].data !== '0) return PERFORMED;
    return REFUSED;
  endfunction

  function automatic bit access_match(int e, int macro, logic [9:0] value);
    int word;
    int reset_edge;
    foreach (bench.access_log[a]) begin
      if (table_of(bench.access_log[a].address) != macro) continue;
      if (e < bench.access_log[a].raise_edge || e > bench.access_log[a].ack_edge) continue;
      word = macro == 8 ? (bench.access_log[a].address - 16'h2000) >> 2 : (bench.access_log[a].address >> 2) & 63;
      if (value[8] !== bench.access_log[a].write || value[7:0] !== 8'(word)) continue;
      reset_edge = first_reset_after(bench.access_log[a].raise_edge + 1, bench.access_log[a].ack_edge);
      if (reset_edge >= 0 && e > reset_edge) continue;
      hits[a] = hits.exists(a) ? hits[a] + 1 : 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_table_accesses();
    int count;
    int kind;
    int checked;
    string outcome_name [3] = '{"refused", "performed", "interrupted"};
    checked = 0;
    foreach (bench.access_log[a]) begin
      if (table_of(bench.access_log[a].address) < 0) continue;
      count = hits.exists(a) ? hits[a] : 0;
      kind = outcome(a);
      checked++;
      if (count > 1 || kind == PERFORMED && count != 1 || kind == REFUSED && count != 0)
        fail("access", $sformatf("%s enabled %0d times for the %s %s of 0x%04h raised at sclk edge %0d",
                             table_name(table_of(bench.access_log[a].address)), count, outcome_name[kind],
                             bench.access_log[a].write ? "write" : "read", bench.access_log[a].address,
                             bench.access_log[a].raise_edge));
    end
    $display("SRAM enables: %0d table accesses, %0d enables attributed", checked, hits.sum());
  endfunction

  // COEFFICIENT TABLES
  // Every table is read at m+3 of every active cycle m. A data-path reset whose first edge is E0
  // ends the run at m_e = E0 - 3, so the read at E0 is the last one.
  function automatic void check_coefficient_tables();
    int e;
    int macro;
    int reads;
    bit read_edge;
    logic [9:0] value;
    reads = 0;
    foreach (sram_pins::coefficient[key]) begin
      e = int'(key >> 3);
      macro = int'(key & 7);
      value = sram_pins::coefficient[key];
      if (value[9]) begin
        if (e > 64) fail("coefficient unknown", $sformatf("coefficient table %0d enable unknown at sclk edge %0d", macro, e));
        continue;
      end
      read_edge = 0;
      foreach (runs[r]) if (e >= runs[r].start + TABLE_READ && e <= last_active[r] + TABLE_READ) read_edge = 1;
      if (read_edge && value[8] === 1'b0) begin
        reads++;
      end else if (!access_match(e, macro, value)) begin
        fail("coefficient", $sformatf("coefficient table %0d enabled at sclk edge %0d (write %b, word %0d) %s", macro, e,
                                      value[8], value[7:0], resetting(e) ? "in the data-path reset" :
                                      "outside every active cycle and table access"));
      end
    end
    foreach (runs[r])
      for (int m = runs[r].start; m <= last_active[r]; m++)
        for (int j = 0; j < 8; j++)
          if (!sram_pins::coefficient.exists(8 * longint'(m + TABLE_READ) + j))
            fail("coefficient missing", $sformatf("coefficient table %0d not read at sclk edge %0d for active cycle %0d%s",
                                                  j, m + TABLE_READ, m, m + TABLE_READ == cut[r] ?
                                                  ", the first edge of the data-path reset" : ""));
    $display("SRAM enables: coefficient tables read at %0d edges in %0d runs", reads / 8, runs.size());
  endfunction

  // JITTER TABLE
  // The run control's copy of the jitter enable is loaded at every arming edge after the first
  // and kept through resets. The run gate is open in the arming, in the run up to m_e + 13 and
  // in the data-path reset up to the second edge after rst_n rises.
  function automatic void check_jitter_table();
    int reads;
    int carried [int];       // hclk edge of the one arming read of a run without jitter, by run
    int carrier;
    int arming;
    int run_end;
    bit required;
    bit allowed;
    bit held;
    bit held_known;
    logic [9:0] value;
    string where;
    reads = 0;
    foreach (sram_pins::jitter_clock[e]) begin
      required = 0;
      allowed = 0;
      held = 0;
      held_known = 0;
      carrier = -1;
      arming = -1;
      foreach (runs[r]) begin
        run_end = cut[r] >= 0 ? cut[r] : last_active[r] + GATE_AFTER;
        if (e >= arming_from[r] && e < runs[r].start) begin
          arming = r;
          if (runs[r].jitter) begin
            allowed = 1;
          end else if (e <= arming_to[r] && !carried.exists(r) && r > 0 && runs[r - 1].jitter) begin
            allowed = 1;
            carrier = r;
          end
        end
        if (e > arming_to[r]) begin
          held = runs[r].jitter;
          held_known = 1;
        end
        if (runs[r].jitter && e >= runs[r].start && e <= run_end) required = 1;
      end
      if (resetting(e - 1) && held) required = 1;
      allowed = allowed || required;
      if (sram_pins::jitter.exists(e)) begin
        value = sram_pins::jitter[e];
        if (value[9]) begin
          if (held_known) fail("jitter unknown", $sformatf("jitter table enable unknown at hclk edge %0d", e));
        end else if (allowed && value[8] === 1'b0) begin
          reads++;
          if (carrier >= 0) carried[carrier] = e;
        end else if (!access_match(e, 8, value)) begin
          if (arming >= 0 && carried.exists(arming))
            where = $sformatf("in the arming of a run without jitter, a second time after hclk edge %0d",
                              carried[arming]);
          else if (arming >= 0 && !runs[arming].jitter && e > arming_to[arming])
            where = $sformatf("in the arming of a run without jitter, after its first edge at %0d to %0d",
                              arming_from[arming], arming_to[arming]);
          else if (resetting(e))
            where = "in the data-path reset";
          else
            where = "outside its runs and accesses";
          fail("jitter", $sformatf("jitter table enabled at hclk edge %0d (write %b, word %0d) %s", e, value[8],
                                   value[7:0], where));
        end
      end else if (required) begin
        fail("jitter missing", $sformatf("jitter table not read at hclk edge %0d%s", e, resetting(e - 1) ?
                                         " in the data-path reset with the jitter enable held" : " of a run with jitter"));
      end
    end
    $display("SRAM enables: jitter table read at %0d hclk edges", reads);
  endfunction

  // DELAY LINE
  // Banks 0 to 3 hold entries 0 to 127 and banks 4 to 7 entries 128 to 255, bank 3 and 7 the
  // quarter with the entry's record flag.
  function automatic void check_delay_line();
    int edges [$];
    logic [15:0] pins [8];
    bit half;
    int entry;
    int late_entry;
    int read_entry;
    int delay;
    int offset;
    int writes [$];
    int write_entry [int];
    int first_write [$];
    int reads;
    int expected_count [int];
    bit delay_known;
    reads = 0;
    foreach (sram_pins::regfile_clock[e]) edges.push_back(e);

    // writes: the flag quarter of one half at every edge, the other quarters with a record
    foreach (edges[i]) begin
      for (int b = 0; b < 8; b++) pins[b] = sram_pins::regfile[8 * longint'(edges[i]) + b];
      if ($isunknown({pins[3][15], pins[7][15]})) begin
        if (edges[i] > 64) fail("delay unknown", $sformatf("delay line write enable unknown at qclk edge %0d", edges[i]));
        continue;
      end
      if (pins[3][15] == pins[7][15]) begin
        fail("write", $sformatf("delay line flag quarters written %b%b at qclk edge %0d", pins[7][15], pins[3][15],
                                edges[i]));
        continue;
      end
      half = pins[7][15];
      entry = {half, pins[half ? 7 : 3][13:7]};
      for (int b = 0; b < 3; b++) begin
        if (pins[b + 4 * (1 - half)][15] !== 1'b0 || pins[b + 4 * half][15] !== pins[4 * half][15]) begin
          fail("write", $sformatf("delay line data quarters written unevenly at qclk edge %0d", edges[i]));
          break;
        end
      end
      write_entry[edges[i]] = entry;
      if (pins[4 * half][15] === 1'b1) writes.push_back(edges[i]);
    end

    // the write entry is 0 after every qclk edge in the data-path reset and advances by one at every other
    for (int i = 1; i < edges.size(); i++) begin
      if (!write_entry.exists(edges[i]) || !write_entry.exists(edges[i - 1]) || !bench.history.known[edges[i - 1]])
        continue;
      entry = clock_reset(edges[i - 1]) ? 0 : (write_entry[edges[i - 1]] + 1) & 255;
      late_entry = clock_reset(edges[i - 1], RESET_HOLD_LATE) ? 0 : (write_entry[edges[i - 1]] + 1) & 255;
      if (write_entry[edges[i]] != entry && write_entry[edges[i]] != late_entry)
        fail("write", $sformatf("delay line wrote entry %0d at qclk edge %0d after entry %0d, expected %0d%s",
                                write_entry[edges[i]], edges[i], write_entry[edges[i - 1]], entry,
                                late_entry != entry ? $sformatf(" or %0d", late_entry) : ""));
    end

    // the first record of each run is written at its run's first data write
    foreach (runs[r]) begin
      first_write.push_back(-1);
      foreach (writes[w]) if (writes[w] > runs[r].start && first_write[r] < 0) first_write[r] = writes[w];
    end

    // reads: the four banks of the entry D edges back, at every edge while the held delay is not 0
    foreach (edges[i]) begin
      if (!write_entry.exists(edges[i])) continue;
      delay_known = 0;
      foreach (runs[r]) if (first_write[r] >= 0 && first_write[r] <= edges[i]) begin
        delay = runs[r].delay;
        delay_known = 1;
      end
      if (!delay_known) continue;
      for (int b = 0; b < 8; b++) pins[b] = sram_pins::regfile[8 * longint'(edges[i]) + b];
      offset = delay == 256 ? 255 : delay;
      read_entry = (write_entry[edges[i]] - offset) & 255;
      for (int b = 0; b < 8; b++) begin
        if (pins[b][14] !== (delay != 0 && b / 4 == read_entry / 128) ||
            pins[b][14] === 1'b1 && pins[b][6:0] !== 7'(read_entry)) begin
          fail("read", $sformatf("delay bank %0d read %b at word %0d at qclk edge %0d, delay %0d, entry %0d written",
                                 b, pins[b][14], pins[b][6:0], edges[i], delay, write_entry[edges[i]]));
          break;
        end
      end
      if (delay != 0) reads++;
    end

    // every record written is presented D + 1 qclk edges later, unless rst_n falls in between
    foreach (writes[w]) begin
      delay_known = 0;
      foreach (runs[r]) if (first_write[r] >= 0 && first_write[r] <= writes[w]) begin
        delay = runs[r].delay;
        delay_known = 1;
      end
      if (delay_known) expected_count[bench.history.qclk_count[writes[w]] + delay + RECORD_AFTER_WRITE] = writes[w];
    end
    foreach (presented[e])
      if (!expected_count.exists(bench.history.qclk_count[e]))
        fail("presented", $sformatf("record presented at qclk edge %0d without its delay-line write", e));
    foreach (expected_count[count]) begin
      int target;
      target = bench.history.qclk_edge(count);
      if (target >= 0 && !presented.exists(target) && first_low(expected_count[count] + 1, target) < 0)
        fail("presented", $sformatf("delay-line write at qclk edge %0d presented no record", expected_count[count]));
    end
    $display("SRAM enables: delay line at %0d qclk edges, %0d record writes, %0d reads", edges.size(), writes.size(), reads);
  endfunction

  function automatic int first_low(int from, int to);
    for (int e = from; e <= to; e++) if (low(e)) return e;
    return -1;
  endfunction

endmodule
