// Takes a complete record from the packer into the qclk domain.
module record_crossing (
  input  logic         clk,             // qclk root
  input  logic         rst,             // q_rst
  input  logic         scan_en,
  input  logic         record_ready,    // sclk register, set one sclk period before this edge
  input  logic [233:0] record,
  input  logic [8:0]   record_delay,
  output logic         capture_valid,
  output logic [233:0] capture,
  output logic [8:0]   delay_setting    // delay of the current run
);

  logic capture_clk;

  // CAPTURE
  // The last quarter and the ready flag have one sclk period to arrive, so
  // this register is placed beside the packer.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (record_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= record;
  end

  // A register-port reset clears the configuration while records are still
  // in flight, so the delay is taken with the run's first record and held.
  always_ff @(posedge capture_clk) begin
    if (record[233]) begin
      delay_setting <= record_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= record_ready;
    end
  end

endmodule
