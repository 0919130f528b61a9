// ----------------------------------------------------------------------------
// wsl_clock_reset.sv: shift clock selection and reset pipelines
// ----------------------------------------------------------------------------

module wsl_clock_reset
  import wsl_pkg::*;
(
  input  logic                  clk,
  input  logic                  s_axi_aclk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [TOP_GROUPS-1:0] scan_clock,
  output logic [BANDS-1:0]      band_clock,
  output logic [TOP_GROUPS-1:0] group_clock,
  output logic                  axi_clock,
  output logic [BANDS-1:0]      band_reset_n,
  output logic [TOP_GROUPS-1:0] group_reset_n
);

  // AXI registers shift with group 1
  localparam int AXI_GROUP = 1;

  logic pin_reset_n;

  // Band clocks
  for (genvar band = 0; band < BANDS; band++) begin : g_band_clock
    wsl_clock_mux u_band_clock_mux (
      .test_select (test_mode),
      .func_clock  (clk),
      .test_clock  (scan_clock[band_phase(band)]),
      .clock_out   (band_clock[band])
    );
  end

  // Top shift group clocks
  for (genvar group = 0; group < TOP_GROUPS; group++) begin : g_group_clock
    wsl_clock_mux u_group_clock_mux (
      .test_select (test_mode),
      .func_clock  (clk),
      .test_clock  (scan_clock[group]),
      .clock_out   (group_clock[group])
    );
  end

  // AXI clock
  wsl_clock_mux u_axi_clock_mux (
    .test_select (test_mode),
    .func_clock  (s_axi_aclk),
    .test_clock  (scan_clock[AXI_GROUP]),
    .clock_out   (axi_clock)
  );

  // Reset capture at the pin
  always_ff @(posedge group_clock[0]) begin
    pin_reset_n <= rst_n;
  end

  // Every partition and group sees two stages
  for (genvar band = 0; band < BANDS; band++) begin : g_band_reset
    localparam int PHASE = band_phase(band);

    logic stage_reset_n;

    always_ff @(posedge group_clock[PHASE]) begin
      stage_reset_n <= pin_reset_n;
    end

    assign band_reset_n[band] = stage_reset_n;
  end

  for (genvar group = 0; group < TOP_GROUPS; group++) begin : g_group_reset
    logic stage_reset_n;

    always_ff @(posedge group_clock[group]) begin
      stage_reset_n <= pin_reset_n;
    end

    assign group_reset_n[group] = stage_reset_n;
  end

endmodule
