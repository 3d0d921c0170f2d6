`timescale 1ns/1fs
// Self-checking top-level testbench of the clock-recovery block against the cycle-level model.
module bobwhite_cdr_tb;
  import cdr_model::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] UI_PERIOD = 16'h0008;
  localparam logic [15:0] PHASE_START = 16'h000C;
  localparam logic [15:0] LOOP_GAIN = 16'h0010;
  localparam logic [15:0] INT_START = 16'h0014;
  localparam logic [15:0] LOOP_DELAY = 16'h0018;
  localparam logic [15:0] RECORD_DELAY = 16'h001C;
  localparam logic [15:0] JITTER = 16'h0020;
  localparam logic [15:0] DP_STATUS = 16'h0024;
  localparam logic [15:0] COEFFICIENTS = 16'h1000;
  localparam logic [15:0] JITTER_TABLE = 16'h2000;

  localparam int LOCAL_LIMIT = 3;      // acknowledge limits in cfg_clk cycles
  localparam int CROSSING_LIMIT = 24;
  localparam int DRAIN_MARGIN = 20;    // sclk edges after the register port takes RUN for it to cross
  localparam int RUNNING_SETTLE = 4;   // cfg_clk edges after cfg_rst_n before RUNNING shows the data path

  // CLOCKS AND PORTS
  real sclk_period = 1.0;
  real cfg_period = 10.0;
  logic sclk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic div_sync = 0;
  logic smp_valid = 1;
  logic [127:0] smp_data = '0;
  logic cfg_rst_n = 1;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire rec_valid;
  wire [255:0] rec_data;
  wire rec_phase;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bobwhite_cdr dut (
    .sclk(sclk),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_phase(rec_phase),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  event test_done;
  int failures = 0;
  bit started = 0;

  initial begin
    $timeformat(-9, 6, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", sclk_period)) sclk_period = 1.0;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period))
      cfg_period = test_name == "resets" || test_name == "workload" ? 10.0 : 5.0;
    started = 1;
    forever #(sclk_period / 2.0) sclk = ~sclk;
  end

  // cfg_clk starts a fifth of an sclk period late. Edges of the two clocks then never coincide at
  // the periods used, so no result rests on the simulator's order of simultaneous edges.
  real cfg_offset;

  initial begin
    wait (started);
    cfg_offset = 0.2 * sclk_period;
    #(cfg_offset);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  int edge_count = -1;
  int cfg_edge = -1;
  always @(posedge sclk) edge_count <= edge_count + 1;
  always @(posedge cfg_clk) cfg_edge <= cfg_edge + 1;

  // CLOCK EDGES
  // Each clock edge is also numbered in the other clock, so that no edge is found from a time
  int sclk_before_cfg [$];        // by cfg_clk edge: the last sclk edge before it
  int cfg_before_sclk [$];        // by sclk edge: the last cfg_clk edge before it
  bit cfg_reset_low [$];          // by cfg_clk edge: cfg_rst_n low at the edge
  bit step_failed = 0;

  always @(posedge cfg_clk) begin
    sclk_before_cfg.push_back(edge_count);
    cfg_reset_low.push_back(cfg_rst_n !== 1'b1);
    check_step("cfg_clk", sclk_before_cfg.size() - 1, cfg_period, cfg_offset);
  end

  always @(posedge sclk) begin
    cfg_before_sclk.push_back(cfg_edge);
    check_step("sclk", cfg_before_sclk.size() - 1, sclk_period, 0.0);
  end

  // Edge n of a clock must be drawn at its start plus (n + 0.5) periods, which the edge arithmetic of the
  // testbench and the probes assumes. A time precision that cannot hold the half period exactly
  // rounds it and drifts from there by a step each cycle.
  function automatic void check_step(string name, int number, real period, real start);
    real offset;
    offset = $realtime - start - (real'(number) + 0.5) * period;
    if (!step_failed && (offset > 1.0e-5 || offset < -1.0e-5)) begin
      step_failed = 1;
      fail($sformatf("%s edge %0d drawn %0.3f ps from its edge time, period %0.4f ns", name, number, offset * 1000.0,
                     period));
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 25) $display("BENCH FAIL at sclk edge %0d (%0t): %s", edge_count, $time, text);
  endfunction

  // MODEL STATE
  input_history history = new();
  serial_source source = new();
  run_model current;
  run_model reference;

  logic [31:0] registers [logic [15:0]];
  int coefficient [INTERPOLATORS][PHASES][TAPS];
  logic [31:0] jitter_words [256];
  bit run_bit = 0;
  bit expect_refused = 0;
  bit expect_address_error = 0;

  // STIMULUS CONTROL
  bit reset_request = 0;
  bit sync_at [int];
  bit invalid_at [int];
  int reset_rise_edge = -100;
  int reset_fall_edge = -100;
  int cfg_reset_release = 0;       // the last cfg_clk edge before cfg_rst_n rose

  // RECORD CHECKING STATE
  bit stopping = 0;
  int stop_lower = 0;
  int stop_upper = 0;
  int start_lower = 0;
  int start_upper = 1 << 30;
  int run_count = 0;
  int run_records = 0;
  int run_slips = 0;
  int run_last_cycle = 0;
  int last_presentation = -1;
  int last_run_records = -1;
  int last_run_slips = -1;
  int last_run_end = -1000;
  int first_presentation = -1;
  int start_latency_qclk = -1;
  int run_start_cycle = -1;
  int records_checked = 0;
  int invalid_records = 0;
  int realigned_records = 0;
  int slip_records = 0;
  longint window_uis = 0;
  int window_first = -1;
  int window_last = -1;
  int presented_at [int];
  logic [127:0] observed_samples [int];
  int running_zero_edge = -1;
  int running_checks = 0;
  bit running_check_due = 0;
  int leave_edge = -1;            // the qclk edge at which the last record of the run left
  bit leave_restart = 0;          // RUN was set again before then
  int running_zero_from = 1 << 30;  // cfg_clk edge from which RUNNING must read 0 while idle
  int run_clear_idle = 1 << 30;   // sclk edge at which RUN cleared before its run's first record

  bit previous_phase = 0;
  bit phase_running = 0;
  bit reset_reached_outputs = 0;  // a qclk edge has passed since rst_n fell
  int last_toggle = -100;
  int toggle_at [int];
  bit previous_valid = 0;
  logic [255:0] previous_data = '0;

  // INPUT DRIVER
  function automatic void drive_inputs(int e);
    bit valid;
    bit sync;
    logic [127:0] data;
    sync = sync_at.exists(e);
    valid = !invalid_at.exists(e);
    data = valid ? source_samples(source, e) : source_junk(source);
    rst_n = !reset_request;
    div_sync = sync;
    smp_valid = valid;
    smp_data = data;
    if (history.edges() != e) fail($sformatf("history holds %0d edges at edge %0d", history.edges(), e));
    history.push(data, valid, sync, reset_request);
  endfunction

  initial drive_inputs(0);

  always @(negedge sclk) begin
    observe_outputs(edge_count);
    drive_inputs(edge_count + 1);
  end

  // RUN MODELS
  function automatic run_model configured_model();
    run_model model;
    model = new(history);
    model.period = registers[UI_PERIOD];
    model.phase_start = sign_extend(registers[PHASE_START], 22);
    model.proportional = registers[LOOP_GAIN][11:0];
    model.integral = registers[LOOP_GAIN][23:16];
    model.int_start = sign_extend(registers[INT_START], 16);
    model.loop_delay = registers[LOOP_DELAY];
    model.record_delay = registers[RECORD_DELAY];
    model.jitter_step = registers[JITTER][7:0];
    model.jitter_enable = registers[JITTER][8];
    model.coefficient = coefficient;
    foreach (jitter_words[w]) model.jitter_table[w] = jitter_words[w];
    return model;
  endfunction

  // First record of a run: every tag-0 cycle that can start it is tried, and the one whose first
  // record matches fixes m_s. Its distance in qclk edges is the measured record latency.
  function automatic void align_run(int e);
    run_model trial;
    run_model chosen;
    int delay;
    int target;
    int latency;
    int found_count;
    string first_difference;
    delay = registers[RECORD_DELAY];
    target = history.qclk_count[e];
    chosen = null;
    found_count = 0;
    first_difference = "no tag-0 cycle at the stated latency";
    for (int c = e - 4 * (delay + 5) - 48; c < e - 4; c++) begin
      if (c < 16 || !history.known[c] || history.tag(c) != 0) continue;
      trial = configured_model();
      trial.start(c);
      trial.advance(c + 5);
      if (trial.records.size() == 0) continue;
      latency = target - history.qclk_count[c];
      if (record_difference(trial.records[0].data, rec_data) == "") begin
        found_count++;
        if (chosen == null || latency == delay + 5) begin
          chosen = trial;
          start_latency_qclk = latency;
        end
      end else if (latency == delay + 5) begin
        first_difference = $sformatf("from cycle %0d: %s", c, record_difference(trial.records[0].data, rec_data));
      end
    end
    if (chosen == null) begin
      fail($sformatf("first record at qclk edge %0d (sclk edge %0d) matches no run start; %s", target, e,
                     first_difference));
      return;
    end
    if (start_latency_qclk != delay + 5)
      fail($sformatf("first record of the run from cycle %0d presented %0d qclk edges after it, expected %0d",
                     chosen.start_cycle, start_latency_qclk, delay + 5));
    if (chosen.start_cycle < start_lower || chosen.start_cycle > start_upper)
      fail($sformatf("run started at cycle %0d, allowed %0d to %0d", chosen.start_cycle, start_lower, start_upper));
    current = chosen;
    run_spans.push_back('{current.start_cycle, -1, -1, current.jitter_enable, current.record_delay});
    current.advance(e);
    // RUN may already have been cleared before the first record came out
    stopping = stopping && !run_bit;
    run_count++;
    run_records = 0;
    run_slips = 0;
    run_last_cycle = current.start_cycle - 1;
    run_start_cycle = current.start_cycle;
    first_presentation = e;
    presented_at.delete();
    running_zero_edge = -1;
    $display("run %0d: first cycle %0d, first record at sclk edge %0d, %0d qclk edges later",
             run_count, current.start_cycle, e, start_latency_qclk);
  endfunction

  function automatic void end_run(int e);
    last_run_records = run_records;
    last_run_slips = run_slips;
    last_run_end = last_presentation;
    if (running_zero_edge >= 0 && running_zero_edge <= last_presentation)
      fail($sformatf("RUNNING read 0 at sclk edge %0d, before the last record at edge %0d", running_zero_edge,
                     last_presentation));
    $display("run %0d: ended after %0d records, last at sclk edge %0d", run_count, run_records, last_presentation);
    run_spans[$].last = run_last_cycle;
    leave_edge = e;
    leave_restart = run_bit;
    if (!leave_restart) running_zero_from = cfg_before_sclk[e] + 4;
    running_check_due = 1;
    current = null;
    stopping = 0;
  endfunction

  function automatic void accept_record(int e, record_entry expected);
    string difference;
    int slips;
    difference = record_difference(expected.data, rec_data);
    if (difference != "")
      fail($sformatf("record %0d (cycle %0d, sclk edge %0d): %s", expected.number, expected.first_cycle, e,
                     difference));
    records_checked++;
    run_records++;
    presented_at[expected.first_cycle] = e;
    last_presentation = e;
    for (int j = 0; j < 4; j++) observed_samples[expected.first_cycle + j] = rec_data[32 + 32 * j +: 32];
    slips = 0;
    for (int c = run_last_cycle + 1; c <= expected.first_cycle + 3; c++)
      if (current.cycles.exists(c) && current.cycles[c].slip) slips++;
    run_slips += slips;
    run_last_cycle = expected.first_cycle + 3;
    if (rec_data[242]) invalid_records++;
    if (rec_data[241]) realigned_records++;
    if (rec_data[240]) slip_records++;
    if (window_first >= 0 && window_last < 0) window_uis += $countones(rec_data[31:16]);
  endfunction

  // OUTPUT MONITOR
  function automatic void observe_outputs(int e);
    int count;
    record_entry expected;
    bit have_expected;
    if (e < 16) return;

    // data-path reset
    // The record outputs clear at the first qclk edge after rst_n falls and hold until then.
    if (history.reset_low[e] && !reset_reached_outputs) begin
      if (!history.qclk[e]) return;
      reset_reached_outputs = 1;
    end
    if (!history.reset_low[e]) reset_reached_outputs = 0;
    if (history.reset_low[e]) begin
      if (rec_valid !== 1'b0 || rec_data !== '0)
        fail($sformatf("rst_n low since before edge %0d: at edge %0d rec_valid %b, rec_data %s", reset_fall_edge, e,
                       rec_valid, rec_data === '0 ? "0" : "not 0"));
      if (rec_phase !== 1'b0)
        fail($sformatf("rst_n low since before edge %0d: at edge %0d rec_phase %b", reset_fall_edge, e, rec_phase));
      phase_running = 0;
      previous_phase = 0;
      previous_valid = 0;
      previous_data = '0;
      return;
    end
    if (!history.known[e]) return;

    // rec_phase against the qclk schedule
    if (rec_phase !== previous_phase) begin
      if (!history.qclk[e]) fail($sformatf("rec_phase toggled at sclk edge %0d, which is no qclk edge", e));
      if (e - last_toggle < 4) fail($sformatf("qclk period of %0d sclk cycles at edge %0d", e - last_toggle, e));
      phase_running = 1;
      last_toggle = e;
      toggle_at[e] = 1;
    end else if (history.qclk[e] && phase_running) begin
      fail($sformatf("rec_phase did not toggle at qclk edge %0d", e));
    end else if (history.qclk[e] && e - reset_rise_edge > 16 && e - reset_rise_edge < 64 && !phase_running) begin
      fail($sformatf("rec_phase still idle at qclk edge %0d, %0d edges after rst_n rose", e, e - reset_rise_edge));
    end
    previous_phase = rec_phase;

    // records change only at qclk edges
    if (!history.qclk[e]) begin
      if (rec_valid !== previous_valid || rec_data !== previous_data)
        fail($sformatf("record outputs changed at sclk edge %0d, which is no qclk edge", e));
      return;
    end
    previous_valid = rec_valid;
    previous_data = rec_data;
    count = history.qclk_count[e];

    have_expected = 0;
    if (current != null) begin
      current.advance(e);
      if (current.fault) fail(current.fault_text);
      while (current.records.size() > 0 && current.records[0].presentation_qclk < count) begin
        fail($sformatf("record %0d (cycle %0d) was due at qclk count %0d and passed", current.records[0].number,
                       current.records[0].first_cycle, current.records[0].presentation_qclk));
        void'(current.records.pop_front());
      end
      if (current.records.size() > 0 && current.records[0].presentation_qclk == count) begin
        expected = current.records.pop_front();
        have_expected = 1;
      end
    end

    if (have_expected) begin
      if (rec_valid === 1'b1) begin
        if (stopping && expected.first_cycle > stop_upper)
          fail($sformatf("record %0d from cycle %0d presented after the run was stopped by edge %0d",
                         expected.number, expected.first_cycle, stop_upper));
        accept_record(e, expected);
      end else if (stopping && expected.first_cycle >= stop_lower) begin
        if (rec_data !== '0) fail($sformatf("rec_data not 0 without rec_valid at sclk edge %0d", e));
        end_run(e);
      end else begin
        fail($sformatf("record %0d (cycle %0d) missing at sclk edge %0d", expected.number, expected.first_cycle, e));
      end
      return;
    end

    if (rec_valid === 1'b1) begin
      if (current == null && !run_bit && !stopping)
        fail($sformatf("record at sclk edge %0d with no run begun: sequence %0d, first %0b, phase 0x%08h", e,
                       rec_data[239:224], rec_data[243], rec_data[223:192]));
      else if (current == null && rec_data[243] === 1'b1) align_run(e);
      else fail($sformatf("unexpected record at sclk edge %0d: sequence %0d, first %0b", e, rec_data[239:224],
                          rec_data[243]));
      if (current != null && first_presentation == e) begin
        expected = current.records.pop_front();
        accept_record(e, expected);
      end
    end else if (rec_valid !== 1'b0 || rec_data !== '0) begin
      fail($sformatf("rec_valid %b with rec_data not 0 at sclk edge %0d", rec_valid, e));
    end
  endfunction

  // REGISTER PORT
  int requests_raised = 0;
  int acknowledges = 0;
  bit previous_ack = 0;
  bit cfg_checking = 0;
  int access_raise_edge = 0;
  int access_ack_edge = 0;
  int access_ack_cfg = 0;
  int access_accept_cfg = 0;      // the edge that took the request, whose status is that after the edge before
  int access_latency = 0;
  bit access_refused = 0;         // the last table or DP_STATUS access was refused

  // Runs as aligned and every access as made, for the build that checks the SRAM enables
  typedef struct {
    int start;
    int last;                     // last active cycle of a stopped run
    int reset_edge;               // edge at which rst_n ended the run
    bit jitter;
    int delay;
  } run_span;
  run_span run_spans [$];

  typedef struct {
    int raise_edge;
    int ack_edge;
    logic [15:0] address;
    bit write;
    bit served;                   // expected to reach the data path and be performed
    logic [31:0] data;            // written, or read back
  } access_entry;
  access_entry access_log [$];
  bit access_served = 0;

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if (cfg_ack === 1'b1) begin
        acknowledges++;
        if (previous_ack) fail("cfg_ack high for more than one cfg_clk cycle");
        if (acknowledges > requests_raised) fail("cfg_ack without a request");
      end else if (cfg_ack !== 1'b0) begin
        fail("cfg_ack unknown");
      end else if (cfg_rdata !== '0) begin
        fail($sformatf("cfg_rdata 0x%08h without cfg_ack", cfg_rdata));
      end
    end
    previous_ack = cfg_ack === 1'b1;
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input int limit,
                        output logic [31:0] value);
    int start;
    int latency;
    @(negedge cfg_clk);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    requests_raised++;
    start = cfg_edge;
    access_raise_edge = edge_count;
    latency = 0;
    do begin
      @(negedge cfg_clk);
      latency = cfg_edge - start;
    end while (cfg_ack !== 1'b1 && latency < 100);
    value = cfg_rdata;
    access_ack_edge = edge_count;
    access_ack_cfg = cfg_edge;

    // A request raised in the register reset waits for the port, and its limit counts from there
    access_accept_cfg = start + 1;
    while (access_accept_cfg < cfg_edge && port_in_reset(access_accept_cfg)) access_accept_cfg++;
    latency = cfg_edge - access_accept_cfg + 1;
    access_latency = latency;
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for %s 0x%04h", write ? "write" : "read", address));
    else if (latency > limit)
      fail($sformatf("%s 0x%04h acknowledged after %0d cfg_clk cycles, limit %0d", write ? "write" : "read",
                     address, latency, limit));
    access_log.push_back('{access_raise_edge, access_ack_edge, address, write, access_served, write ? data : value});
    access_served = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  endtask

  function automatic bit is_configuration(logic [15:0] address);
    return address >= UI_PERIOD && address <= JITTER && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_table(logic [15:0] address);
    return address[1:0] == 2'b00 && (address >= COEFFICIENTS && address < COEFFICIENTS + 16'h0800 ||
                                     address >= JITTER_TABLE && address < JITTER_TABLE + 16'h0400);
  endfunction

  function automatic logic [31:0] stored_value(logic [15:0] address, logic [31:0] data);
    case (address)
      UI_PERIOD: return {12'h000, data[19:0]};
      PHASE_START: return {10'h000, data[21:0]};
      LOOP_GAIN: return {8'h00, data[23:16], 4'h0, data[11:0]};
      INT_START: return {16'h0000, data[15:0]};
      LOOP_DELAY: return data[4:0] > 16 ? 32'd16 : {27'h0, data[4:0]};
      RECORD_DELAY: return data[8:0] > 256 ? 32'd256 : {23'h0, data[8:0]};
      JITTER: return {23'h0, data[8:0]};
      default: return data;
    endcase
  endfunction

  // STATUS MODEL
  // The port's own reset holds from cfg_clk edge k when cfg_rst_n was low at k, k-1 or k-2
  function automatic bit port_in_reset(int k);
    for (int j = k - 2; j <= k; j++) if (j < 0 || cfg_reset_low[j]) return 1;
    return 0;
  endfunction

  // STATUS after cfg_clk edge k reads RUNNING = 0 and DP_RESET = 1 up to the third edge after
  // cfg_rst_n rises
  function automatic bit status_cleared(int k);
    for (int j = k - 3; j <= k; j++) if (j < 0 || cfg_reset_low[j]) return 1;
    return 0;
  endfunction

  // The data path reports its reset after sclk edge e when rst_n was low at e, e-1 or e-2. Its
  // release may come one sclk edge later, where the reset synchronizer takes the third edge.
  function automatic bit reported_reset(int e, int hold);
    for (int j = e - hold; j <= e; j++) if (j < 0 || history.reset_low[j]) return 1;
    return 0;
  endfunction

  // DP_RESET after cfg_clk edge k: 1, 0, or -1 where either value is allowed
  function automatic int status_reset(int k);
    int e;
    if (status_cleared(k)) return 1;
    e = sclk_before_cfg[k - 1];
    if (reported_reset(e, 2) == reported_reset(e, 3)) return reported_reset(e, 2);
    return -1;
  endfunction

  // Outcome of a table or DP_STATUS access taken at cfg_clk edge k, with busy the data path's
  // state when it was raised: 1 refused at the port, 0 served, -1 either, 2 refused by the data path
  function automatic int remote_outcome(int k, bit busy);
    int state;
    if (busy) return 1;
    state = status_reset(k - 1);
    if (state == 0 && reported_reset(sclk_before_cfg[k], 0)) return 2;
    return state;
  endfunction

  // Checks the outcome of the last table or DP_STATUS access against the model, and returns 1
  // when it was refused. A refusal at the port acknowledges at the edge that takes the request.
  function automatic bit remote_refused(logic [15:0] address, bit busy, logic [31:0] value);
    int expected;
    bit refused;
    expected = remote_outcome(access_accept_cfg, busy);
    refused = expected != 0 && !(expected < 0 && access_latency > 1);
    if (expected == 1 && access_latency > LOCAL_LIMIT)
      fail($sformatf("access 0x%04h acknowledged after %0d cfg_clk cycles, refused with limit %0d", address,
                     access_latency, LOCAL_LIMIT));
    if (expected < 0)
      $display("access 0x%04h taken at cfg_clk edge %0d as DP_RESET may clear: %s", address, access_accept_cfg,
               refused ? "refused" : "served");
    if (refused && value !== '0) fail($sformatf("refused access 0x%04h returned 0x%08h", address, value));
    if (refused) expect_refused = 1;
    access_log[$].served = !refused && address != DP_STATUS;
    access_refused = refused;
    return refused;
  endfunction

  function automatic bit data_path_busy();
    return run_bit || current != null;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    int j;
    int f;
    bit busy;
    if (address == CTRL) begin
      access(1, address, data, LOCAL_LIMIT, value);
      if (run_bit && !data[0]) begin
        stopping = 1;
        stop_lower = sclk_before_cfg[access_accept_cfg];
        stop_upper = sclk_before_cfg[access_accept_cfg] + DRAIN_MARGIN;
      end
      if (!run_bit && data[0]) begin
        start_lower = sclk_before_cfg[access_accept_cfg];
        start_upper = (current != null ? 1 << 30 : sclk_before_cfg[access_accept_cfg] + DRAIN_MARGIN + 4 +
                       (reset_request ? 1 << 20 : 0));
        running_zero_from = 1 << 30;
        run_clear_idle = 1 << 30;
      end
      if (run_bit && !data[0] && current == null) run_clear_idle = edge_count;
      run_bit = data[0];
    end else if (address == STATUS) begin
      access(1, address, data, LOCAL_LIMIT, value);
      if (data[2]) expect_refused = 0;
      if (data[3]) expect_address_error = 0;
    end else if (is_configuration(address)) begin
      access(1, address, data, LOCAL_LIMIT, value);
      if (data_path_busy()) expect_refused = 1;
      else registers[address] = stored_value(address, data);
    end else if (is_table(address)) begin
      busy = data_path_busy();
      access(1, address, data, CROSSING_LIMIT, value);
      if (!remote_refused(address, busy, value)) begin
        if (address < JITTER_TABLE) begin
          j = (address - COEFFICIENTS) >> 8;
          f = (address >> 2) & 63;
          for (int t = 0; t < TAPS; t++) coefficient[j][f][t] = int'($signed(data[7 * t +: 7]));
        end else begin
          jitter_words[(address - JITTER_TABLE) >> 2] = data;
        end
      end
    end else begin
      access(1, address, data, LOCAL_LIMIT, value);
      expect_address_error = 1;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] expected;
    int state;
    int sampled;
    bit busy;
    if (address == CTRL) begin
      access(0, address, 0, LOCAL_LIMIT, value);
      if (value !== {31'h0, run_bit}) fail($sformatf("CTRL read 0x%08h, expected %0d", value, run_bit));
    end else if (address == STATUS) begin
      access(0, address, 0, LOCAL_LIMIT, value);
      sampled = access_accept_cfg - 1;
      state = status_reset(sampled);
      if (value[31:4] !== '0) fail($sformatf("STATUS read 0x%08h with reserved bits set", value));
      if (value[2] !== expect_refused) fail($sformatf("STATUS REFUSED read %b, expected %b", value[2], expect_refused));
      if (value[3] !== expect_address_error)
        fail($sformatf("STATUS ADDR_ERROR read %b, expected %b", value[3], expect_address_error));
      if (state >= 0 && value[1] !== state[0])
        fail($sformatf("STATUS DP_RESET read %b, expected %0d after cfg_clk edge %0d", value[1], state, sampled));
      if (status_cleared(sampled) && value[0] !== 1'b0)
        fail($sformatf("STATUS RUNNING read %b after cfg_clk edge %0d, within three edges of cfg_rst_n", value[0],
                       sampled));
      if (value[0] === 1'b0 && current != null && !status_cleared(sampled)) running_zero_edge = access_ack_edge;
      if (state == 1 && !status_cleared(sampled) && value[0] !== 1'b0)
        fail($sformatf("STATUS RUNNING read %b after cfg_clk edge %0d, where DP_RESET reads 1", value[0], sampled));
      if (value[0] === 1'b1 && current == null && !run_bit && state == 0 && run_clear_idle > last_run_end &&
          access_raise_edge - run_clear_idle > 200)
        fail($sformatf("STATUS RUNNING read 1 over 200 sclk edges after RUN cleared at edge %0d with no record",
                       run_clear_idle));
      if (value[0] === 1'b1 && current == null && !run_bit && sampled >= running_zero_from)
        fail($sformatf("STATUS RUNNING read 1 after cfg_clk edge %0d, the fourth after the last record left at edge %0d",
                       sampled, last_run_end));
    end else if (is_configuration(address)) begin
      access(0, address, 0, LOCAL_LIMIT, value);
      if (value !== registers[address])
        fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h", address, value, registers[address]));
    end else if (is_table(address) || address == DP_STATUS) begin
      busy = data_path_busy();
      access(0, address, 0, CROSSING_LIMIT, value);
      if (!remote_refused(address, busy, value)) begin
        if (address >= JITTER_TABLE) begin
          expected = jitter_words[(address - JITTER_TABLE) >> 2];
          if (value !== expected) fail($sformatf("jitter word 0x%04h read 0x%08h, expected 0x%08h", address, value,
                                                 expected));
        end else if (address >= COEFFICIENTS) begin
          check_coefficient(address, value);
        end
      end
    end else begin
      access(0, address, 0, LOCAL_LIMIT, value);
      expect_address_error = 1;
      if (value !== '0) fail($sformatf("read of unused address 0x%04h returned 0x%08h", address, value));
    end
  endtask

  function automatic void check_coefficient(logic [15:0] address, logic [31:0] value);
    logic [31:0] expected;
    expected = '0;
    for (int t = 0; t < TAPS; t++)
      expected[7 * t +: 7] = coefficient[(address - COEFFICIENTS) >> 8][(address >> 2) & 63][t][6:0];
    if (value !== expected)
      fail($sformatf("coefficient word 0x%04h read 0x%08h, expected 0x%08h", address, value, expected));
  endfunction

  task automatic check_status();
    logic [31:0] value;
    read_register(STATUS, value);
  endtask

  task automatic check_dp_status();
    logic [31:0] value;
    int slips;
    read_register(DP_STATUS, value);
    if (last_run_records < 0) return;
    slips = last_run_slips > 65535 ? 65535 : last_run_slips;
    if (value[15:0] !== 16'(last_run_records))
      fail($sformatf("DP_STATUS records read %0d, expected %0d", value[15:0], last_run_records));
    if (value[31:16] !== 16'(slips))
      fail($sformatf("DP_STATUS slips read %0d, expected %0d", value[31:16], slips));
  endtask

  // SEQUENCING HELPERS
  task automatic wait_sclk(int count);
    repeat (count) @(posedge sclk);
    #(sclk_period / 4.0);
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  task automatic wait_records(int count, int timeout);
    int target;
    int deadline;
    target = records_checked + count;
    deadline = edge_count + timeout;
    while (records_checked < target && edge_count < deadline) wait_sclk(1);
    if (records_checked < target)
      fail($sformatf("only %0d of %0d records within %0d sclk cycles", count - (target - records_checked), count,
                     timeout));
  endtask

  task automatic wait_run_end(int timeout);
    int deadline;
    deadline = edge_count + timeout;
    while (current != null && edge_count < deadline) wait_sclk(1);
    if (current != null) fail($sformatf("run still presenting records after %0d sclk cycles", timeout));
    if (running_check_due) check_running_fall();
  endtask

  // True once the cfg_clk negedge after edge k has passed, so that a request raised now is taken
  // after edge k + 1 at the earliest
  function automatic bit negedge_passed(int k);
    return cfg_edge > k || cfg_edge == k && cfg_clk === 1'b0;
  endfunction

  // RUNNING after the last record left at sclk edge leave_edge. A STATUS read returns RUNNING as it
  // stood after the cfg_clk edge before the one that accepts it, so reads raised after edges c1 and
  // c4 (the first and fourth edges after the record left) sample exactly those edges. RUNNING must
  // hold 1 after c1 and 0 after c4, unless RUN was set again and the next run follows at once.
  task automatic check_running_fall();
    logic [31:0] value;
    int first;
    running_check_due = 0;
    first = cfg_before_sclk[leave_edge] + 1;
    if (cfg_rst_n !== 1'b1 || first < cfg_reset_release + RUNNING_SETTLE) begin
      $display("RUNNING after the run's last record: register port in reset until cfg_clk edge %0d, not checked",
               cfg_reset_release + RUNNING_SETTLE);
      return;
    end
    if (negedge_passed(first)) begin
      fail($sformatf("RUNNING check reached the register port after cfg_clk edge %0d", first));
      return;
    end
    while (!negedge_passed(first - 1)) @(negedge cfg_clk);
    read_register(STATUS, value);
    if (access_ack_cfg - 1 != first)
      fail($sformatf("STATUS read sampled cfg_clk edge %0d, wanted %0d", access_ack_cfg - 1, first));
    else if (value[0] !== 1'b1)
      fail($sformatf("RUNNING was 0 at the first cfg_clk edge after the last record left at sclk edge %0d",
                     leave_edge));
    if (leave_restart) return;
    while (!negedge_passed(first + 2)) @(negedge cfg_clk);
    read_register(STATUS, value);
    if (access_ack_cfg - 1 != first + 3)
      fail($sformatf("STATUS read sampled cfg_clk edge %0d, wanted %0d", access_ack_cfg - 1, first + 3));
    else if (value[0] !== 1'b0)
      fail("RUNNING still 1 at the fourth cfg_clk edge after the last record left");
    running_checks++;
  endtask

  // Poll STATUS until RUNNING falls.
  task automatic wait_idle();
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      read_register(STATUS, value);
      reads++;
    end while (value[0] !== 1'b0 && reads < 400);
    if (value[0] !== 1'b0) fail("RUNNING never fell");
    if (current != null) fail("RUNNING fell before the last record was presented");
  endtask

  task automatic stop_run();
    write_register(CTRL, 0);
    wait_run_end(4 * (registers[RECORD_DELAY] + 12) + 64);
    wait_idle();
  endtask

  task automatic schedule_sync(int e);
    sync_at[e] = 1;
  endtask

  task automatic data_reset(bit level_low);
    reset_request = level_low;
    wait_sclk(1);
    if (level_low) begin
      reset_fall_edge = edge_count;
      if (current != null) run_spans[$].reset_edge = edge_count;
      current = null;
      stopping = 0;
      last_run_records = -1;
    end else begin
      reset_rise_edge = edge_count;
      if (!run_bit) running_zero_from = cfg_edge;
      start_lower = edge_count;
      start_upper = edge_count + 16 + (run_bit ? 0 : 1 << 20);
    end
  endtask

  task automatic register_reset(int cycles);
    @(negedge cfg_clk);
    register_reset_now(cycles);
  endtask

  // cfg_rst_n falls at once, wherever the sclk and cfg_clk edges are, and rises at a cfg_clk negedge.
  // The stop's bound counts from the fall, because the specification leaves open at which cfg_clk
  // edge of the reset RUN clears.
  task automatic register_reset_now(int cycles);
    int fall_cfg;
    fall_cfg = cfg_edge;
    cfg_rst_n = 0;
    if (run_bit) begin
      stopping = 1;
      stop_lower = 1 << 30;
      stop_upper = edge_count + DRAIN_MARGIN;
      if (current == null) run_clear_idle = edge_count;
    end
    run_bit = 0;
    expect_refused = 0;
    expect_address_error = 0;
    reset_registers();
    // RUN clears at a cfg_clk edge at the earliest, so records begun before the next one are due
    @(negedge cfg_clk);
    if (stopping) stop_lower = sclk_before_cfg[fall_cfg + 1];
    repeat (cycles - 1) @(negedge cfg_clk);
    cfg_rst_n = 1;
    cfg_reset_release = cfg_edge;
  endtask

  function automatic void reset_registers();
    registers[UI_PERIOD] = 32'h0004_0000;
    registers[PHASE_START] = 32'h0;
    registers[LOOP_GAIN] = 32'h0002_0200;
    registers[INT_START] = 32'h0;
    registers[LOOP_DELAY] = 32'h0;
    registers[RECORD_DELAY] = 32'h0;
    registers[JITTER] = 32'h0;
  endfunction

  // SET-UP
  task automatic load_coefficients();
    int taps [TAPS];
    logic [27:0] word;
    for (int j = 0; j < INTERPOLATORS; j++)
      for (int f = 0; f < PHASES; f++) begin
        lagrange_taps(j, f, taps);
        word = pack_taps(taps);
        write_register(COEFFICIENTS + 16'(256 * j + 4 * f), {4'(j + f), word});
      end
  endtask

  // Peak of amplitude_ui / 2 UIs; bits 31:20 carry junk that the data path must ignore.
  task automatic load_jitter(real amplitude_ui);
    real peak;
    int value;
    peak = amplitude_ui / 2.0 * registers[UI_PERIOD];
    for (int w = 0; w < 256; w++) begin
      value = $rtoi($floor(peak * $sin(2.0 * 3.14159265358979 * w / 256.0) + 0.5));
      write_register(JITTER_TABLE + 16'(4 * w), {12'(w * 37 + 5), value[19:0]});
      // A pause of one cfg_clk cycle now and then moves the writes to the other hclk phase,
      // so that some of them wait for the jitter table's clock
      if (w % 64 == 63) wait_cfg(1);
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    read_register(CTRL, value);
    for (logic [15:0] address = UI_PERIOD; address <= JITTER; address += 4) read_register(address, value);
  endtask

  task automatic configure(logic [31:0] period, logic [31:0] phase, int proportional, int integral,
                           int integrator, int loop_delay, int record_delay, logic [31:0] jitter);
    write_register(UI_PERIOD, period);
    write_register(PHASE_START, phase);
    write_register(LOOP_GAIN, {8'h00, 8'(integral), 4'h0, 12'(proportional)});
    write_register(INT_START, integrator);
    write_register(LOOP_DELAY, loop_delay);
    write_register(RECORD_DELAY, record_delay);
    write_register(JITTER, jitter);
  endtask

  task automatic bring_up();
    logic [31:0] value;
    wait_cfg(1);
    cfg_rst_n = 0;
    reset_request = 1;
    wait_sclk(2);
    schedule_sync(edge_count + 3);
    wait_cfg(6);
    cfg_rst_n = 1;
    cfg_reset_release = cfg_edge;
    wait_cfg(3);
    cfg_checking = 1;
    reset_registers();
    check_status();
    check_reset_values();
    data_reset(0);
    wait_cfg(6);
    check_status();
    load_coefficients();
  endtask

  // PRBS sender, offset from the programmed UI, with a UI boundary at sample time first_boundary
  task automatic prbs_source(real unit_interval_samples, real offset_ppm, real first_boundary = -64.0);
    source.unit_interval = unit_interval_samples * (1.0 + offset_ppm * 1e-6);
    source.start_time = first_boundary;
    source.triangle = 0;
  endtask

  function automatic real period_samples(logic [31:0] period);
    return real'(period) / 65536.0;
  endfunction

  // TESTS
  task automatic test_workload();
    int measured;
    real rate;
    prbs_source(4.0, 100.0);
    configure(32'h0004_0000, 32'h0003_4000, 4095, 16, 200, 1, 32, 32'h0000_0101);
    load_jitter(1.1);
    write_register(CTRL, 1);
    wait_records(1, 600);
    wait_records(16, 200);
    window_first = edge_count;
    window_uis = 0;
    measured = records_checked;
    wait_records(2000, 9000);
    window_last = edge_count;
    rate = real'(window_uis) / real'(4 * (records_checked - measured));
    $display("FIGURE ui_per_sclk %0.4f", rate);
    if (rate < 3.99) fail($sformatf("%0.4f UIs per sclk cycle, at least 3.99 expected", rate));
    stop_run();
    check_dp_status();
  endtask

  task automatic test_low_rate();
    int slips;
    // 6.4 samples per UI with the loop tracking a frequency offset
    prbs_source(6.4, 150.0);
    configure(32'h0006_6666, 32'h0004_8000, 1024, 4, 0, 3, 5, 32'h0);
    write_register(CTRL, 1);
    wait_records(400, 2400);
    stop_run();
    check_dp_status();

    // 5.3 samples per UI from a negative start phase, with jitter injected
    prbs_source(5.3, -80.0);
    configure(32'h0005_4CCD, 32'h003D_8000, 2048, 8, -100, 0, 9, 32'h0000_0103);
    load_jitter(0.4);
    write_register(CTRL, 1);
    wait_records(400, 2400);
    stop_run();
    check_dp_status();

    // 8.0 samples per UI, one or two slots a cycle
    prbs_source(8.0, 0.0);
    configure(32'h0008_0000, 32'h000F_8000, 512, 2, 0, 0, 1, 32'h0);
    write_register(CTRL, 1);
    wait_records(200, 1200);
    stop_run();
    check_dp_status();

    // negative integrator start: the sampling phase walks back and slips
    prbs_source(4.0, 0.0);
    configure(32'h0004_0000, 32'h0003_4000, 0, 0, -20000, 0, 2, 32'h0);
    write_register(CTRL, 1);
    wait_records(300, 1600);
    stop_run();
    check_dp_status();
    if (slip_records == 0) fail("no record carried a slip");

    // base on the slip limit, then one phase unit below it
    // The base holds at exactly -8.0 until the integrator's first step of -1, which slips once and
    // leaves the base near -4.0 for the rest of the run.
    slips = slip_records;
    prbs_source(4.0, 0.0);
    configure(32'h0004_0000, 32'h0038_0000, 0, 0, -1, 0, 2, 32'h0);
    write_register(CTRL, 1);
    wait_records(60, 800);
    stop_run();
    check_dp_status();
    if (slip_records - slips != 1)
      fail($sformatf("%0d records slipped from a base of -8.0 samples and one step of -1, 1 expected",
                     slip_records - slips));

    // edge taps of slot 2 in the previous cycle
    // At a base of -7.25 the edge of slot 2 sits at -1.25. The sender's UI boundaries are put on the
    // edge positions, so those samples stay near zero and their decisions can turn.
    prbs_source(4.0, 0.0, -61.25);
    configure(32'h0004_0000, 32'h0038_C000, 0, 0, 0, 0, 2, 32'h0);
    write_register(CTRL, 1);
    wait_records(100, 800);
    stop_run();
    check_dp_status();
  endtask

  task automatic test_div_sync();
    int phase;
    int pulse;
    int offset;
    int latency;
    prbs_source(4.5, 50.0);
    configure(32'h0004_8000, 32'h0003_8000, 512, 2, 0, 0, 0, 32'h0);
    write_register(CTRL, 1);
    wait_records(20, 400);

    // a pulse at each divider phase in turn
    for (int k = 0; k < 4; k++) begin
      offset = 3;
      phase = (history.counter[edge_count] + offset + 1) % 4;
      while (phase != k) begin
        offset++;
        phase = (history.counter[edge_count] + offset + 1) % 4;
      end
      pulse = edge_count + offset + 1;
      schedule_sync(pulse);
      wait_sclk(offset + 40);
      check_pulse(pulse, k, $sformatf("div_sync_phase%0d", k));
      wait_records(8, 100);
    end

    // a pulse right after rst_n, with RUN still set
    data_reset(1);
    wait_sclk(20);
    data_reset(0);
    pulse = edge_count + 3;
    if (history.counter[edge_count] >= 0 && (history.counter[edge_count] + 3) % 4 == 0) pulse++;
    schedule_sync(pulse);
    wait_sclk(60);
    check_pulse(pulse, history.counter[pulse], "div_sync_after_reset");
    wait_records(20, 200);
    stop_run();
    if (realigned_records < 3) fail($sformatf("%0d realigned records, at least 3 expected", realigned_records));
  endtask

  task automatic check_pulse(int pulse, int phase, string name);
    int record_cycle;
    if (history.counter[pulse] != phase)
      fail($sformatf("%s: divider phase %0d at the pulse, wanted %0d", name, history.counter[pulse], phase));
    if (!toggle_at.exists(pulse + 12)) fail($sformatf("%s: no qclk edge at sclk edge %0d, 12 after the pulse", name,
                                                       pulse + 12));
    for (int e = pulse + 1; e < pulse + 12; e++)
      if (toggle_at.exists(e) && e > pulse + 8)
        fail($sformatf("%s: qclk edge at sclk edge %0d, between the old and new phase", name, e));
    record_cycle = presented_at.exists(pulse) ? pulse : -1;
    for (int c = pulse; c < pulse + 8 && record_cycle < 0; c++) if (presented_at.exists(c)) record_cycle = c;
    if (record_cycle < 0) begin
      fail($sformatf("%s: no record begun within 8 cycles of the pulse at edge %0d", name, pulse));
      return;
    end
    $display("FIGURE %s_latency_sclk %0d", name, presented_at[record_cycle] - record_cycle);
    if (presented_at[record_cycle] - record_cycle != 4 * (registers[RECORD_DELAY] + 5))
      fail($sformatf("%s: record from cycle %0d presented %0d sclk edges later", name, record_cycle,
                     presented_at[record_cycle] - record_cycle));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [15:0] probe;
    prbs_source(4.0, 100.0);

    // register masks, limits and unused addresses
    write_register(PHASE_START, 32'hFFFF_FFFF);
    write_register(LOOP_GAIN, 32'hFFFF_FFFF);
    write_register(INT_START, 32'hFFFF_FFFF);
    write_register(JITTER, 32'hFFFF_FFFF);
    write_register(LOOP_DELAY, 17);
    write_register(RECORD_DELAY, 300);
    check_reset_values();
    write_register(LOOP_DELAY, 31);
    write_register(RECORD_DELAY, 511);
    check_reset_values();
    read_register(16'h0028, value);
    write_register(16'h1800, 32'h1234);
    read_register(16'h2400, value);
    check_status();
    write_register(STATUS, 32'h8);
    check_status();

    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 4, 32'h0);
    write_register(CTRL, 1);
    wait_records(40, 600);

    // table and DP_STATUS accesses while running
    probe = COEFFICIENTS + 16'h0040;
    write_register(probe, 32'h0);
    check_status();
    read_register(DP_STATUS, value);
    read_register(probe, value);
    write_register(UI_PERIOD, 32'h0005_0000);
    check_status();
    write_register(STATUS, 32'h4);
    check_status();
    wait_records(20, 200);

    // rst_n alone in mid-traffic
    data_reset(1);
    wait_cfg(4);
    check_status();
    read_register(probe, value);
    read_register(DP_STATUS, value);
    read_register(CTRL, value);
    write_register(STATUS, 32'h4);
    wait_cfg(4);
    data_reset(0);
    @(posedge cfg_clk);
    read_register(probe, value);
    wait_cfg(4);
    check_status();
    write_register(STATUS, 32'h4);
    wait_records(30, 600);

    // cfg_rst_n alone in mid-traffic, with a table read raised during it
    // The port takes the held read at the third edge after the reset, where DP_RESET still reads 1.
    fork
      register_reset(8);
      begin
        wait_cfg(3);
        read_register(probe, value);
      end
    join
    if (access_ack_cfg - reset_rise_cfg_edge() > 2 + CROSSING_LIMIT)
      fail("table read held over cfg_rst_n acknowledged late");
    $display("table read held over cfg_rst_n: taken at cfg_clk edge %0d, %0d after the reset, %s",
             access_accept_cfg, access_accept_cfg - reset_rise_cfg_edge(), access_refused ? "refused" : "served");
    wait_run_end(200);
    wait_idle();
    check_reset_values();
    check_dp_status();

    // STATUS at the last edge that the register reset clears, and after it
    write_register(STATUS, 32'h4);
    register_reset(3);
    wait_cfg(2);
    check_status();
    check_status();

    // RUN set in the first cycle after cfg_rst_n
    register_reset(5);
    write_register(CTRL, 1);
    if (access_ack_cfg - cfg_reset_release > 2 + LOCAL_LIMIT) fail("RUN write after cfg_rst_n acknowledged late");
    start_upper = edge_count + 64;
    wait_records(40, 400);
    stop_run();
    check_dp_status();

    // table access in the first cycle after rst_n, with RUN clear
    data_reset(1);
    wait_cfg(4);
    read_register(JITTER_TABLE, value);
    read_register(DP_STATUS, value);
    check_status();
    write_register(STATUS, 32'h4);
    data_reset(0);
    @(posedge cfg_clk);
    read_register(probe, value);
    if (!expect_refused) fail("table read in the first cycle after rst_n was not refused");
    check_status();
    write_register(STATUS, 32'h4);

    // RUN set right after rst_n
    write_register(CTRL, 1);
    start_upper = edge_count + 64;
    wait_records(20, 400);
    stop_run();
    check_dp_status();

    // the refused table write left no trace
    read_register(probe, value);
    check_status();
  endtask

  function automatic int reset_rise_cfg_edge();
    return cfg_reset_release;
  endfunction

  // A dip of one UI under slot 1 gives the only votes of a quiet triangle input. The first cycle
  // whose samples differ from a model that ignores those votes gives the loop latency.
  task automatic measure_loop_latency(string name, output int smallest, output int largest);
    int dip_cycle;
    int vote_cycle;
    int changed;
    int first_sample;
    int parity;
    longint base;
    smallest = 1 << 30;
    largest = -1;
    for (int trial = 0; trial < 2; trial++) begin
      current.advance(edge_count);
      base = current.base;

      // the two trials put the vote on either side of an hclk edge
      parity = edge_count;
      while (parity > 0 && !history.hclk[parity]) parity--;
      dip_cycle = edge_count + 40;
      if ((dip_cycle + 9 + trial - parity) % 2 != 0) dip_cycle++;
      first_sample = 16 * dip_cycle + int'((base + SAMPLE) >>> 16) + 1;
      source.dip_start = first_sample;
      source.dip_length = 4;
      reference = configured_model();
      reference.ignore_votes_from = dip_cycle - 8;
      reference.start(current.start_cycle);
      wait_sclk(4 * (registers[RECORD_DELAY] + 6) + 2 * 2 * registers[LOOP_DELAY] + 120);
      reference.advance(edge_count);
      vote_cycle = -1;
      for (int c = dip_cycle - 8; c < dip_cycle + 8 && vote_cycle < 0; c++)
        if (current.cycles.exists(c) && current.cycles[c].voted) vote_cycle = c;
      changed = -1;
      for (int c = dip_cycle - 8; c < edge_count - 4 * (registers[RECORD_DELAY] + 6) && changed < 0; c++)
        if (observed_samples.exists(c) && reference.cycles.exists(c) &&
            observed_samples[c] !== reference.cycles[c].sample)
          changed = c;
      if (vote_cycle < 0 || changed < 0) begin
        fail($sformatf("%s: dip at cycle %0d gave vote cycle %0d and first changed cycle %0d", name, dip_cycle,
                       vote_cycle, changed));
      end else begin
        $display("%s: vote in cycle %0d first changes the samples of cycle %0d", name, vote_cycle, changed);
        if (changed + 2 - vote_cycle < smallest) smallest = changed + 2 - vote_cycle;
        if (changed + 2 - vote_cycle > largest) largest = changed + 2 - vote_cycle;
      end
      source.dip_start = -1;
    end
  endtask

  task automatic test_delays();
    int smallest;
    int largest;
    // record delay 0 and loop delay 0
    prbs_source(4.0, 0.0);
    configure(32'h0004_0000, 32'h0003_4000, 4095, 0, 0, 0, 0, 32'h0);
    write_register(CTRL, 1);
    wait_records(1, 400);
    $display("FIGURE record_latency_qclk %0d", start_latency_qclk);
    wait_records(40, 400);
    source.triangle = 1;
    wait_records(30, 300);
    measure_loop_latency("loop delay 0", smallest, largest);
    $display("FIGURE loop_latency_sclk_min %0d", smallest);
    $display("FIGURE loop_latency_sclk_max %0d", largest);
    $display("FIGURE loop_latency_sclk_model_max %0d", current.latency_max);
    if (largest > 15 || current.latency_max > 15 || current.latency_min < 14)
      fail($sformatf("loop latency %0d to %0d sclk edges at loop delay 0 (model %0d to %0d)", smallest, largest,
                     current.latency_min, current.latency_max));
    stop_run();
    check_dp_status();

    // record delay 256 and loop delay 16
    source.triangle = 0;
    configure(32'h0004_0000, 32'h0003_4000, 4095, 0, 0, 16, 256, 32'h0);
    write_register(CTRL, 1);
    wait_records(1, 1400);
    $display("FIGURE record_latency_qclk_delay256 %0d", start_latency_qclk);
    wait_records(40, 400);
    source.triangle = 1;
    wait_records(30, 300);
    measure_loop_latency("loop delay 16", smallest, largest);
    $display("FIGURE loop_latency_sclk_delay16_min %0d", smallest);
    $display("FIGURE loop_latency_sclk_delay16_max %0d", largest);
    if (largest > 47 || smallest < 46)
      fail($sformatf("loop latency %0d to %0d sclk edges at loop delay 16", smallest, largest));
    stop_run();
    check_dp_status();
  endtask

  task automatic test_reset_phase();
    int release_edge;
    prbs_source(4.0, 100.0);
    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 2, 32'h0);
    write_register(CTRL, 1);
    wait_records(20, 400);
    for (int k = 0; k < 4; k++) begin
      data_reset(1);
      wait_sclk(12);
      // release so that the first edge with rst_n high has divider phase k
      while ((history.counter[edge_count] + 1) % 4 != k) wait_sclk(1);
      data_reset(0);
      release_edge = edge_count;
      wait_records(1, 200);
      $display("FIGURE reset_release_phase%0d_record_latency_qclk %0d", k, start_latency_qclk);
      $display("reset released at edge %0d (phase %0d), run from cycle %0d", release_edge, history.counter[release_edge],
               run_start_cycle);
      wait_records(12, 200);
    end
    stop_run();
    check_dp_status();
  endtask

  task automatic test_config_in_reset();
    logic [31:0] value;
    prbs_source(4.0, 100.0);
    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 3, 32'h0);
    write_register(CTRL, 1);
    wait_records(20, 400);
    data_reset(1);
    wait_cfg(4);
    write_register(UI_PERIOD, 32'h0006_0000);
    write_register(RECORD_DELAY, 7);
    write_register(PHASE_START, 32'h0);
    check_status();
    check_reset_values();
    wait_cfg(2);
    data_reset(0);
    wait_records(60, 600);
    stop_run();
    check_dp_status();
    write_register(STATUS, 32'h4);
    check_status();
  endtask

  task automatic test_table_after_run();
    logic [31:0] value;
    logic [15:0] probe;
    int read_phases [7] = '{0, 11, 21, 32, 43, 54, 63};
    prbs_source(4.0, 100.0);
    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 1, 32'h0);
    // word 16 of table 0 serves slot 0 at the start phase of 3.25 samples
    probe = COEFFICIENTS + 16'(4 * 16);
    write_register(CTRL, 1);
    write_register(probe, 32'h0);
    check_status();
    wait_records(100, 800);
    stop_run();
    check_dp_status();
    read_register(probe, value);
    write_register(STATUS, 32'h4);
    check_status();

    // every table read back at phases spread over its words
    for (int j = 0; j < INTERPOLATORS; j++)
      foreach (read_phases[k]) read_register(COEFFICIENTS + 16'(256 * j + 4 * read_phases[k]), value);
    check_status();
    check_tables_apart();
  endtask

  // A coefficient access and a jitter access share the word field of the request, so word f of
  // table j and jitter word 64 * (j % 4) + f see the same address bits. Each write must leave the
  // other table's word as it was.
  task automatic check_tables_apart();
    logic [31:0] value;
    logic [15:0] coefficient_address;
    logic [15:0] jitter_address;
    int taps [TAPS];
    coefficient_address = COEFFICIENTS + 16'(256 * 5 + 4 * 9);
    jitter_address = JITTER_TABLE + 16'(4 * (64 + 9));
    write_register(jitter_address, 32'hA5C3_0F96);
    read_register(coefficient_address, value);
    lagrange_taps(5, 9, taps);
    write_register(coefficient_address, {4'hF, pack_taps(taps)});
    read_register(jitter_address, value);
  endtask

  task automatic test_restart_drain();
    logic [31:0] value;
    int first_run;
    int end_edge;
    prbs_source(4.0, 100.0);
    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 256, 32'h0);
    write_register(CTRL, 1);
    wait_records(1, 1400);
    wait_records(60, 400);
    first_run = run_count;

    // clear and set RUN again while the full delay line drains
    write_register(CTRL, 0);
    write_register(CTRL, 1);
    check_status();
    wait_run_end(1400);
    end_edge = last_run_end;
    start_lower = end_edge;
    start_upper = end_edge + 24;
    wait_records(1, 1400);
    if (run_count != first_run + 1) fail("no second run after the drain");
    if (run_start_cycle < end_edge)
      fail($sformatf("second run began at cycle %0d, before the first drained at edge %0d", run_start_cycle, end_edge));
    wait_records(40, 400);
    stop_run();
    check_dp_status();
  endtask

  task automatic test_invalid_samples();
    prbs_source(4.0, 100.0);
    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 6, 32'h0);
    write_register(CTRL, 1);
    wait_records(10, 400);
    for (int k = 0; k < 40; k++) invalid_at[edge_count + 20 + 37 * k + (k % 4)] = 1;
    wait_records(420, 2400);
    stop_run();
    check_dp_status();
    if (invalid_records < 30) fail($sformatf("only %0d records flagged invalid", invalid_records));
  endtask

  // The access that follows raises its request at the next cfg_clk negedge, so every RUN write
  // found this way meets the divider at the same phase. A cfg_clk period of an even number of
  // sclk cycles meets two phases only, so the search gives up after 16 cycles.
  task automatic wait_divider_phase(int phase);
    int tries;
    tries = 0;
    do begin
      @(negedge cfg_clk);
      tries++;
    end while (history.counter[edge_count] != phase && tries < 16);
  endtask

  // RUN is set at a divider phase and cleared again by cfg_rst_n after delay sclk cycles. The
  // port clears RUN at its next cfg_clk edge, so the run's length moves in steps of a cfg_clk
  // period, and the divider phase of the write fills in between.
  task automatic pulse_run(int phase, int delay, output int records);
    int runs;
    int deadline;
    runs = run_count;
    wait_divider_phase(phase);
    write_register(CTRL, 1);
    wait_sclk(delay);
    register_reset_now(3);
    deadline = edge_count + 200;
    while (edge_count < deadline && !(run_count > runs && current == null)) wait_sclk(1);
    wait_run_end(200);
    wait_idle();
    records = run_count == runs ? 0 : last_run_records;
  endtask

  // The delay grows one cfg_clk period at a time, and each delay is tried at the four divider
  // phases, so the run's length passes through one record.
  task automatic single_record_run(inout int delay);
    int records;
    int step;
    step = $rtoi($ceil(cfg_period / sclk_period));
    for (int attempt = 0; attempt < 32; attempt++) begin
      pulse_run(attempt % 4, delay, records);
      if (records == 1) return;
      if (attempt % 4 == 3) delay += step;
    end
    fail("no RUN pulse gave a run of one record");
  endtask

  task automatic test_short_runs();
    int delay;
    prbs_source(4.0, 100.0);

    // run of one record, then rst_n
    delay = 0;
    single_record_run(delay);
    $display("RUN cleared %0d sclk cycles after its write gives a run of one record", delay);
    check_dp_status();
    data_reset(1);
    wait_sclk(12);
    data_reset(0);
    wait_sclk(80);
    check_status();

    // restart at another record delay
    // A long run leaves records in every delay-line entry. A run of one record at delay 0 comes next,
    // and the run at delay 256 after it must present none of the old entries.
    write_register(CTRL, 1);
    wait_records(280, 1600);
    stop_run();
    single_record_run(delay);
    write_register(RECORD_DELAY, 256);
    write_register(CTRL, 1);
    wait_records(1, 1400);
    wait_records(20, 200);
    stop_run();
    check_dp_status();
  endtask

  // The read is raised one cfg_clk cycle later after each release, so the first one served meets
  // the earliest cycle with DP_RESET clear. The access before each release reads another word,
  // and its data must not stand in for the probe's.
  task automatic test_access_after_reset();
    logic [31:0] value;
    logic [15:0] probe;
    logic [15:0] other;
    bit served;
    prbs_source(4.0, 100.0);
    probe = COEFFICIENTS + 16'h0010;
    other = COEFFICIENTS + 16'h0414;
    served = 0;
    for (int delay = 0; delay < 8 && !served; delay++) begin
      read_register(other, value);
      data_reset(1);
      wait_cfg(4);
      @(negedge cfg_clk);
      data_reset(0);
      wait_cfg(delay);
      read_register(probe, value);
      if (!access_refused) begin
        served = 1;
        $display("table read raised %0d cfg_clk cycles after rst_n served", delay + 1);
      end
      check_status();
      write_register(STATUS, 32'h4);
      wait_cfg(8);
    end
    if (!served) fail("no table read served after rst_n");

    // STATUS raised one cfg_clk cycle later after each fall of rst_n
    for (int delay = 0; delay < 4; delay++) begin
      data_reset(1);
      wait_cfg(delay);
      check_status();
      wait_cfg(4);
      data_reset(0);
      wait_cfg(6);
    end

    // STATUS after each rise of rst_n, which moves one sclk cycle at a time over a cfg_clk period.
    // Back-to-back reads sample every other cfg_clk edge, so each release is read at both parities.
    for (int delay = 0; delay < 2 * $rtoi($ceil(cfg_period / sclk_period)); delay++) begin
      data_reset(1);
      wait_cfg(4);
      wait_sclk(delay / 2);
      data_reset(0);
      if (delay % 2) wait_cfg(1);
      repeat (3) check_status();
      wait_cfg(2);
    end

    access_at_data_reset();
    read_after_register_reset();

    // a run after the last release
    read_register(other, value);
    read_register(probe, value);
    configure(32'h0004_0000, 32'h0003_4000, 1024, 4, 200, 0, 2, 32'h0);
    write_register(CTRL, 1);
    wait_records(30, 400);
    stop_run();
    check_dp_status();
  endtask

  // ACCESSES IN FLIGHT AT rst_n
  // rst_n falls a few sclk cycles after the port takes each request. The read must complete
  // refused with data 0, and the write may or may not have been performed.
  task automatic access_at_data_reset();
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [15:0] address;
    for (int write = 0; write < 2; write++) begin
      address = write ? COEFFICIENTS + 16'h0324 : COEFFICIENTS + 16'h0114;
      old_word = coefficient_word(address);
      new_word = old_word ^ 32'h0555_5555;
      fork
        access(write, address, new_word, CROSSING_LIMIT, value);
        begin
          wait (cfg_req === 1'b1);
          @(posedge cfg_clk);
          repeat (3 + write) @(posedge sclk);
          data_reset(1);
        end
      join
      if (reset_fall_edge > sclk_before_cfg[access_ack_cfg])
        fail($sformatf("%s 0x%04h acknowledged before rst_n fell at sclk edge %0d", write ? "write" : "read", address,
                       reset_fall_edge));
      if (value !== '0) fail($sformatf("access 0x%04h cut short by rst_n returned 0x%08h", address, value));
      expect_refused = 1;
      check_status();
      write_register(STATUS, 32'h4);
      wait_cfg(4);
      data_reset(0);
      wait_cfg(8);

      // either word may stand after the write
      if (write) begin
        access(0, address, 0, CROSSING_LIMIT, value);
        if (remote_refused(address, data_path_busy(), value)) fail("read-back after rst_n refused");
        else if (value === new_word) set_coefficient_word(address, new_word);
        else if (value !== old_word)
          fail($sformatf("word 0x%04h read 0x%08h after a write cut short by rst_n, neither 0x%08h nor 0x%08h",
                         address, value, old_word, new_word));
        $display("write 0x%04h cut short by rst_n: %s", address, value === new_word ? "performed" : "dropped");
      end
    end
  endtask

  function automatic logic [31:0] coefficient_word(logic [15:0] address);
    logic [31:0] word;
    word = '0;
    for (int t = 0; t < TAPS; t++)
      word[7 * t +: 7] = coefficient[(address - COEFFICIENTS) >> 8][(address >> 2) & 63][t][6:0];
    return word;
  endfunction

  function automatic void set_coefficient_word(logic [15:0] address, logic [31:0] word);
    for (int t = 0; t < TAPS; t++)
      coefficient[(address - COEFFICIENTS) >> 8][(address >> 2) & 63][t] = int'($signed(word[7 * t +: 7]));
  endfunction

  // READ AFTER A REGISTER RESET
  // cfg_rst_n also clears the data-path end of the handshake, which must then wait for a new
  // request. A read of another word comes first, and the read taken at the fifth cfg_clk edge
  // after cfg_rst_n rises, the first that can be served, must return its own word.
  task automatic read_after_register_reset();
    logic [31:0] value;
    logic [15:0] probe;
    logic [15:0] other;
    probe = COEFFICIENTS + 16'h0234;
    other = COEFFICIENTS + 16'h0608;

    // At 909 ps the cfg_clk edges meet sclk at two phases in turn, so the release edge takes each
    for (int parity = 0; parity < 2; parity++) begin
      read_register(other, value);
      while (cfg_edge % 2 != parity) wait_cfg(1);
      register_reset(3);
      wait_cfg(3);
      read_register(probe, value);
      if (access_refused || access_accept_cfg != cfg_reset_release + 5)
        fail($sformatf("read 0x%04h after cfg_rst_n taken at cfg_clk edge %0d (%s), not served at edge %0d", probe,
                       access_accept_cfg, access_refused ? "refused" : "served", cfg_reset_release + 5));
      check_status();
      wait_cfg(4);
    end
  endtask

  // WATCHDOG
  initial begin
    wait (started);
    #(400000.0);
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

  // MAIN SEQUENCE
  initial begin
    wait (started);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "low_rate": test_low_rate();
      "div_sync": test_div_sync();
      "resets": test_resets();
      "delays": test_delays();
      "reset_phase": test_reset_phase();
      "config_in_reset": test_config_in_reset();
      "table_after_run": test_table_after_run();
      "restart_drain": test_restart_drain();
      "invalid_samples": test_invalid_samples();
      "short_runs": test_short_runs();
      "access_after_reset": test_access_after_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (running_check_due) fail("RUNNING after the last run was not checked");
    -> test_done;
    wait_sclk(16);
    $display("%0d stops with RUNNING checked at the first and fourth cfg_clk edges", running_checks);
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d records compared in %0d runs", records_checked, run_count);
    if (records_checked == 0) fail("no record compared");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
