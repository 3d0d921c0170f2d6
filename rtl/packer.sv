// Packs four consecutive active cycles, tagged 0 to 3, into one record.
module packer (
  input  logic         clk,             // sclk root, feeds the quarter gates
  input  logic         run_clk,         // sclk run gate
  input  logic         rst,
  input  logic         scan_en,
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
  input  logic [3:0]   vote_early,
  input  logic [3:0]   vote_late,
  output logic [233:0] record,          // record without its constant bits
  output logic         record_ready,    // record complete, captured at the next edge
  output logic [15:0]  record_count,
  output logic [15:0]  slip_count
);

  logic [3:0]   quarter_clk;
  logic [31:0]  sample_mask;
  logic [7:0]   slot_votes;
  logic [15:0]  decision;
  logic [15:0]  slot_valid;
  logic [127:0] sample;
  logic [31:0]  vote;
  logic [3:0]   slip;
  logic [3:0]   invalid;
  logic [21:0]  phase;
  logic [15:0]  record_number;
  logic         realign;
  logic         first;
  logic         first_pending;          // run has made no record yet
  logic         run_start;
  logic         slip_step;
  logic         slips_full;             // slip count has reached its limit
  logic         record_done;

  // SLOT FIELDS OF ONE CYCLE
  assign sample_mask = {{8{in_slot_valid[3]}}, {8{in_slot_valid[2]}}, {8{in_slot_valid[1]}}, {8{in_slot_valid[0]}}};
  assign slot_votes = {vote_late[3], vote_early[3], vote_late[2], vote_early[2],
                       vote_late[1], vote_early[1], vote_late[0], vote_early[0]};

  // QUARTERS
  for (genvar j = 0; j < 4; j++) begin : quarter
    logic [3:0]  held_decision;
    logic [3:0]  held_valid;
    logic [31:0] held_sample;
    logic [7:0]  held_vote;
    logic        held_slip;
    logic        held_invalid;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_active & (in_quarter == 2'(j))),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk[j])
    );

    always_ff @(posedge quarter_clk[j]) begin
      held_decision <= in_decision & in_slot_valid;
      held_valid <= in_slot_valid;
      held_sample <= in_sample & sample_mask;
      held_vote <= slot_votes;
      held_slip <= in_slip;
      held_invalid <= in_invalid;
    end

    assign decision[4*j +: 4] = held_decision;
    assign slot_valid[4*j +: 4] = held_valid;
    assign sample[32*j +: 32] = held_sample;
    assign vote[8*j +: 8] = held_vote;
    assign slip[j] = held_slip;
    assign invalid[j] = held_invalid;
  end

  // RECORD HEADER
  always_ff @(posedge quarter_clk[0]) begin
    phase <= in_base;
    realign <= in_realign;
    first <= in_first | first_pending;
    record_number <= in_first ? 16'd0 : record_count;
  end

  // RECORD COMPLETION
  assign run_start = in_active & in_first;
  assign record_done = in_active & (in_quarter == 2'd3);

  always_ff @(posedge run_clk) begin
    if (rst) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= record_done;
    end
  end

  // A record cut short by div_sync never completes, so the count and the
  // first flag move only at the last quarter.
  always_ff @(posedge run_clk) begin
    if (run_start) begin
      record_count <= 16'd0;
      first_pending <= 1'b1;
    end else if (record_done) begin
      record_count <= record_count + 16'd1;
      first_pending <= 1'b0;
    end
  end

  // SLIP COUNT
  // Saturation is flagged one count ahead, which keeps the 16-bit compare
  // out of the increment path.
  assign slip_step = in_active & in_slip & ~slips_full;

  always_ff @(posedge run_clk) begin
    if (run_start) begin
      slip_count <= 16'(in_slip);
      slips_full <= 1'b0;
    end else if (slip_step) begin
      slip_count <= slip_count + 16'd1;
      slips_full <= slip_count == 16'hFFFE;
    end
  end

  // RECORD FIELDS
  assign record[15:0] = decision;
  assign record[31:16] = slot_valid;
  assign record[159:32] = sample;
  assign record[191:160] = vote;
  assign record[213:192] = phase;
  assign record[229:214] = record_number;
  assign record[230] = |slip;
  assign record[231] = realign;
  assign record[232] = |invalid;
  assign record[233] = first;

  // CAPTURE EDGE
  // The crossing takes the record at the edge after the last quarter, which
  // the schedule always makes a qclk edge.
  assert property (@(posedge clk) disable iff (rst) record_ready |-> qclk_next);

endmodule
