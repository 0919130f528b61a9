// ----------------------------------------------------------------------------
// wsl_clock_gate.sv: integrated clock gate cell wrapper
// ----------------------------------------------------------------------------

module wsl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
