// Alexander phase detector over the four slots of an input cycle.
module phase_detector (
  input  logic       clk,               // sclk run gate
  input  logic       in_active,
  input  logic       in_first,
  input  logic       in_invalid,
  input  logic [3:0] in_slot_valid,
  input  logic [3:0] in_decision,
  input  logic [3:0] in_edge_decision,
  output logic [3:0] vote_early,
  output logic [3:0] vote_late
);

  logic       last_valid;               // last taken UI of the previous cycle
  logic       last_decision;
  logic [3:0] slot_valid;
  logic [3:0] previous_valid;
  logic [3:0] previous_decision;
  logic [3:0] transition;

  // PREDECESSOR OF EACH SLOT
  assign slot_valid = in_slot_valid & {4{in_active}};
  assign previous_valid = {slot_valid[2:0], last_valid & ~in_first};
  assign previous_decision = {in_decision[2:0], last_decision};

  // VOTES
  assign transition = slot_valid & previous_valid & (in_decision ^ previous_decision);
  assign vote_early = transition & ~(in_edge_decision ^ previous_decision);
  assign vote_late = transition & (in_edge_decision ^ previous_decision);

  // LAST UI OF THE CYCLE
  // The last taken slot always reads samples of its own cycle, so an invalid
  // cycle voids it. Otherwise it is the highest valid slot whenever the next
  // cycle's slot 0 can vote, which spares the count of taken slots.
  always_ff @(posedge clk) begin
    last_valid <= (|slot_valid) & ~in_invalid;
    last_decision <= slot_valid[3] ? in_decision[3] :
                     slot_valid[2] ? in_decision[2] :
                     slot_valid[1] ? in_decision[1] :
                     in_decision[0];
  end

endmodule
