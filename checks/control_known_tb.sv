// Checks that the control outputs and the loop state are known after reset, from X.
`timescale 1ns/1ps

module control_known_tb;

  localparam real SCLK_NS = 1.0;
  localparam real CFG_NS = 10.0;
  localparam int  RUN_CYCLES = 400;    // sclk cycles with RUN set
  localparam int  MIN_RECORDS = 16;
  localparam int  ACK_LIMIT = 100;     // cfg_clk cycles
  localparam int  SHOWN_UNKNOWNS = 8;
  localparam int  MIN_IDLE_NS = 500;   // data path idle before RUN, SRAM enable check
  localparam int  MACROS = 17;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PHASE_START = 16'h000c;
  localparam logic [15:0] LOOP_GAIN = 16'h0010;
  localparam logic [15:0] INT_START = 16'h0014;
  localparam logic [15:0] LOOP_DELAY = 16'h0018;
  localparam logic [15:0] RECORD_DELAY = 16'h001c;
  localparam logic [15:0] JITTER = 16'h0020;
  localparam logic [15:0] DP_STATUS = 16'h0024;
  localparam logic [15:0] COEFFICIENTS = 16'h1000;

  // PORTS
  // Only the ports are driven, and every register of the design starts at X.
  logic         sclk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         div_sync = 1'b0;
  logic         smp_valid = 1'b1;
  logic [127:0] smp_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          rec_valid;
  wire  [255:0] rec_data;
  wire          rec_phase;
  wire  [7:0]   scan_out;

  bobwhite_cdr dut (
    .sclk      (sclk),
    .rst_n     (rst_n),
    .div_sync  (div_sync),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_phase (rec_phase),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SCLK_NS / 2) sclk = ~sclk;
  // The register clock may start late (+cfg_delay_ps=N), which moves the RUN crossing
  // against the sclk phases
  initial begin
    int cfg_delay_ps;
    if (!$value$plusargs("cfg_delay_ps=%d", cfg_delay_ps)) cfg_delay_ps = 0;
    #(cfg_delay_ps * 1ps);
    forever #(CFG_NS / 2) cfg_clk = ~cfg_clk;
  end

  // Random samples, new every cycle
  always @(negedge sclk) begin
    for (int i = 0; i < 4; i++) smp_data[32 * i +: 32] = $urandom;
  end

  // KNOWN VALUES
  bit checking;
  bit loop_loaded;
  logic previous_phase;
  int unknowns;
  int samples;
  int records;

  task automatic unknown(string name, logic [255:0] value);
    unknowns++;
    if (unknowns <= SHOWN_UNKNOWNS)
      $display("%t: %s is unknown (%0h)", $realtime, name, value);
  endtask

  always @(negedge sclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(rec_valid)) unknown("rec_valid", rec_valid);
      if ($isunknown(rec_phase)) unknown("rec_phase", rec_phase);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);
      // rec_phase toggles at every qclk edge, which presents a new record or none
      if (rec_phase !== previous_phase && rec_valid === 1'b1) records++;
      previous_phase = rec_phase;

      // LOOP STATE
      if ($isunknown(dut.u_loop.loop_running)) unknown("loop running", dut.u_loop.loop_running);
      if ($isunknown(dut.u_loop.integrator)) unknown("loop integrator", dut.u_loop.integrator);
      if ($isunknown(dut.u_loop.loop_step)) unknown("loop step", dut.u_loop.loop_step);
      if ($isunknown(dut.u_loop.early_delay)) unknown("loop early votes", dut.u_loop.early_delay);
      if ($isunknown(dut.u_loop.late_delay)) unknown("loop late votes", dut.u_loop.late_delay);
      if ($isunknown(dut.u_loop.jitter_address)) unknown("jitter address", dut.u_loop.jitter_address);
      if ($isunknown(dut.u_loop.jitter_previous)) unknown("jitter previous", dut.u_loop.jitter_previous);
      if ($isunknown(dut.u_loop.vote_early)) unknown("early vote count", dut.u_loop.vote_early);
      if ($isunknown(dut.u_loop.vote_late)) unknown("late vote count", dut.u_loop.vote_late);

      // The loop settings load at the first loop edge of a run and have no reset.
      if (dut.u_loop.loop_running === 1'b1) loop_loaded = 1;
      if (loop_loaded && $isunknown({dut.u_loop.kp, dut.u_loop.ki, dut.u_loop.delay, dut.u_loop.step,
                                     dut.u_loop.jitter_on}))
        unknown("loop settings", {dut.u_loop.kp, dut.u_loop.ki, dut.u_loop.delay, dut.u_loop.step,
                                  dut.u_loop.jitter_on});
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(cfg_ack)) unknown("cfg_ack", cfg_ack);
      if ($isunknown(cfg_rdata)) unknown("cfg_rdata", cfg_rdata);
    end
  end

  // SRAM ENABLES
  // Checked with +sram_enables only. The watch starts after the first sclk edge that sees
  // the data-path reset. The coefficient table enables are registers that take their reset
  // at that edge, so it is left out. Every hclk and qclk edge after it is checked.
  bit               check_enables;
  bit               reset_seen;
  realtime          reset_edge;
  realtime          reset_release;
  realtime          run_start;
  wire [MACROS-1:0] clock_a;
  wire [MACROS-1:0] clock_b;
  wire [MACROS-1:0] enable_a;             // ce_in or wen_in
  wire [MACROS-1:0] enable_b;             // we_in or ren_in
  string            macro_name[MACROS];
  string            pin_a[MACROS];
  string            pin_b[MACROS];
  int               pin_edges[MACROS][2];
  int               pin_unknowns[MACROS][2];
  realtime          pin_first[MACROS][2];
  int               enable_unknowns;
  int               enable_edges;
  bit               enable_failed;

  initial check_enables = $test$plusargs("sram_enables");

  always @(posedge dut.sclk_root) begin
    if (!reset_seen && dut.sclk_root === 1'b1 && dut.s_rst === 1'b1) begin
      reset_seen = 1;
      reset_edge = $realtime;
    end
  end

  always @(negedge dut.s_rst) begin
    if (reset_seen) reset_release = $realtime;
  end

  `define SRAM_PINS(index, path, first_clock, first, second_clock, second) \
    assign clock_a[index] = dut.path.first_clock; \
    assign clock_b[index] = dut.path.second_clock; \
    assign enable_a[index] = dut.path.first; \
    assign enable_b[index] = dut.path.second; \
    initial begin \
      macro_name[index] = `"dut.path`"; \
      pin_a[index] = `"first`"; \
      pin_b[index] = `"second`"; \
    end

  // Coefficient tables on sclk
  `SRAM_PINS(0, u_samples.u_interp_0.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(1, u_samples.u_interp_1.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(2, u_samples.u_interp_2.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(3, u_samples.u_interp_3.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(4, u_samples.u_interp_4.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(5, u_samples.u_interp_5.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(6, u_samples.u_interp_6.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)
  `SRAM_PINS(7, u_samples.u_interp_7.u_table.gen_macro.u_sram, clk, ce_in, clk, we_in)

  // Delay-line banks on qclk
  `SRAM_PINS(8, u_records.u_delay.u_bank_0.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(9, u_records.u_delay.u_bank_1.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(10, u_records.u_delay.u_bank_2.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(11, u_records.u_delay.u_bank_3.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(12, u_records.u_delay.u_bank_4.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(13, u_records.u_delay.u_bank_5.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(14, u_records.u_delay.u_bank_6.u_sram, wclk, wen_in, rclk, ren_in)
  `SRAM_PINS(15, u_records.u_delay.u_bank_7.u_sram, wclk, wen_in, rclk, ren_in)

  // Jitter table on hclk
  `SRAM_PINS(16, u_loop.u_jitter_table.u_sram, clk, ce_in, clk, we_in)

  `undef SRAM_PINS

  function automatic string pin_name(int index, int pin);
    return {macro_name[index], ".", pin == 0 ? pin_a[index] : pin_b[index]};
  endfunction

  task automatic enable_edge(int index, int pin, logic value);
    if (!check_enables || !reset_seen || $realtime <= reset_edge) return;
    enable_edges++;
    pin_edges[index][pin]++;
    if ($isunknown(value)) begin
      enable_unknowns++;
      if (pin_unknowns[index][pin] == 0) pin_first[index][pin] = $realtime;
      pin_unknowns[index][pin]++;
      if (enable_unknowns <= SHOWN_UNKNOWNS)
        $display("%t: %s is unknown (%b)", $realtime, pin_name(index, pin), value);
    end
  endtask

  // A rise to X is an edge too, because the macro model acts on it. The hclk and qclk
  // roots give such pulses in reset until the divider schedule has settled.
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    always @(posedge clock_a[index]) enable_edge(index, 0, enable_a[index]);
    always @(posedge clock_b[index]) enable_edge(index, 1, enable_b[index]);
  end

  task automatic enable_result();
    int idle_ns;
    int unwatched;

    for (int index = 0; index < MACROS; index++) begin
      for (int pin = 0; pin < 2; pin++) begin
        if (pin_edges[index][pin] == 0) unwatched++;
        if (pin_unknowns[index][pin] > 0)
          $display("%s unknown at %0d of %0d edges, first at %t", pin_name(index, pin),
                   pin_unknowns[index][pin], pin_edges[index][pin], pin_first[index][pin]);
      end
    end
    idle_ns = int'(run_start - reset_release);
    $display("data-path reset from the sclk edge at %t to %t, RUN written at %t", reset_edge,
             reset_release, run_start);

    $display("FIGURE sram_enable_unknowns %0d", enable_unknowns);
    $display("FIGURE sram_enable_edges_checked %0d", enable_edges);
    $display("FIGURE sram_idle_ns %0d", idle_ns);
    if (unwatched > 0) begin
      $display("FAIL control known: %0d SRAM enable pins saw no clock edge", unwatched);
      $error("SRAM enables unchecked");
      enable_failed = 1;
    end
    if (idle_ns < MIN_IDLE_NS) begin
      $display("FAIL control known: data path idle for %0d ns before RUN, at least %0d needed",
               idle_ns, MIN_IDLE_NS);
      $error("idle time too short");
      enable_failed = 1;
    end
    if (enable_unknowns > 0) begin
      $display("FAIL control known: %0d unknown SRAM enables from the data-path reset on",
               enable_unknowns);
      $error("unknown SRAM enables");
      enable_failed = 1;
    end
  endtask

  // REGISTER PORT
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    value = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      $display("FAIL control known: no acknowledge for address 0x%04h", address);
      $error("no acknowledge");
      $finish;
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(negedge cfg_clk);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int waited;

    $timeformat(-9, 1, " ns", 10);

    // Both resets applied from the start and released apart
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (7) @(negedge sclk);
    rst_n = 1'b1;
    checking = 1;

    // Data path out of reset as seen by the register port
    waited = 0;
    do begin
      read_register(STATUS, value);
      waited++;
    end while (value[1] !== 1'b0 && waited < 20);
    if (value[1] !== 1'b0) begin
      $display("FAIL control known: DP_RESET still set after release");
      $error("data path reset");
      $finish;
    end

    // Zero gains hold the start phase of 0, so every slot reads word 0 of its table.
    for (int table_index = 0; table_index < 8; table_index++)
      write_register(COEFFICIENTS + 16'(256 * table_index), 32'h0000_1000);
    write_register(PHASE_START, 32'h0);
    write_register(LOOP_GAIN, 32'h0);
    write_register(INT_START, 32'h0);
    write_register(LOOP_DELAY, 32'd2);
    write_register(RECORD_DELAY, 32'd3);
    write_register(JITTER, 32'h0);

    run_start = $realtime;
    write_register(CTRL, 32'h1);
    repeat (RUN_CYCLES) @(negedge sclk);
    read_register(STATUS, value);

    // Run drained, then its status
    write_register(CTRL, 32'h0);
    waited = 0;
    do begin
      read_register(STATUS, value);
      waited++;
    end while (value[0] !== 1'b0 && waited < 40);
    read_register(DP_STATUS, value);
    $display("records made in the run: %0d", value[15:0]);

    // RESULT
    $display("FIGURE control_unknowns %0d", unknowns);
    $display("FIGURE control_records %0d", records);
    $display("FIGURE control_sclk_cycles_checked %0d", samples);
    if (check_enables) enable_result();
    if (unknowns > 0) begin
      $display("FAIL control known: %0d unknown values after reset", unknowns);
      $error("unknown values");
    end else if (records < MIN_RECORDS) begin
      $display("FAIL control known: %0d records presented, at least %0d expected", records, MIN_RECORDS);
      $error("too few records");
    end else if (!loop_loaded) begin
      $display("FAIL control known: the loop never ran");
      $error("no loop run");
    end else if (!enable_failed) begin
      $display("PASS control known");
    end
    $finish;
  end

endmodule
