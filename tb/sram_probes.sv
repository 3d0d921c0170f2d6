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
  localparam int ARMING_MOST = 8;         // the run gate opens at most this many edges before m_s
  localparam int GATE_AFTER = 13;         // and closes this many edges after the last active cycle
  localparam int RESET_SETTLE = 4;        // edges from rst_n to the data-path reset and back
  localparam int RECORD_AFTER_WRITE = 1;  // qclk edges from a record's write to its presentation, beyond D

  // RUNS AS THE TESTBENCH ALIGNED THEM
  typedef struct {
    int start;
    int last;              // last active cycle of a stopped run
    int reset_edge;        // rst_n edge of a run that a data-path reset ended
    bit jitter;
    int delay;
  } run_span;

  run_span runs [$];
  bit presented [int];     // qclk edges with rec_valid

  always @(negedge bench.sclk) begin
    if (bench.edge_count >= 0 && bench.history.edges() > bench.edge_count && bench.history.qclk[bench.edge_count] &&
        bench.rec_valid === 1'b1)
      presented[bench.edge_count] = 1;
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
        bench.fail($sformatf("run from cycle %0d still open at the end, so its SRAM enables are not checked",
                             runs[r].start));
    if (sram_pins::probes != 17) bench.fail($sformatf("%0d SRAM probes bound, 17 expected", sram_pins::probes));
    check_coefficient_tables();
    check_jitter_table();
    check_delay_line();
  end

  // HELPERS
  function automatic bit in_reset(int e);
    for (int d = 0; d <= RESET_SETTLE; d++)
      if (e - d >= 0 && e - d < bench.history.edges() && bench.history.reset_low[e - d]) return 1;
    return 0;
  endfunction

  function automatic bit near_reset(int e);
    for (int d = -RESET_SETTLE; d <= RESET_SETTLE; d++)
      if (in_reset(e + d)) return 1;
    return 0;
  endfunction

  // Last edge whose enables the run accounts for, or -1 while it still runs
  function automatic int run_end(run_span span, int offset);
    if (span.last >= 0) return span.last + offset;
    if (span.reset_edge >= 0) return span.reset_edge;
    return bench.edge_count;
  endfunction

  function automatic int table_of(logic [15:0] address);
    if (address[1:0] != 0) return -1;
    if (address >= 16'h1000 && address < 16'h1800) return (address - 16'h1000) >> 8;
    if (address >= 16'h2000 && address < 16'h2400) return 8;
    return -1;
  endfunction

  int access_count;
  int hits [int];           // enables seen within each access of the testbench's log

  // Served or refused table accesses: at most one enable of the addressed macro within the
  // request, exactly one for an access that the testbench expects to be performed
  function automatic bit access_match(int e, int macro, logic [9:0] value);
    int word;
    foreach (bench.access_log[a]) begin
      if (table_of(bench.access_log[a].address) != macro) continue;
      if (e < bench.access_log[a].raise_edge || e > bench.access_log[a].ack_edge) continue;
      word = macro == 8 ? (bench.access_log[a].address - 16'h2000) >> 2 : (bench.access_log[a].address >> 2) & 63;
      if (value[8] !== bench.access_log[a].write || value[7:0] !== 8'(word)) return 0;
      hits[a] = hits.exists(a) ? hits[a] + 1 : 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_access_hits(int macro, string name);
    int count;
    int served;
    served = 0;
    foreach (bench.access_log[a]) begin
      if (table_of(bench.access_log[a].address) != macro) continue;
      count = hits.exists(a) ? hits[a] : 0;
      if (count > 1 || bench.access_log[a].served && count != 1)
        bench.fail($sformatf("%s enabled %0d times for the access to 0x%04h raised at sclk edge %0d", name, count,
                             bench.access_log[a].address, bench.access_log[a].raise_edge));
      served += count;
    end
    access_count = served;
  endfunction

  // COEFFICIENT TABLES
  function automatic void check_coefficient_tables();
    int e;
    int macro;
    int reads;
    int unexpected;
    bit read_edge;
    reads = 0;
    unexpected = 0;
    foreach (sram_pins::coefficient[key]) begin
      e = int'(key >> 3);
      macro = int'(key & 7);
      if (sram_pins::coefficient[key][9]) begin
        if (e > 64) bench.fail($sformatf("coefficient table %0d enable unknown at sclk edge %0d", macro, e));
        continue;
      end
      read_edge = 0;
      foreach (runs[r]) if (e >= runs[r].start + TABLE_READ && e <= run_end(runs[r], TABLE_READ)) read_edge = 1;
      if (read_edge && sram_pins::coefficient[key][8] === 1'b0) begin
        reads++;
      end else if (!access_match(e, macro, sram_pins::coefficient[key])) begin
        unexpected++;
        if (unexpected <= 5)
          bench.fail($sformatf("coefficient table %0d enabled at sclk edge %0d (write %b, word %0d) outside every active cycle and table access",
                               macro, e, sram_pins::coefficient[key][8], sram_pins::coefficient[key][7:0]));
      end
    end
    check_access_hits(0, "coefficient table");
    foreach (runs[r])
      for (int m = runs[r].start; m + TABLE_READ <= run_end(runs[r], TABLE_READ); m++)
        for (int j = 0; j < 8; j++)
          if (!sram_pins::coefficient.exists(8 * longint'(m + TABLE_READ) + j) &&
              !(runs[r].reset_edge >= 0 && m + TABLE_READ > runs[r].reset_edge - RESET_SETTLE))
            bench.fail($sformatf("coefficient table %0d not read at sclk edge %0d for active cycle %0d", j,
                                 m + TABLE_READ, m));
    $display("SRAM enables: coefficient tables read at %0d edges, %0d table accesses, %0d runs", reads / 8,
             access_count, runs.size());
  endfunction

  // JITTER TABLE
  function automatic void check_jitter_table();
    int reads;
    int unexpected;
    bit required;
    bit allowed;
    bit held;
    bit held_known;
    bit arming;
    logic [9:0] value;
    reads = 0;
    unexpected = 0;
    foreach (sram_pins::jitter_clock[e]) begin
      required = 0;
      allowed = 0;
      held_known = 0;
      arming = 0;
      foreach (runs[r]) begin
        // the first arming edge may still see the previous run's setting
        if (e >= runs[r].start - ARMING_MOST && e < runs[r].start) begin
          arming = 1;
          if (held || !held_known) allowed = 1;
        end
        if (runs[r].start - ARMING_MOST <= e) begin
          held = runs[r].jitter;
          held_known = 1;
        end
        if (!runs[r].jitter) continue;
        if (e >= runs[r].start && e <= run_end(runs[r], GATE_AFTER)) required = 1;
        if (e >= runs[r].start - ARMING_MOST && e <= run_end(runs[r], GATE_AFTER)) allowed = 1;
      end
      if (in_reset(e) && (held || !held_known)) allowed = 1;
      if (sram_pins::jitter.exists(e)) begin
        value = sram_pins::jitter[e];
        if (value[9]) begin
          if (held_known && !near_reset(e) && !arming)
            bench.fail($sformatf("jitter table enable unknown at sclk edge %0d", e));
        end else if ((allowed || required) && value[8] === 1'b0) begin
          reads++;
        end else if (!access_match(e, 8, value)) begin
          unexpected++;
          if (unexpected <= 5)
            bench.fail($sformatf("jitter table enabled at hclk edge %0d (write %b, word %0d) outside its runs and accesses",
                                 e, value[8], value[7:0]));
        end
      end else if (required && !near_reset(e)) begin
        bench.fail($sformatf("jitter table not read at hclk edge %0d of a run with jitter", e));
      end
    end
    check_access_hits(8, "jitter table");
    $display("SRAM enables: jitter table read at %0d hclk edges, %0d table accesses", reads, access_count);
  endfunction

  // DELAY LINE
  // Banks 0 to 3 hold entries 0 to 127 and banks 4 to 7 entries 128 to 255, bank 3 and 7 the
  // quarter with the entry's record flag.
  function automatic void check_delay_line();
    int edges [$];
    logic [15:0] pins [8];
    bit half;
    int entry;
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
        if (edges[i] > 64 && note_fault()) bench.fail($sformatf("delay line write enable unknown at qclk edge %0d", edges[i]));
        continue;
      end
      if (pins[3][15] == pins[7][15]) begin
        if (note_fault()) bench.fail($sformatf("delay line flag quarters written %b%b at qclk edge %0d", pins[7][15], pins[3][15],
                                               edges[i]));
        continue;
      end
      half = pins[7][15];
      entry = {half, pins[half ? 7 : 3][13:7]};
      for (int b = 0; b < 3; b++) begin
        if (pins[b + 4 * (1 - half)][15] !== 1'b0 || pins[b + 4 * half][15] !== pins[4 * half][15]) begin
          if (note_fault()) bench.fail($sformatf("delay line data quarters written unevenly at qclk edge %0d", edges[i]));
          break;
        end
      end
      write_entry[edges[i]] = entry;
      if (pins[4 * half][15] === 1'b1) writes.push_back(edges[i]);
    end

    // the write entry advances by one at every qclk edge outside the data-path reset, whose
    // release reaches qclk up to three edges after sclk
    for (int i = 1; i < edges.size(); i++)
      if (write_entry.exists(edges[i]) && write_entry.exists(edges[i - 1]) && !near_reset(edges[i]) &&
          !in_reset(edges[i] - 8) &&
          write_entry[edges[i]] != ((write_entry[edges[i - 1]] + 1) & 255) && note_fault())
        bench.fail($sformatf("delay line wrote entry %0d at qclk edge %0d after entry %0d", write_entry[edges[i]],
                             edges[i], write_entry[edges[i - 1]]));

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
          if (note_fault())
            bench.fail($sformatf("delay bank %0d read %b at word %0d at qclk edge %0d, delay %0d, entry %0d written",
                                 b, pins[b][14], pins[b][6:0], edges[i], delay, write_entry[edges[i]]));
          break;
        end
      end
      if (delay != 0) reads++;
    end

    // every record written is presented D + 5 qclk edges later, unless a data-path reset comes first
    foreach (writes[w]) begin
      delay_known = 0;
      foreach (runs[r]) if (first_write[r] >= 0 && first_write[r] <= writes[w]) begin
        delay = runs[r].delay;
        delay_known = 1;
      end
      if (delay_known) expected_count[bench.history.qclk_count[writes[w]] + delay + RECORD_AFTER_WRITE] = writes[w];
    end
    foreach (presented[e])
      if (!expected_count.exists(bench.history.qclk_count[e]) && note_fault())
        bench.fail($sformatf("record presented at qclk edge %0d without its delay-line write", e));
    foreach (expected_count[count]) begin
      int target;
      target = bench.history.qclk_edge(count);
      if (target >= 0 && !presented.exists(target) && !in_reset_between(expected_count[count], target) && note_fault())
        bench.fail($sformatf("delay-line write at qclk edge %0d presented no record", expected_count[count]));
    end
    $display("SRAM enables: delay line at %0d qclk edges, %0d record writes, %0d reads", edges.size(), writes.size(), reads);
  endfunction

  int faults = 0;

  // True for the first few faults, so that a broken rule does not flood the log
  function automatic bit note_fault();
    faults++;
    return faults <= 5;
  endfunction

  function automatic bit in_reset_between(int from, int to);
    for (int e = from; e <= to + RESET_SETTLE; e++) if (in_reset(e)) return 1;
    return 0;
  endfunction

endmodule
