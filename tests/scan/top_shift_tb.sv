// ----------------------------------------------------------------------------
// top_shift_tb.sv: scan shift bench for the wsl_top netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module top_shift_tb;

  logic [3:0]  phase_clock;
  logic [47:0] scan_in;
  logic [47:0] scan_out;

  scan_shift_driver #(
    .CHAINS (48)
  ) u_driver (
    .phase_clock (phase_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift mode: functional clocks stopped, resets inactive, every other
  // input low
  wsl_top dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .s_axi_aclk    (1'b0),
    .s_axi_aresetn (1'b1),
    .s_axi_awaddr  (12'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .syn_data      (256'b0),
    .syn_valid     (1'b0),
    .syn_first     (1'b0),
    .syn_ready     (),
    .dec_valid     (),
    .dec_data      (),
    .dec_tag       (),
    .dec_credit    (8'b0),
    .dec_ack       (8'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_clk_p0   (phase_clock[0]),
    .scan_clk_p1   (phase_clock[1]),
    .scan_clk_p2   (phase_clock[2]),
    .scan_clk_p3   (phase_clock[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
