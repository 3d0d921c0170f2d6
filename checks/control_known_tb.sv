// Checks that the control outputs and the loop state are known after reset, from X.
`timescale 1ns/1ps

module control_known_tb;

  localparam real SCLK_NS = 1.0;
  localparam real CFG_NS = 10.0;
  localparam int  RUN_CYCLES = 400;    // sclk cycles with RUN set
  localparam int  MIN_RECORDS = 16;
  localparam int  ACK_LIMIT = 100;     // cfg_clk cycles
  localparam int  SHOWN_UNKNOWNS = 8;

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
  always #(CFG_NS / 2) cfg_clk = ~cfg_clk;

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
    if (unknowns > 0) begin
      $display("FAIL control known: %0d unknown values after reset", unknowns);
      $error("unknown values");
    end else if (records < MIN_RECORDS) begin
      $display("FAIL control known: %0d records presented, at least %0d expected", records, MIN_RECORDS);
      $error("too few records");
    end else if (!loop_loaded) begin
      $display("FAIL control known: the loop never ran");
      $error("no loop run");
    end else begin
      $display("PASS control known");
    end
    $finish;
  end

endmodule
