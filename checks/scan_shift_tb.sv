// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN = 256;         // bits compared beyond the longest chain
  localparam int  SHOWN_MISMATCHES = 4; // per chain

  // PORTS
  logic         sclk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         div_sync = 1'b0;
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          rec_valid;
  wire  [255:0] rec_data;
  wire          rec_phase;
  wire  [7:0]   scan_out;

  bobwhite_cdr dut (
    .sclk      (sclk),
    .rst_n     (rst_n),
    .div_sync  (div_sync),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_phase (rec_phase),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // cfg_clk stays low, since scan_mode puts the register domain on sclk.
  always #(PERIOD_NS / 2) sclk = ~sclk;

  // CHAINS
  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int failures;

  initial begin
    int longest;
    int value;

    failures = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), length[i])
          || !$value$plusargs($sformatf("chain%0d_inverts=%%d", i), value)) begin
        $display("FAIL scan shift: no length or polarity given for chain %0d", i);
        $error("missing plusargs");
        $finish;
      end
      inverts[i] = value[0];
      longest = (length[i] > longest) ? length[i] : longest;
    end
    cycles = longest + MARGIN;

    for (int i = 0; i < CHAINS; i++)
      for (int cycle = 0; cycle <= cycles; cycle++)
        pattern[i].push_back(1'($urandom));

    // SHIFT
    // Bit k goes in ahead of rising edge k+1 and, on a chain of n flops, is on scan_out
    // after edge k+n. Outputs are read and inputs changed at the falling edge.
    for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge sclk);
      for (int i = 0; i < CHAINS; i++) begin
        if (edge_count >= length[i]) begin
          logic expected;
          expected = pattern[i][edge_count - length[i]] ^ inverts[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= SHOWN_MISMATCHES)
              $display("chain %0d after edge %0d: scan_out %b, expected %b (bit %0d)", i, edge_count,
                       scan_out[i], expected, edge_count - length[i]);
          end
        end
        scan_in[i] = pattern[i][edge_count];
      end
    end

    // RESULT
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", i, length[i],
               inverts[i] ? "inverting" : "not inverting", compared[i], mismatches[i]);
      $display("FIGURE scan_chain%0d_mismatches %0d", i, mismatches[i]);
      if (mismatches[i] > 0 || compared[i] < MARGIN) begin
        $display("FAIL scan shift: chain %0d shifted %0d of %0d bits wrong", i, mismatches[i], compared[i]);
        failures++;
      end
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failures > 0)
      $error("%0d chains failed", failures);
    else
      $display("PASS scan shift");
    $finish;
  end

endmodule
