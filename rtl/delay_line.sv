// Delays each record by 0 to 256 qclk cycles in eight register-file banks.
module delay_line (
  input  logic         clk,             // qclk root
  input  logic         rst,             // q_rst
  input  logic         scan_en,
  input  logic         record_ready,    // sclk register: a record is captured at the next edge
  input  logic         capture_valid,
  input  logic [233:0] capture,
  input  logic [8:0]   delay_setting,
  output logic         delayed_valid,   // loaded into the output register at the next edge
  output logic [233:0] delayed_record,
  output logic         busy             // a record is in the crossing, the delay line or the output
);

  logic [255:0] write_word;
  logic [7:0]   write_pointer;
  logic [1:0]   write_half;
  logic [3:0]   write_quarter;
  logic [7:0]   read_offset;
  logic [7:0]   read_pointer;
  logic [1:0]   read_enable;
  logic         read_half;              // half read at the last edge
  logic [255:0] read_word_0;
  logic [255:0] read_word_1;
  logic [234:0] read_entry;
  logic         bypass;                 // delay of 0
  logic         read_early;             // delay of 256
  logic         bypass_clk;
  logic         early_clk;
  logic [234:0] bypass_entry;
  logic [234:0] early_entry;
  logic [234:0] source_entry;
  logic         first_capture;
  logic         armed;
  logic         fresh;
  logic [8:0]   settle_count;
  logic [8:0]   settle_next;
  logic [8:0]   busy_count;
  logic [8:0]   busy_next;

  // WRITE SIDE
  // Bit 234 marks an entry that holds a record. Its quarter is written at
  // every edge so that an edge without a record leaves an empty entry, and
  // the other quarters are written only with a record.
  assign write_word = {21'd0, capture_valid, capture};
  assign write_half = {write_pointer[7], ~write_pointer[7]};
  assign write_quarter = {1'b1, {3{capture_valid}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // READ SIDE
  // A delay of 256 would read the address being written, so it reads one
  // edge early through a register. A delay of 0 takes the bypass and leaves
  // the banks unread.
  assign bypass = delay_setting == 9'd0;
  assign read_early = delay_setting[8];
  assign read_offset = delay_setting[7:0] | {8{read_early}};
  assign read_pointer = write_pointer - read_offset;
  assign read_enable = {read_pointer[7], ~read_pointer[7]} & {2{~bypass}};

  always_ff @(posedge clk) begin
    read_half <= read_pointer[7];
  end

  assign read_entry = read_half ? read_word_1[234:0] : read_word_0[234:0];

  // BANKS
  delay_bank u_bank_0 (
    .clk           (clk),
    .write_enable  (write_half[0] & write_quarter[0]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[63:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_0[63:0])
  );

  delay_bank u_bank_1 (
    .clk           (clk),
    .write_enable  (write_half[0] & write_quarter[1]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[127:64]),
    .read_enable   (read_enable[0]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_0[127:64])
  );

  delay_bank u_bank_2 (
    .clk           (clk),
    .write_enable  (write_half[0] & write_quarter[2]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[191:128]),
    .read_enable   (read_enable[0]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_0[191:128])
  );

  delay_bank u_bank_3 (
    .clk           (clk),
    .write_enable  (write_half[0] & write_quarter[3]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[255:192]),
    .read_enable   (read_enable[0]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_0[255:192])
  );

  delay_bank u_bank_4 (
    .clk           (clk),
    .write_enable  (write_half[1] & write_quarter[0]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[63:0]),
    .read_enable   (read_enable[1]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_1[63:0])
  );

  delay_bank u_bank_5 (
    .clk           (clk),
    .write_enable  (write_half[1] & write_quarter[1]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[127:64]),
    .read_enable   (read_enable[1]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_1[127:64])
  );

  delay_bank u_bank_6 (
    .clk           (clk),
    .write_enable  (write_half[1] & write_quarter[2]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[191:128]),
    .read_enable   (read_enable[1]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_1[191:128])
  );

  delay_bank u_bank_7 (
    .clk           (clk),
    .write_enable  (write_half[1] & write_quarter[3]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_word[255:192]),
    .read_enable   (read_enable[1]),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_word_1[255:192])
  );

  // BYPASS AND EARLY-READ REGISTERS
  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_entry <= write_word[234:0];
  end

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (read_early),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_entry <= read_entry;
  end

  assign source_entry = bypass ? bypass_entry : read_early ? early_entry : read_entry;

  // STALE ENTRIES
  // Entries from before a reset, or records of an earlier run under another
  // delay, are still in the banks. After the first record of a run is
  // captured, every read is blocked until that record comes out.
  assign first_capture = capture_valid & capture[233];
  assign settle_next = first_capture ? delay_setting : settle_count - 9'(settle_count != 9'd0);

  always_ff @(posedge clk) begin
    settle_count <= settle_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      fresh <= 1'b0;
    end else begin
      armed <= armed | first_capture;
      fresh <= (armed | first_capture) & (settle_next == 9'd0);
    end
  end

  assign delayed_valid = source_entry[234] & fresh & ~first_capture;
  assign delayed_record = source_entry[233:0];

  // DRAIN STATUS
  // Each capture restarts a count of D+2 edges, after which its record has
  // left the output register.
  assign busy_next = capture_valid ? delay_setting + 9'd2 : busy_count - 9'(busy_count != 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
      busy <= 1'b0;
    end else begin
      busy_count <= busy_next;
      busy <= record_ready | (busy_next != 9'd0);
    end
  end

endmodule
