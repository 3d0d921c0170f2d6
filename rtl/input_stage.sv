// Port register of the sample bus.
module input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  output logic         sample_valid,
  output logic [127:0] sample_data
);

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

  // Samples taken during reset count as invalid
  always_ff @(posedge clk) begin
    if (rst)
      sample_valid <= 1'b0;
    else
      sample_valid <= smp_valid;
  end

endmodule
