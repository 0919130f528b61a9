// ----------------------------------------------------------------------------
// wsl_fourstate_tb.sv: control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wsl_fourstate_tb;

  // Every register starts unknown, as Icarus leaves it
  reg          clk;
  reg          s_axi_aclk;
  reg          rst_n;
  reg          s_axi_aresetn;
  reg  [3:0]   scan_clk;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire         syn_ready;
  wire [7:0]   dec_valid;
  wire [1215:0] dec_data;
  wire [103:0] dec_tag;
  wire [47:0]  scan_out;
  integer      cycle;
  integer      failures;

  wsl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .syn_data      (256'h0),
    .syn_valid     (1'b0),
    .syn_first     (1'b0),
    .syn_ready     (syn_ready),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_tag       (dec_tag),
    .dec_credit    (8'h0),
    .dec_ack       (8'h0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk_p0   (scan_clk[0]),
    .scan_clk_p1   (scan_clk[1]),
    .scan_clk_p2   (scan_clk[2]),
    .scan_clk_p3   (scan_clk[3]),
    .scan_in       (48'h0),
    .scan_out      (scan_out)
  );

  // Control outputs that must be known
  wire [63:0] control = {syn_ready, dec_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                         s_axi_bvalid, s_axi_rvalid, scan_out};

  // Clocks: aclk rises with every second clk edge
  initial begin
    clk        = 1'b0;
    s_axi_aclk = 1'b0;
    scan_clk   = 4'h0;
    forever begin
      #0.5;
      clk        = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Both resets for their minimum length: 16 clk and 4 aclk cycles
  initial begin
    failures      = 0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
      @(posedge clk);
      if (cycle == 8) begin
        s_axi_aresetn <= 1'b1;
      end
    end
    rst_n <= 1'b1;

    // Checked right after the reset and for the next 100 cycles
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      #0.25;
      if ((^control) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("unknown control output at %0.2f ns: syn_ready %b dec_valid %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %h",
                   $realtime, syn_ready, dec_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                   s_axi_rvalid, scan_out);
        end
      end
      @(posedge clk);
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL: %0d checks saw an unknown control output", failures);
    $fatal(1);
  end

endmodule
