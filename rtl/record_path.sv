// Record path: votes, record packing, qclk crossing, delay line and output.
module record_path (
  input  logic         sclk,              // sclk root
  input  logic         qclk,              // qclk root
  input  logic         s_rst,
  input  logic         q_rst,
  input  logic         scan_en,
  input  logic         run_enable,
  input  logic         hclk_next,
  input  logic         qclk_next,
  input  logic         in_active,
  input  logic         in_first,
  input  logic [1:0]   in_quarter,
  input  logic         in_realign,
  input  logic         in_slip,
  input  logic         in_invalid,
  input  logic [21:0]  in_base,
  input  logic [3:0]   in_slot_valid,
  input  logic [31:0]  in_sample,
  input  logic [3:0]   in_decision,
  input  logic [3:0]   in_edge_decision,
  input  logic [8:0]   record_delay,
  output logic [4:0]   vote_early,
  output logic [4:0]   vote_late,
  output logic [15:0]  status_records,
  output logic [15:0]  status_slips,
  output logic         q_busy,
  output logic         rec_valid,
  output logic [255:0] rec_data,
  output logic         rec_phase
);

  logic         run_clk;
  logic [3:0]   slot_early;
  logic [3:0]   slot_late;
  logic [233:0] record;
  logic         record_ready;
  logic         capture_valid;
  logic [233:0] capture;
  logic [8:0]   delay_setting;
  logic         delayed_valid;
  logic [233:0] delayed_record;

  // SCLK SIDE
  clock_gate u_run_gate (
    .clk         (sclk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  phase_detector u_detector (
    .clk              (run_clk),
    .in_active        (in_active),
    .in_first         (in_first),
    .in_invalid       (in_invalid),
    .in_slot_valid    (in_slot_valid),
    .in_decision      (in_decision),
    .in_edge_decision (in_edge_decision),
    .vote_early       (slot_early),
    .vote_late        (slot_late)
  );

  vote_collector u_votes (
    .clk         (run_clk),
    .rst         (s_rst),
    .hclk_next   (hclk_next),
    .vote_early  (slot_early),
    .vote_late   (slot_late),
    .count_early (vote_early),
    .count_late  (vote_late)
  );

  packer u_packer (
    .clk           (sclk),
    .run_clk       (run_clk),
    .rst           (s_rst),
    .scan_en       (scan_en),
    .qclk_next     (qclk_next),
    .in_active     (in_active),
    .in_first      (in_first),
    .in_quarter    (in_quarter),
    .in_realign    (in_realign),
    .in_slip       (in_slip),
    .in_invalid    (in_invalid),
    .in_base       (in_base),
    .in_slot_valid (in_slot_valid),
    .in_sample     (in_sample),
    .in_decision   (in_decision),
    .vote_early    (slot_early),
    .vote_late     (slot_late),
    .record        (record),
    .record_ready  (record_ready),
    .record_count  (status_records),
    .slip_count    (status_slips)
  );

  // QCLK SIDE
  record_crossing u_crossing (
    .clk           (qclk),
    .rst           (q_rst),
    .scan_en       (scan_en),
    .record_ready  (record_ready),
    .record        (record),
    .record_delay  (record_delay),
    .capture_valid (capture_valid),
    .capture       (capture),
    .delay_setting (delay_setting)
  );

  delay_line u_delay (
    .clk            (qclk),
    .rst            (q_rst),
    .scan_en        (scan_en),
    .record_ready   (record_ready),
    .capture_valid  (capture_valid),
    .capture        (capture),
    .delay_setting  (delay_setting),
    .delayed_valid  (delayed_valid),
    .delayed_record (delayed_record),
    .busy           (q_busy)
  );

  output_stage u_output (
    .clk            (qclk),
    .rst            (q_rst),
    .delayed_valid  (delayed_valid),
    .delayed_record (delayed_record),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_phase      (rec_phase)
  );

endmodule
