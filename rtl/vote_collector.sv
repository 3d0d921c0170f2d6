// Early and late vote counts since the last hclk edge.
module vote_collector (
  input  logic       clk,               // sclk run gate
  input  logic       rst,
  input  logic       hclk_next,
  input  logic [3:0] vote_early,        // votes of cycle e-8, counted at edge e
  input  logic [3:0] vote_late,
  output logic [4:0] count_early,       // read by the loop at the next hclk edge
  output logic [4:0] count_late
);

  logic [2:0] cycle_early;
  logic [2:0] cycle_late;
  logic [4:0] start_early;
  logic [4:0] start_late;

  // VOTES OF ONE CYCLE
  assign cycle_early = 3'(vote_early[0]) + 3'(vote_early[1]) + 3'(vote_early[2]) + 3'(vote_early[3]);
  assign cycle_late = 3'(vote_late[0]) + 3'(vote_late[1]) + 3'(vote_late[2]) + 3'(vote_late[3]);

  // RESTART AT EVERY HCLK EDGE
  assign start_early = hclk_next ? 5'd0 : count_early;
  assign start_late = hclk_next ? 5'd0 : count_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_early <= '0;
      count_late <= '0;
    end else begin
      count_early <= start_early + 5'(cycle_early);
      count_late <= start_late + 5'(cycle_late);
    end
  end

endmodule
