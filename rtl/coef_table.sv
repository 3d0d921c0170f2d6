// Coefficient table of one interpolator, held in a single-port SRAM macro.
module coef_table #(
  parameter int TAPS = 4
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [7*TAPS-1:0] write_data,
  output logic [7*TAPS-1:0] read_data
);

  if (TAPS == 4) begin : gen_macro
    fakeram7_64x28 u_sram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : gen_macro
    fakeram7_64x21 u_sram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
