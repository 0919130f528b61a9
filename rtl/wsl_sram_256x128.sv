// ----------------------------------------------------------------------------
// wsl_sram_256x128.sv: history bank macro with gated clock
// ----------------------------------------------------------------------------

module wsl_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_enable;
  logic macro_clock;

  // Macro idle in shift
  assign macro_enable = chip_enable & ~scan_en;

  // The test enable is tied low so that the macro clock stays stopped in
  // shift. The macro holds no scan state, and every clock edge costs it a
  // full access energy.
  wsl_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (macro_enable)
  );

endmodule
