// Base recursion of the UI slots and their positions for the interpolators.
module phase_distribution #(
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             root_clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ctl_active,
  input  logic             ctl_first,
  input  logic [1:0]       ctl_quarter,
  input  logic             ctl_realign,
  input  logic             hclk_next,
  input  logic [19:0]      ui_period,
  input  logic [21:0]      phase_start,
  input  logic [18:0]      loop_step,
  input  logic             previous_valid,
  input  logic             current_valid,
  input  logic             next_valid,
  output logic             read_enable,
  output logic [7:0][27:0] tap_select,        // one-hot, bit i+12 for integer position i
  output logic [7:0][5:0]  phase_address,
  output logic             out_active,
  output logic             out_first,
  output logic [1:0]       out_quarter,
  output logic             out_realign,
  output logic             out_slip,
  output logic             out_invalid,
  output logic [21:0]      out_base,
  output logic [3:0]       out_slot_valid
);

  localparam logic signed [21:0] SIXTEEN = 22'sh10_0000;
  localparam logic signed [21:0] EIGHT   = 22'sh08_0000;
  localparam logic signed [6:0]  CURRENT_FROM = 7'(2 - TAPS);     // last tap reaches index 0
  localparam logic signed [6:0]  NEXT_FROM    = 7'(18 - TAPS);    // last tap reaches index 16

  function automatic logic [21:0] carry_save_add(
    input logic [21:0] a,
    input logic [21:0] b,
    input logic [21:0] c
  );
    logic [21:0] partial;
    logic [21:0] carry;
    partial = a ^ b ^ c;
    carry   = ((a & b) | (a & c) | (b & c)) << 1;
    return partial + carry;
  endfunction

  function automatic logic [27:0] select_code(input logic signed [6:0] index);
    logic [27:0] code;
    for (int s = 0; s < 28; s++)
      code[s] = index == 7'(s - 12);
    return code;
  endfunction

  // SETUP
  // The configuration is copied only while no cycle is active, so a run keeps
  // the values it started with even when the register block is reset under it.
  logic setup_enable;
  logic setup_clk;

  assign setup_enable = !ctl_active;

  clock_gate u_setup_gate (
    .clk         (root_clk),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  logic        [19:0] period;
  logic signed [21:0] start;

  always_ff @(posedge setup_clk) begin
    period <= ui_period;
    start  <= phase_start;
  end

  // Multiples of the period
  logic signed [22:0] multiple [0:5];
  logic signed [22:0] half_period;

  assign multiple[0] = '0;
  assign multiple[1] = {3'b000, period};
  assign multiple[2] = {2'b00, period, 1'b0};
  assign multiple[3] = multiple[2] + multiple[1];
  assign multiple[4] = {1'b0, period, 2'b00};
  assign multiple[5] = multiple[4] + multiple[1];
  assign half_period = {4'b0000, period[19:1]};

  logic signed [21:0] slot_offset [1:5];    // k*T - 16
  logic signed [21:0] edge_offset [0:3];    // k*T - T/2
  logic signed [21:0] slip_offset;          // 4*T - 8

  // Offsets for the run
  always_ff @(posedge setup_clk) begin
    for (int k = 1; k <= 5; k++)
      slot_offset[k] <= 22'(multiple[k]) - SIXTEEN;
    for (int k = 0; k <= 3; k++)
      edge_offset[k] <= 22'(multiple[k] - half_period);
    slip_offset <= 22'(multiple[4]) - EIGHT;
  end

  // LOOP STEP
  // These stay on the root clock so that the first steps of a run never depend
  // on how early the run gate opened.
  logic               hclk_edge;
  logic signed [21:0] step;

  always_ff @(posedge root_clk) begin
    if (rst) begin
      hclk_edge <= 1'b0;
      step      <= '0;
    end else begin
      hclk_edge <= hclk_next;
      step      <= hclk_edge ? 22'(signed'(loop_step)) : '0;
    end
  end

  // BASE RECURSION
  // The base registers load the start value in every idle cycle, so they hold
  // PHASE_START after the edge that registers the first cycle's controls. This
  // keeps the start select out of the loop. They run on the root clock because
  // that load can come before the run gate opens.
  logic signed [21:0] base;
  logic signed [21:0] edge_base;            // copy for the edge row and the pipeline
  logic               base_slip;

  // Taken slots
  logic        [3:0]  taken;
  logic signed [22:0] slot_sum [1:3];       // negative while slot k is taken

  always_comb begin
    taken[0] = base < SIXTEEN;
    for (int k = 1; k <= 3; k++) begin
      slot_sum[k] = 23'(base) + 23'(slot_offset[k]);
      taken[k]    = slot_sum[k][22];
    end
  end

  // Next base for each count of taken slots
  logic        [21:0] candidate [0:5];      // base + n*T - 16 + step
  logic signed [21:0] slip_sum;             // candidate 4 plus 8
  logic               slip;

  always_comb begin
    candidate[0] = carry_save_add(base, -SIXTEEN, step);
    for (int n = 1; n <= 5; n++)
      candidate[n] = carry_save_add(base, slot_offset[n], step);
    slip_sum = carry_save_add(base, slip_offset, step);
  end

  assign slip = slip_sum < 0;

  // Only a cycle that takes all four slots can slip. With fewer, base + n*T
  // is at least 16, so b is at least the step's lower limit of -4.0.
  logic [5:0]  choice;
  logic [21:0] next_base;

  assign choice[0] = !taken[0];
  assign choice[1] = taken[0] && !taken[1];
  assign choice[2] = taken[1] && !taken[2];
  assign choice[3] = taken[2] && !taken[3];
  assign choice[4] = taken[3] && !slip;
  assign choice[5] = taken[3] && slip;

  // Select by thermometer code
  always_comb begin
    next_base = '0;
    for (int n = 0; n <= 5; n++)
      next_base |= {22{choice[n]}} & candidate[n];
  end

  // Base registers
  always_ff @(posedge root_clk) begin
    if (ctl_active) begin
      base      <= next_base;
      edge_base <= next_base;
      base_slip <= choice[5];
    end else begin
      base      <= start;
      edge_base <= start;
      base_slip <= 1'b0;
    end
  end

  // SLOT POSITIONS
  logic signed [6:0]  data_index [0:3];
  logic        [5:0]  data_fraction [0:3];
  logic signed [21:0] edge_sum [0:3];
  logic signed [5:0]  edge_index [0:3];

  // Integer and fraction of each position
  always_comb begin
    data_index[0]    = 7'($signed(base[21:16]));
    data_fraction[0] = base[15:10];
    for (int k = 1; k <= 3; k++) begin
      data_index[k]    = $signed(slot_sum[k][22:16]) + 7'sd16;
      data_fraction[k] = slot_sum[k][15:10];
    end
    for (int k = 0; k <= 3; k++) begin
      edge_sum[k]   = edge_base + edge_offset[k];
      edge_index[k] = $signed(edge_sum[k][21:16]);
    end
  end

  assign read_enable = ctl_active;

  // Tap select codes and table addresses
  always_comb begin
    for (int k = 0; k <= 3; k++) begin
      tap_select[k]      = select_code(data_index[k]);
      tap_select[k+4]    = select_code(7'(edge_index[k]));
      phase_address[k]   = data_fraction[k];
      phase_address[k+4] = edge_sum[k][15:10];
    end
  end

  // SLOT VALIDITY
  // A slot whose edge taps would reach below index -13 is marked invalid, which
  // only a PHASE_START below about -8.0 can cause in the first cycles of a run.
  logic [3:0] usable;
  logic [3:0] needs_previous;
  logic [3:0] needs_current;
  logic [3:0] needs_next;

  always_ff @(posedge clk) begin
    for (int k = 0; k <= 3; k++) begin
      usable[k]         <= taken[k] && edge_index[k] >= -12 && edge_index[k] <= 15;
      needs_previous[k] <= edge_index[k] <= 0;
      needs_current[k]  <= data_index[k] >= CURRENT_FROM;
      needs_next[k]     <= data_index[k] >= NEXT_FROM;
    end
  end

  // STAGE PIPELINE
  logic [7:2]       active_pipe;
  logic [7:2]       first_pipe;
  logic [7:2][1:0]  quarter_pipe;
  logic [7:2]       realign_pipe;
  logic [7:2]       slip_pipe;
  logic [7:2][21:0] base_pipe;
  logic [7:3]       invalid_pipe;
  logic [7:3][3:0]  slot_valid_pipe;
  logic [3:0]       slot_valid;

  // Taps in valid cycles
  assign slot_valid = {4{active_pipe[2]}} & usable
                    & (~needs_previous | {4{previous_valid}})
                    & (~needs_current | {4{current_valid}})
                    & (~needs_next | {4{next_valid}});

  always_ff @(posedge clk) begin
    if (rst) begin
      active_pipe     <= '0;
      slot_valid_pipe <= '0;
    end else begin
      active_pipe     <= {active_pipe[6:2], ctl_active};
      slot_valid_pipe <= {slot_valid_pipe[6:3], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe   <= {first_pipe[6:2], ctl_first};
    quarter_pipe <= {quarter_pipe[6:2], ctl_quarter};
    realign_pipe <= {realign_pipe[6:2], ctl_realign};
    slip_pipe    <= {slip_pipe[6:2], base_slip};
    base_pipe    <= {base_pipe[6:2], edge_base};
    invalid_pipe <= {invalid_pipe[6:3], !current_valid};
  end

  // Stage 7 outputs
  assign out_active     = active_pipe[7];
  assign out_first      = first_pipe[7];
  assign out_quarter    = quarter_pipe[7];
  assign out_realign    = realign_pipe[7];
  assign out_slip       = slip_pipe[7];
  assign out_invalid    = invalid_pipe[7];
  assign out_base       = base_pipe[7];
  assign out_slot_valid = slot_valid_pipe[7];

endmodule
