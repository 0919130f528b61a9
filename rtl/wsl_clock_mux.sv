// ----------------------------------------------------------------------------
// wsl_clock_mux.sv: test clock select from kit cells
// ----------------------------------------------------------------------------

module wsl_clock_mux (
  input  logic test_select,
  input  logic func_clock,
  input  logic test_clock,
  output logic clock_out
);

  logic test_select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_select),
    .Y (test_select_n)
  );

  AO22x2_ASAP7_75t_R u_select_gate (
    .A1 (test_clock),
    .A2 (test_select),
    .B1 (func_clock),
    .B2 (test_select_n),
    .Y  (clock_out)
  );

endmodule
