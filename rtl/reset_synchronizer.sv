// Reset synchronizer that asserts at once and releases after two clk edges.
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode holds the domain out of reset so the chains shift freely
  assign rst = !stage2 && !scan_mode;

endmodule
