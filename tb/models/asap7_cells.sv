// ----------------------------------------------------------------------------
// asap7_cells.sv: simulation models of kit cells used in wrappers
// ----------------------------------------------------------------------------

// ============================================================================
// Clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ============================================================================
// AND-OR
// ============================================================================

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ============================================================================
// Inverter
// ============================================================================

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
