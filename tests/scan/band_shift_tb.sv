// ----------------------------------------------------------------------------
// band_shift_tb.sv: scan shift bench for the wsl_band netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module band_shift_tb;

  logic [3:0] phase_clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(
    .CHAINS (4)
  ) u_driver (
    .phase_clock (phase_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift mode: resets inactive, every functional input low
  wsl_band dut (
    .clk        (phase_clock[0]),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wr_valid   (1'b0),
    .wr_bank    (2'b0),
    .wr_slot    (8'b0),
    .wr_data    (128'b0),
    .win_valid  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_addr   (3'b0),
    .cfg_data   (32'b0),
    .row_valid  (),
    .row_data   (),
    .row_tag    (),
    .row_credit (1'b0)
  );

endmodule
