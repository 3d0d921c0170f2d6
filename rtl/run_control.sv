// Run start and stop at record boundaries, and the per-cycle control tags.
module run_control (
  input  logic        clk,                // sclk root
  input  logic        rst,                // s_rst
  input  logic        run,                // RUN, register domain
  input  logic        ds,
  input  logic [1:0]  ec,
  input  logic        hclk_soon,
  input  logic        q_busy,
  input  logic [19:0] cfg_ui_period,
  input  logic [21:0] cfg_phase_start,
  input  logic [8:0]  cfg_record_delay,
  input  logic [11:0] cfg_loop_kp,
  input  logic [7:0]  cfg_loop_ki,
  input  logic [15:0] cfg_int_start,
  input  logic [4:0]  cfg_loop_delay,
  input  logic [7:0]  cfg_jitter_step,
  input  logic        cfg_jitter_enable,
  output logic        ctl_active,
  output logic        ctl_first,
  output logic [1:0]  ctl_quarter,
  output logic        ctl_realign,
  output logic        run_enable,
  output logic        run_busy,           // to the register domain as RUNNING
  output logic        dp_ready,           // to the register domain as not DP_RESET
  output logic        loop_start,         // the next edge is loop edge 0
  output logic [19:0] ui_period,
  output logic [21:0] phase_start,
  output logic [8:0]  record_delay,
  output logic [11:0] loop_kp,
  output logic [7:0]  loop_ki,
  output logic [15:0] int_start,
  output logic [4:0]  loop_delay,
  output logic [7:0]  jitter_step,
  output logic        jitter_enable
);

  localparam int ARM_CYCLES = 3;
  localparam int DRAIN_CYCLES = 12;
  localparam int LOOP_WAIT = 6;

  typedef enum logic [1:0] {
    IDLE,
    ARMING,
    ACTIVE,
    DRAINING
  } run_state_t;

  // RUN SYNCHRONIZER

  logic run_sync;

  level_synchronizer #(.WIDTH(1)) u_run_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (run),
    .sync_out (run_sync)
  );

  // CYCLE TAGS

  logic [1:0] quarter;
  logic       boundary;

  assign quarter = ds ? 2'd0 : ec;
  assign boundary = quarter == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_quarter <= 2'd0;
      ctl_realign <= 1'b0;
    end else begin
      ctl_quarter <= quarter;
      ctl_realign <= ds && ec != 2'd0;
    end
  end

  // RUN STATE

  run_state_t state;
  run_state_t state_next;
  logic [1:0] arm_count;
  logic [3:0] drain_count;
  logic       start;
  logic       stop;
  logic       drained;

  assign start = state == ARMING && run_sync && arm_count == 2'(ARM_CYCLES) && boundary;
  assign stop = state == ACTIVE && boundary && !run_sync;
  assign drained = drain_count == 4'(DRAIN_CYCLES) && !q_busy;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:     if (run_sync) state_next = ARMING;
      ARMING:   if (!run_sync) state_next = IDLE;
                else if (start) state_next = ACTIVE;
      ACTIVE:   if (stop) state_next = DRAINING;
      DRAINING: if (drained) state_next = IDLE;
      default:  state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The sample path must have registered the cycles before m_s, so a start waits until
  // its gates have been open for a few cycles
  always_ff @(posedge clk) begin
    if (rst || state != ARMING) begin
      arm_count <= 2'd0;
    end else if (arm_count != 2'(ARM_CYCLES)) begin
      arm_count <= arm_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != DRAINING) begin
      drain_count <= 4'd0;
    end else if (drain_count != 4'(DRAIN_CYCLES)) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  // CONTROL OUTPUTS

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_active <= 1'b0;
      ctl_first <= 1'b0;
    end else begin
      ctl_active <= start || (state == ACTIVE && !stop);
      ctl_first <= start;
    end
  end

  // Gates stay open in reset so that gated registers see it, and through the first part
  // of the drain while the last cycles move down the sclk pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      run_enable <= 1'b1;
    end else begin
      run_enable <= state_next == ARMING
                 || state_next == ACTIVE
                 || (state_next == DRAINING && drain_count < 4'(DRAIN_CYCLES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_busy <= 1'b0;
    end else begin
      run_busy <= state_next != IDLE;
    end
  end

  always_ff @(posedge clk) begin
    dp_ready <= !rst;
  end

  // LOOP START

  logic [2:0] loop_wait;
  logic       loop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_wait <= 3'd0;
    end else if (start) begin
      loop_wait <= 3'(LOOP_WAIT);
    end else if (loop_wait != 3'd0) begin
      loop_wait <= loop_wait - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_pending <= 1'b0;
      loop_start <= 1'b0;
    end else begin
      loop_pending <= start || (loop_pending && !(loop_wait == 3'd0 && hclk_soon));
      loop_start <= loop_pending && loop_wait == 3'd0 && hclk_soon;
    end
  end

  // RUN CONFIGURATION

  // A copy is taken before the start because a register-domain reset may clear the
  // registers while the run ends
  always_ff @(posedge clk) begin
    if (state == ARMING) begin
      ui_period <= cfg_ui_period;
      phase_start <= cfg_phase_start;
      record_delay <= cfg_record_delay;
      loop_kp <= cfg_loop_kp;
      loop_ki <= cfg_loop_ki;
      int_start <= cfg_int_start;
      loop_delay <= cfg_loop_delay;
      jitter_step <= cfg_jitter_step;
      jitter_enable <= cfg_jitter_enable;
    end
  end

endmodule
