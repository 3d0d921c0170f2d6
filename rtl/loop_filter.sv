// Proportional-integral loop with delay and jitter injection on hclk.
module loop_filter (
  input  logic        clk,                  // hclk root
  input  logic        rst,                  // h_rst
  input  logic        scan_en,
  input  logic        run_enable,           // sclk
  input  logic        loop_start,           // sclk, the next edge is loop edge 0
  input  logic [4:0]  vote_early,           // sclk
  input  logic [4:0]  vote_late,            // sclk
  input  logic [11:0] loop_kp,
  input  logic [7:0]  loop_ki,
  input  logic [15:0] int_start,
  input  logic [4:0]  loop_delay,
  input  logic [7:0]  jitter_step,
  input  logic        jitter_enable,
  input  logic        table_mode,           // sclk, the register port owns the table
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic [18:0] loop_step
);

  localparam int DELAY_STAGES = 17;

  // RUN GATE

  logic loop_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // Kept on the ungated root so that it clears after every run, gate closed or not
  logic loop_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_running <= 1'b0;
    end else begin
      loop_running <= loop_start || (loop_running && run_enable);
    end
  end

  // LOOP SETTINGS

  logic [11:0] kp;
  logic [7:0]  ki;
  logic [4:0]  delay;
  logic [7:0]  step;
  logic        jitter_on;

  // Local copies on hclk keep the quasi-static settings out of the one-sclk window from the
  // run control's registers into the long adder path
  always_ff @(posedge loop_clk) begin
    if (loop_start) begin
      kp <= loop_kp;
      ki <= loop_ki;
      delay <= loop_delay;
      step <= jitter_step;
      jitter_on <= jitter_enable;
    end
  end

  // JITTER TABLE

  logic [7:0]  jitter_address;
  logic [7:0]  read_address;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] sram_rdata;

  // Word 0 is read while idle, so J_0 is on the output when edge 0 reads word JIT_STEP
  always_comb begin
    if (loop_running) begin
      read_address = jitter_address;
    end else if (loop_start) begin
      read_address = jitter_step;
    end else begin
      read_address = 8'd0;
    end
  end

  assign sram_enable = table_mode ? table_enable : run_enable && jitter_enable;
  assign sram_write = table_mode && table_write;
  assign sram_address = table_mode ? table_address : read_address;

  jitter_table u_jitter_table (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (table_wdata),
    .rdata   (sram_rdata)
  );

  assign table_rdata = sram_rdata;

  logic signed [19:0] jitter_first;
  logic signed [19:0] jitter_now;
  logic signed [19:0] jitter_previous;
  logic signed [20:0] jitter_difference;

  assign jitter_first = jitter_enable ? sram_rdata[19:0] : 20'sd0;
  assign jitter_now = jitter_on ? sram_rdata[19:0] : 20'sd0;
  assign jitter_difference = 21'(jitter_now) - 21'(jitter_previous);

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      jitter_address <= 8'd0;
      jitter_previous <= 20'sd0;
    end else if (loop_start) begin
      jitter_address <= {jitter_step[6:0], 1'b0};
      jitter_previous <= jitter_first;
    end else if (loop_running) begin
      jitter_address <= jitter_address + step;
      jitter_previous <= jitter_now;
    end
  end

  // MAJORITY AND LOOP DELAY

  logic                    early_more;
  logic                    late_more;
  logic [DELAY_STAGES-1:0] early_delay;
  logic [DELAY_STAGES-1:0] late_delay;
  logic                    step_up;
  logic                    step_down;

  assign early_more = vote_early > vote_late;
  assign late_more = vote_late > vote_early;

  // Stages past the first are cleared at edge 0 so that u is 0 until D_L edges have passed
  always_ff @(posedge loop_clk) begin
    if (rst) begin
      early_delay <= '0;
      late_delay <= '0;
    end else if (loop_start) begin
      early_delay <= DELAY_STAGES'(early_more);
      late_delay <= DELAY_STAGES'(late_more);
    end else begin
      early_delay <= {early_delay[DELAY_STAGES-2:0], early_more};
      late_delay <= {late_delay[DELAY_STAGES-2:0], late_more};
    end
  end

  // LOOP_DELAY never exceeds 16, so bit 4 alone selects the last stage
  assign step_up = delay[4] ? early_delay[16] : early_delay[{1'b0, delay[3:0]}];
  assign step_down = delay[4] ? late_delay[16] : late_delay[{1'b0, delay[3:0]}];

  // INTEGRATOR

  logic signed [15:0] integrator;
  logic signed [16:0] integrator_sum;
  logic signed [15:0] integrator_next;

  always_comb begin
    if (step_up) begin
      integrator_sum = 17'(integrator) + 17'(ki);
    end else if (step_down) begin
      integrator_sum = 17'(integrator) - 17'(ki);
    end else begin
      integrator_sum = 17'(integrator);
    end
  end

  always_comb begin
    if (integrator_sum > 17'sd32767) begin
      integrator_next = 16'sh7fff;
    end else if (integrator_sum < -17'sd32768) begin
      integrator_next = 16'sh8000;
    end else begin
      integrator_next = integrator_sum[15:0];
    end
  end

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      integrator <= 16'sd0;
    end else if (loop_start) begin
      integrator <= int_start;
    end else if (loop_running) begin
      integrator <= integrator_next;
    end
  end

  // STEP

  logic signed [13:0] proportional;
  logic signed [22:0] step_sum;
  logic signed [18:0] step_next;

  always_comb begin
    if (step_up) begin
      proportional = 14'(kp);
    end else if (step_down) begin
      proportional = -14'(kp);
    end else begin
      proportional = 14'sd0;
    end
  end

  assign step_sum = 23'(proportional) + 23'(integrator_next) + 23'(jitter_difference);

  always_comb begin
    if (step_sum > 23'sd262143) begin
      step_next = 19'sh3ffff;
    end else if (step_sum < -23'sd262144) begin
      step_next = 19'sh40000;
    end else begin
      step_next = step_sum[18:0];
    end
  end

  // Zero outside a run, since the sample path adds the step at every hclk edge
  always_ff @(posedge loop_clk) begin
    if (rst) begin
      loop_step <= 19'd0;
    end else if (loop_running && !loop_start) begin
      loop_step <= step_next;
    end else begin
      loop_step <= 19'd0;
    end
  end

endmodule
