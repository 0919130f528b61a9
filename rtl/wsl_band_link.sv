// ----------------------------------------------------------------------------
// wsl_band_link.sv: row output register and link credits
// ----------------------------------------------------------------------------

module wsl_band_link
  import wsl_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic                     clear,
  input  logic                     row_credit,

  input  logic                     cut_valid,
  input  logic [ROW_BITS-1:0]      cut_row,
  input  logic [BAND_TAG_BITS-1:0] cut_tag,

  input  logic                     fifo_empty,
  input  logic [ROW_BITS-1:0]      fifo_row,
  input  logic [BAND_TAG_BITS-1:0] fifo_tag,
  output logic                     fifo_push,
  output logic                     fifo_pop,

  output logic                     row_sent,
  output logic                     row_valid,
  output logic [ROW_BITS-1:0]      row_data,
  output logic [BAND_TAG_BITS-1:0] row_tag
);

  localparam int LINK_CREDIT_BITS = (LINK_CREDITS < 8) ? 3 : 4;

  logic                   credit_return;
  logic [LINK_CREDIT_BITS-1:0] credits;
  logic                   can_send;

  // Credit pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= row_credit;
    end
  end

  // ==========================================================================
  // Send decision
  // ==========================================================================

  // A credit returning this cycle can be spent at once
  assign can_send = (credits != '0) | credit_return;

  assign row_sent  = can_send & (cut_valid | ~fifo_empty);
  assign fifo_push = cut_valid & ~(can_send & fifo_empty);
  assign fifo_pop  = row_sent & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      credits <= LINK_CREDIT_BITS'(LINK_CREDITS);
    end else begin
      credits <= credits - LINK_CREDIT_BITS'(row_sent) + LINK_CREDIT_BITS'(credit_return);
    end
  end

  // ==========================================================================
  // Row output register
  // ==========================================================================

  // The cutter row passes straight through while the FIFO is empty
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_sent;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= fifo_empty ? cut_row : fifo_row;
    row_tag  <= fifo_empty ? cut_tag : fifo_tag;
  end

endmodule
