// Sample path: input register, sample window, phase distribution and interpolators.
module sample_path #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run_enable,
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         ctl_active,
  input  logic         ctl_first,
  input  logic [1:0]   ctl_quarter,
  input  logic         ctl_realign,
  input  logic         hclk_next,
  input  logic [19:0]  ui_period,
  input  logic [21:0]  phase_start,
  input  logic [18:0]  loop_step,
  input  logic         table_mode,
  input  logic [7:0]   table_select,
  input  logic         table_enable,
  input  logic         table_write,
  input  logic [5:0]   table_address,
  input  logic [27:0]  table_wdata,
  output logic [27:0]  table_rdata,
  output logic         out_active,
  output logic         out_first,
  output logic [1:0]   out_quarter,
  output logic         out_realign,
  output logic         out_slip,
  output logic         out_invalid,
  output logic [21:0]  out_base,
  output logic [3:0]   out_slot_valid,
  output logic [31:0]  out_sample,
  output logic [3:0]   out_decision,
  output logic [3:0]   out_edge_decision
);

  localparam int WORD   = 7 * TAPS;
  localparam int WINDOW = 8 * (27 + TAPS);

  // RUN GATE
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // INPUT AND WINDOW
  // Both run on the root clock. The first active cycle reads the samples and
  // the valid flag of the cycle before it, which can precede the run gate.
  logic              sample_valid;
  logic [127:0]      sample_data;
  logic [WINDOW-1:0] window;
  logic              previous_valid;
  logic              current_valid;
  logic              next_valid;

  input_stage u_input (
    .clk          (clk),
    .rst          (rst),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  sample_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk            (clk),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .window         (window),
    .previous_valid (previous_valid),
    .current_valid  (current_valid),
    .next_valid     (next_valid)
  );

  // PHASE DISTRIBUTION
  logic             read_enable;
  logic [7:0][27:0] tap_select;
  logic [7:0][5:0]  phase_address;

  phase_distribution #(
    .TAPS (TAPS)
  ) u_distribution (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ctl_active     (ctl_active),
    .ctl_first      (ctl_first),
    .ctl_quarter    (ctl_quarter),
    .ctl_realign    (ctl_realign),
    .hclk_next      (hclk_next),
    .ui_period      (ui_period),
    .phase_start    (phase_start),
    .loop_step      (loop_step),
    .previous_valid (previous_valid),
    .current_valid  (current_valid),
    .next_valid     (next_valid),
    .read_enable    (read_enable),
    .tap_select     (tap_select),
    .phase_address  (phase_address),
    .out_active     (out_active),
    .out_first      (out_first),
    .out_quarter    (out_quarter),
    .out_realign    (out_realign),
    .out_slip       (out_slip),
    .out_invalid    (out_invalid),
    .out_base       (out_base),
    .out_slot_valid (out_slot_valid)
  );

  // TABLE PORT
  // The write data is registered with the address and strobe, so the bus only
  // has to be valid in the cycle after the strobe's edge.
  logic [WORD-1:0]      table_write_data;
  logic [7:0][WORD-1:0] table_word;
  logic [WORD-1:0]      selected_word;

  always_ff @(posedge clk) begin
    table_write_data <= table_wdata[WORD-1:0];
  end

  always_comb begin
    selected_word = '0;
    for (int j = 0; j < 8; j++)
      selected_word |= table_word[j];
  end

  assign table_rdata = 28'(selected_word);

  // INTERPOLATORS
  // Data row
  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b0)
  ) u_interp_0 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[0]),
    .phase_address  (phase_address[0]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[0]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[0]),
    .sample         (out_sample[7:0]),
    .decision       (out_decision[0])
  );

  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b0)
  ) u_interp_1 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[1]),
    .phase_address  (phase_address[1]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[1]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[1]),
    .sample         (out_sample[15:8]),
    .decision       (out_decision[1])
  );

  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b0)
  ) u_interp_2 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[2]),
    .phase_address  (phase_address[2]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[2]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[2]),
    .sample         (out_sample[23:16]),
    .decision       (out_decision[2])
  );

  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b0)
  ) u_interp_3 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[3]),
    .phase_address  (phase_address[3]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[3]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[3]),
    .sample         (out_sample[31:24]),
    .decision       (out_decision[3])
  );

  // Edge row
  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b1)
  ) u_interp_4 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[4]),
    .phase_address  (phase_address[4]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[4]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[4]),
    .sample         (),
    .decision       (out_edge_decision[0])
  );

  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b1)
  ) u_interp_5 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[5]),
    .phase_address  (phase_address[5]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[5]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[5]),
    .sample         (),
    .decision       (out_edge_decision[1])
  );

  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b1)
  ) u_interp_6 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[6]),
    .phase_address  (phase_address[6]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[6]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[6]),
    .sample         (),
    .decision       (out_edge_decision[2])
  );

  interpolator #(
    .TAPS (TAPS),
    .EDGE (1'b1)
  ) u_interp_7 (
    .clk            (run_clk),
    .root_clk       (clk),
    .rst            (rst),
    .read_enable    (read_enable),
    .tap_select     (tap_select[7]),
    .phase_address  (phase_address[7]),
    .window         (window),
    .table_mode     (table_mode),
    .table_selected (table_select[7]),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_write_data),
    .table_rdata    (table_word[7]),
    .sample         (),
    .decision       (out_edge_decision[3])
  );

endmodule
