// Record output register and qclk phase indicator on the east edge.
module output_stage (
  input  logic         clk,             // qclk root
  input  logic         rst,             // q_rst
  input  logic         delayed_valid,
  input  logic [233:0] delayed_record,
  output logic         rec_valid,
  output logic [255:0] rec_data,
  output logic         rec_phase
);

  logic         present;
  logic [233:0] record;

  // OUTPUT REGISTER
  assign present = delayed_valid & ~rst;

  always_ff @(posedge clk) begin
    rec_valid <= present;
    record <= delayed_record & {234{present}};
  end

  // PHASE INDICATOR
  always_ff @(posedge clk) begin
    rec_phase <= ~rst & ~rec_phase;
  end

  // RECORD LAYOUT
  assign rec_data[191:0] = record[191:0];
  assign rec_data[223:192] = {{10{record[213]}}, record[213:192]};
  assign rec_data[239:224] = record[229:214];
  assign rec_data[243:240] = record[233:230];
  assign rec_data[255:244] = 12'd0;

endmodule
