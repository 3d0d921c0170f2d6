// Three-cycle sample window around the cycle being interpolated.
module sample_window #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   sample_valid,
  input  logic [127:0]           sample_data,
  output logic [8*(27+TAPS)-1:0] window,         // indices -13 to 13+TAPS, lowest first
  output logic                   previous_valid,
  output logic                   current_valid,
  output logic                   next_valid
);

  localparam int NEXT_SAMPLES = TAPS - 2;

  logic [127:0] next_data;
  logic [127:0] current_data;
  logic [103:0] previous_data;    // samples 3 to 15

  always_ff @(posedge clk) begin
    next_data     <= sample_data;
    current_data  <= next_data;
    previous_data <= current_data[127:24];
  end

  // The flags need no reset, because the input stage clears the flag that shifts in
  always_ff @(posedge clk) begin
    next_valid     <= sample_valid;
    current_valid  <= next_valid;
    previous_valid <= current_valid;
  end

  assign window = {next_data[8*NEXT_SAMPLES-1:0], current_data, previous_data};

endmodule
