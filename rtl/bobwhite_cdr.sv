// Clock and data recovery for the trigger channel of the scope acquisition chip.
module bobwhite_cdr #(
  parameter int TAPS = 4
) (
  input  logic         sclk,
  input  logic         rst_n,
  input  logic         div_sync,
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         rec_valid,
  output logic [255:0] rec_data,
  output logic         rec_phase,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS

  logic       sclk_root;
  logic       hclk_root;
  logic       qclk_root;
  logic       cfg_root;
  logic       s_rst;
  logic       h_rst;
  logic       q_rst;
  logic       c_rst;
  logic       ds;
  logic [1:0] ec;
  logic       hclk_soon;
  logic       hclk_next;
  logic       qclk_next;

  clock_reset_unit u_clock (
    .sclk      (sclk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .div_sync  (div_sync),
    .scan_mode (scan_mode),
    .sclk_root (sclk_root),
    .hclk_root (hclk_root),
    .qclk_root (qclk_root),
    .cfg_root  (cfg_root),
    .s_rst     (s_rst),
    .h_rst     (h_rst),
    .q_rst     (q_rst),
    .c_rst     (c_rst),
    .ds        (ds),
    .ec        (ec),
    .hclk_soon (hclk_soon),
    .hclk_next (hclk_next),
    .qclk_next (qclk_next)
  );

  // REGISTERS

  logic        run;
  logic [19:0] cfg_ui_period;
  logic [21:0] cfg_phase_start;
  logic [11:0] cfg_loop_kp;
  logic [7:0]  cfg_loop_ki;
  logic [15:0] cfg_int_start;
  logic [4:0]  cfg_loop_delay;
  logic [8:0]  cfg_record_delay;
  logic [7:0]  cfg_jitter_step;
  logic        cfg_jitter_enable;
  logic        request_toggle;
  logic        request_status;
  logic        request_jitter;
  logic [2:0]  request_table;
  logic [7:0]  request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic        response_refused;
  logic        run_busy;
  logic        dp_ready;

  register_block u_registers (
    .clk              (cfg_root),
    .rst              (c_rst),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .run_busy         (run_busy),
    .dp_ready         (dp_ready),
    .run              (run),
    .ui_period        (cfg_ui_period),
    .phase_start      (cfg_phase_start),
    .loop_kp          (cfg_loop_kp),
    .loop_ki          (cfg_loop_ki),
    .int_start        (cfg_int_start),
    .loop_delay       (cfg_loop_delay),
    .record_delay     (cfg_record_delay),
    .jitter_step      (cfg_jitter_step),
    .jitter_enable    (cfg_jitter_enable),
    .request_toggle   (request_toggle),
    .request_status   (request_status),
    .request_jitter   (request_jitter),
    .request_table    (request_table),
    .request_word     (request_word),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .ack_toggle       (ack_toggle),
    .response_data    (response_data),
    .response_refused (response_refused)
  );

  // RUN CONTROL

  logic        ctl_active;
  logic        ctl_first;
  logic [1:0]  ctl_quarter;
  logic        ctl_realign;
  logic        run_enable;
  logic        loop_start;
  logic        q_busy;
  logic [19:0] ui_period;
  logic [21:0] phase_start;
  logic [8:0]  record_delay;
  logic [11:0] loop_kp;
  logic [7:0]  loop_ki;
  logic [15:0] int_start;
  logic [4:0]  loop_delay;
  logic [7:0]  jitter_step;
  logic        jitter_enable;

  run_control u_run (
    .clk               (sclk_root),
    .rst               (s_rst),
    .run               (run),
    .ds                (ds),
    .ec                (ec),
    .hclk_soon         (hclk_soon),
    .q_busy            (q_busy),
    .cfg_ui_period     (cfg_ui_period),
    .cfg_phase_start   (cfg_phase_start),
    .cfg_record_delay  (cfg_record_delay),
    .cfg_loop_kp       (cfg_loop_kp),
    .cfg_loop_ki       (cfg_loop_ki),
    .cfg_int_start     (cfg_int_start),
    .cfg_loop_delay    (cfg_loop_delay),
    .cfg_jitter_step   (cfg_jitter_step),
    .cfg_jitter_enable (cfg_jitter_enable),
    .ctl_active        (ctl_active),
    .ctl_first         (ctl_first),
    .ctl_quarter       (ctl_quarter),
    .ctl_realign       (ctl_realign),
    .run_enable        (run_enable),
    .run_busy          (run_busy),
    .dp_ready          (dp_ready),
    .loop_start        (loop_start),
    .ui_period         (ui_period),
    .phase_start       (phase_start),
    .record_delay      (record_delay),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .int_start         (int_start),
    .loop_delay        (loop_delay),
    .jitter_step       (jitter_step),
    .jitter_enable     (jitter_enable)
  );

  // TABLE ACCESS

  logic        table_mode;
  logic [7:0]  table_select;
  logic        table_enable;
  logic        table_write;
  logic [5:0]  table_address;
  logic [27:0] table_wdata;
  logic [27:0] table_rdata;
  logic        jitter_table_enable;
  logic        jitter_table_write;
  logic [7:0]  jitter_table_address;
  logic [31:0] jitter_table_wdata;
  logic [31:0] jitter_table_rdata;
  logic [15:0] status_records;
  logic [15:0] status_slips;

  table_access u_table_access (
    .clk                  (sclk_root),
    .rst                  (s_rst),
    .cfg_reset            (c_rst),
    .run_busy             (run_busy),
    .hclk_next            (hclk_next),
    .request_toggle       (request_toggle),
    .request_status       (request_status),
    .request_jitter       (request_jitter),
    .request_table        (request_table),
    .request_word         (request_word),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .ack_toggle           (ack_toggle),
    .response_data        (response_data),
    .response_refused     (response_refused),
    .status_records       (status_records),
    .status_slips         (status_slips),
    .table_mode           (table_mode),
    .table_select         (table_select),
    .table_enable         (table_enable),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_wdata          (table_wdata),
    .table_rdata          (table_rdata),
    .jitter_table_enable  (jitter_table_enable),
    .jitter_table_write   (jitter_table_write),
    .jitter_table_address (jitter_table_address),
    .jitter_table_wdata   (jitter_table_wdata),
    .jitter_table_rdata   (jitter_table_rdata)
  );

  // LOOP

  logic [4:0]  vote_early;
  logic [4:0]  vote_late;
  logic [18:0] loop_step;

  loop_filter u_loop (
    .clk           (hclk_root),
    .rst           (h_rst),
    .scan_en       (scan_en),
    .run_enable    (run_enable),
    .loop_start    (loop_start),
    .vote_early    (vote_early),
    .vote_late     (vote_late),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .int_start     (int_start),
    .loop_delay    (loop_delay),
    .jitter_step   (jitter_step),
    .jitter_enable (jitter_enable),
    .table_mode    (table_mode),
    .table_enable  (jitter_table_enable),
    .table_write   (jitter_table_write),
    .table_address (jitter_table_address),
    .table_wdata   (jitter_table_wdata),
    .table_rdata   (jitter_table_rdata),
    .loop_step     (loop_step)
  );

  // SAMPLE PATH

  logic        stage_active;
  logic        stage_first;
  logic [1:0]  stage_quarter;
  logic        stage_realign;
  logic        stage_slip;
  logic        stage_invalid;
  logic [21:0] stage_base;
  logic [3:0]  stage_slot_valid;
  logic [31:0] stage_sample;
  logic [3:0]  stage_decision;
  logic [3:0]  stage_edge_decision;

  sample_path #(
    .TAPS (TAPS)
  ) u_samples (
    .clk               (sclk_root),
    .rst               (s_rst),
    .scan_en           (scan_en),
    .run_enable        (run_enable),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .ctl_active        (ctl_active),
    .ctl_first         (ctl_first),
    .ctl_quarter       (ctl_quarter),
    .ctl_realign       (ctl_realign),
    .hclk_next         (hclk_next),
    .ui_period         (ui_period),
    .phase_start       (phase_start),
    .loop_step         (loop_step),
    .table_mode        (table_mode),
    .table_select      (table_select),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .out_active        (stage_active),
    .out_first         (stage_first),
    .out_quarter       (stage_quarter),
    .out_realign       (stage_realign),
    .out_slip          (stage_slip),
    .out_invalid       (stage_invalid),
    .out_base          (stage_base),
    .out_slot_valid    (stage_slot_valid),
    .out_sample        (stage_sample),
    .out_decision      (stage_decision),
    .out_edge_decision (stage_edge_decision)
  );

  // RECORD PATH

  record_path u_records (
    .sclk             (sclk_root),
    .qclk             (qclk_root),
    .s_rst            (s_rst),
    .q_rst            (q_rst),
    .scan_en          (scan_en),
    .run_enable       (run_enable),
    .hclk_next        (hclk_next),
    .qclk_next        (qclk_next),
    .in_active        (stage_active),
    .in_first         (stage_first),
    .in_quarter       (stage_quarter),
    .in_realign       (stage_realign),
    .in_slip          (stage_slip),
    .in_invalid       (stage_invalid),
    .in_base          (stage_base),
    .in_slot_valid    (stage_slot_valid),
    .in_sample        (stage_sample),
    .in_decision      (stage_decision),
    .in_edge_decision (stage_edge_decision),
    .record_delay     (record_delay),
    .vote_early       (vote_early),
    .vote_late        (vote_late),
    .status_records   (status_records),
    .status_slips     (status_slips),
    .q_busy           (q_busy),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_phase        (rec_phase)
  );

  // SCAN

  // The chains are stitched in the layout, which connects scan_in and drives scan_out
  assign scan_out = 8'd0;

endmodule
