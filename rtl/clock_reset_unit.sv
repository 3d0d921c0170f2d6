// Root clocks, divider schedule and reset release of the block.
module clock_reset_unit (
  input  logic       sclk,
  input  logic       cfg_clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       div_sync,
  input  logic       scan_mode,
  output logic       sclk_root,
  output logic       hclk_root,
  output logic       qclk_root,
  output logic       cfg_root,
  output logic       s_rst,
  output logic       h_rst,
  output logic       q_rst,
  output logic       c_rst,
  output logic       ds,          // div_sync registered
  output logic [1:0] ec,          // schedule counter
  output logic       hclk_soon,   // the edge after next is an hclk edge
  output logic       hclk_next,   // the next edge is an hclk edge
  output logic       qclk_next    // the next edge is a qclk edge
);

  // ROOT GATES

  logic sclk_enable;

  // The sclk root goes through the same gate cell as hclk and qclk so that the three
  // roots have equal insertion delay. Its enable register sits on the raw clock because
  // a closed root could never reopen itself.
  always_ff @(posedge sclk) begin
    sclk_enable <= 1'b1;
  end

  clock_gate u_gate_sclk (
    .clk         (sclk),
    .enable      (sclk_enable),
    .test_enable (scan_mode),
    .gated_clk   (sclk_root)
  );

  clock_gate u_gate_hclk (
    .clk         (sclk),
    .enable      (hclk_next),
    .test_enable (scan_mode),
    .gated_clk   (hclk_root)
  );

  clock_gate u_gate_qclk (
    .clk         (sclk),
    .enable      (qclk_next),
    .test_enable (scan_mode),
    .gated_clk   (qclk_root)
  );

  clock_mux u_cfg_mux (
    .func_clk  (cfg_clk),
    .test_clk  (sclk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_root)
  );

  // DIVIDER COUNTER

  logic [1:0] ec_next;

  always_ff @(posedge sclk_root) begin
    ds <= div_sync;
  end

  // Unknown start states fall to the start state so the counter settles by itself
  always_comb begin
    if (ds) begin
      ec_next = 2'd1;
    end else begin
      case (ec)
        2'd0:    ec_next = 2'd1;
        2'd1:    ec_next = 2'd2;
        2'd2:    ec_next = 2'd3;
        2'd3:    ec_next = 2'd0;
        default: ec_next = 2'd1;
      endcase
    end
  end

  // No reset, so neither rst_n nor cfg_rst_n moves the clock phase
  always_ff @(posedge sclk_root) begin
    ec <= ec_next;
  end

  // SCHEDULE DELAY

  // Seven stages here and the gate's one-edge enable lead make the eight-edge delay
  logic [6:0] schedule_h;
  logic [6:0] schedule_q;

  always_ff @(posedge sclk_root) begin
    schedule_h <= {schedule_h[5:0], !ec[0]};
    schedule_q <= {schedule_q[5:0], ec == 2'd0};
  end

  assign hclk_soon = schedule_h[5];
  assign hclk_next = schedule_h[6];
  assign qclk_next = schedule_q[6];

  // RESETS

  reset_synchronizer u_sclk_reset (
    .clk         (sclk_root),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst         (s_rst)
  );

  // hclk and qclk follow s_rst at once and release at their own first edge after it,
  // which is a timed path inside one clock tree rather than a crossing
  always_ff @(posedge hclk_root or posedge s_rst) begin
    if (s_rst) begin
      h_rst <= 1'b1;
    end else begin
      h_rst <= 1'b0;
    end
  end

  always_ff @(posedge qclk_root or posedge s_rst) begin
    if (s_rst) begin
      q_rst <= 1'b1;
    end else begin
      q_rst <= 1'b0;
    end
  end

  reset_synchronizer u_cfg_reset (
    .clk         (cfg_root),
    .async_rst_n (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst         (c_rst)
  );

  // CLOCK PERIOD CHECKS

  hclk_period : assert property (@(posedge sclk_root) disable iff (s_rst || scan_mode)
    hclk_next |-> !$past(hclk_next));

  qclk_period : assert property (@(posedge sclk_root) disable iff (s_rst || scan_mode)
    qclk_next |-> !($past(qclk_next, 1) || $past(qclk_next, 2) || $past(qclk_next, 3)));

endmodule
