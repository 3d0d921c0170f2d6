// Polyphase interpolator of one slot position, with its coefficient table.
module interpolator #(
  parameter int TAPS = 4,
  parameter bit EDGE = 1'b0        // edge samples need the decision alone
) (
  input  logic                   clk,
  input  logic                   root_clk,
  input  logic                   rst,
  input  logic                   read_enable,
  input  logic [27:0]            tap_select,
  input  logic [5:0]             phase_address,
  input  logic [8*(27+TAPS)-1:0] window,
  input  logic                   table_mode,
  input  logic                   table_selected,
  input  logic                   table_enable,
  input  logic                   table_write,
  input  logic [5:0]             table_address,
  input  logic [7*TAPS-1:0]      table_wdata,
  output logic [7*TAPS-1:0]      table_rdata,
  output logic [7:0]             sample,
  output logic                   decision
);

  localparam int WORD = 7 * TAPS;

  // TABLE PINS
  // The pin registers run on the root clock, because table accesses come while
  // the run gate is closed and the enable has to fall after each access.
  logic            table_access;
  logic            table_owner;     // the last access went to this table
  logic            sram_enable;
  logic            sram_write;
  logic [5:0]      sram_address;    // loaded at m+2 for cycle m
  logic [WORD-1:0] word;

  assign table_access = table_mode && table_enable && table_selected;

  always_ff @(posedge root_clk) begin
    sram_address <= table_mode ? table_address : phase_address;
  end

  always_ff @(posedge root_clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      table_owner <= 1'b0;
    end else begin
      sram_enable <= table_mode ? table_access : read_enable;
      sram_write  <= table_access && table_write;
      if (table_mode && table_enable)
        table_owner <= table_selected;
    end
  end

  coef_table #(
    .TAPS (TAPS)
  ) u_table (
    .clk        (root_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (table_wdata),
    .read_data  (word)
  );

  assign table_rdata = {WORD{table_owner}} & word;

  // TAP SELECT
  logic [27:0]          select;
  logic [TAPS-1:0][7:0] tap_next;
  logic [TAPS-1:0][7:0] taps;

  always_ff @(posedge clk) begin
    select <= tap_select;
  end

  // One-hot select over the window
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_next[t] = '0;
      for (int s = 0; s < 28; s++)
        tap_next[t] |= {8{select[s]}} & window[8*(s+t) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    taps <= tap_next;
  end

  // COEFFICIENTS
  logic [TAPS-1:0][7:0] held_taps;
  logic [WORD-1:0]      coefficients;

  // Taps wait a cycle for the table read
  always_ff @(posedge clk) begin
    held_taps    <= taps;
    coefficients <= word;
  end

  // PRODUCTS
  logic signed [14:0] product [TAPS];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++)
      product[t] <= $signed(held_taps[t]) * $signed(coefficients[7*t +: 7]);
  end

  // SUM
  logic signed [16:0] total;
  logic signed [16:0] sum;

  always_comb begin
    total = '0;
    for (int t = 0; t < TAPS; t++)
      total += 17'(product[t]);
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

  // ROUNDING
  if (EDGE) begin : gen_edge
    // Sign of y, which is the sign of sum + 16
    always_ff @(posedge clk) begin
      decision <= sum >= -17'sd16;
    end

    assign sample = '0;
  end else begin : gen_data
    logic signed [11:0] scaled;
    logic        [7:0]  level;

    assign scaled = 12'((sum + 17'sd16) >>> 5);

    // Saturate to eight bits
    always_comb begin
      if (scaled > 12'sd127)
        level = 8'h7f;
      else if (scaled < -12'sd128)
        level = 8'h80;
      else
        level = scaled[7:0];
    end

    always_ff @(posedge clk) begin
      sample <= level;
    end

    assign decision = !sample[7];
  end

endmodule
