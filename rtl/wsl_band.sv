// ----------------------------------------------------------------------------
// wsl_band.sv: band partition, history to tile row link
// ----------------------------------------------------------------------------

module wsl_band
  import wsl_pkg::*;
#(
  parameter int SLAB_FIFO_DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [BAND_CHAINS-1:0]     scan_in,
  output logic [BAND_CHAINS-1:0]     scan_out,

  input  logic                       wr_valid,
  input  logic [1:0]                 wr_bank,
  input  logic [SLOT_BITS-1:0]       wr_slot,
  input  logic [WORD_BITS-1:0]       wr_data,

  input  logic                       win_valid,

  input  logic                       cfg_valid,
  input  logic [2:0]                 cfg_addr,
  input  logic [31:0]                cfg_data,

  output logic                       row_valid,
  output logic [ROW_BITS-1:0]        row_data,
  output logic [BAND_TAG_BITS-1:0]   row_tag,
  input  logic                       row_credit
);

  localparam int ENTRY_BITS = ROW_BITS + BAND_TAG_BITS;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [4:0]      last_round;
  logic [5:0]      commit_rounds;
  logic [TILES-1:0][5:0] tile_offset;
  logic            clear;

  wsl_band_config u_config (
    .clk           (clk),
    .reset_n       (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .last_round    (last_round),
    .commit_rounds (commit_rounds),
    .tile_offset   (tile_offset),
    .clear         (clear)
  );

  // ==========================================================================
  // Address generator
  // ==========================================================================

  logic                 read_enable;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 fetch_valid;
  logic [7:0]           fetch_tag;
  logic                 write_holding;
  logic                 row_sent;

  wsl_band_agen #(
    .FIFO_DEPTH (SLAB_FIFO_DEPTH)
  ) u_agen (
    .clk           (clk),
    .reset_n       (reset_n),
    .win_valid     (win_valid),
    .clear         (clear),
    .last_round    (last_round),
    .commit_rounds (commit_rounds),
    .write_holding (write_holding),
    .row_sent      (row_sent),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .fetch_valid   (fetch_valid),
    .fetch_tag     (fetch_tag)
  );

  // ==========================================================================
  // History
  // ==========================================================================

  logic [BANKS*WORD_BITS-1:0] read_row;

  wsl_band_history u_history (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_slot       (wr_slot),
    .wr_data       (wr_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .fetch_valid   (fetch_valid),
    .write_holding (write_holding),
    .read_row      (read_row)
  );

  // ==========================================================================
  // Cutter
  // ==========================================================================

  logic                     cut_valid;
  logic [ROW_BITS-1:0]      cut_row;
  logic [BAND_TAG_BITS-1:0] cut_tag;

  wsl_band_cutter u_cutter (
    .clk         (clk),
    .reset_n     (reset_n),
    .clear       (clear),
    .fetch_valid (fetch_valid),
    .fetch_tag   (fetch_tag),
    .tile_offset (tile_offset),
    .read_row    (read_row),
    .cut_valid   (cut_valid),
    .cut_row     (cut_row),
    .cut_tag     (cut_tag)
  );

  // ==========================================================================
  // Slab FIFO
  // ==========================================================================

  logic                     fifo_push;
  logic                     fifo_pop;
  logic                     fifo_empty;
  logic [ROW_BITS-1:0]      fifo_row;
  logic [BAND_TAG_BITS-1:0] fifo_tag;

  wsl_band_slab_fifo #(
    .DEPTH (SLAB_FIFO_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_slab_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .push      (fifo_push),
    .push_data ({cut_tag, cut_row}),
    .pop       (fifo_pop),
    .empty     (fifo_empty),
    .head_data ({fifo_tag, fifo_row})
  );

  // ==========================================================================
  // Link
  // ==========================================================================

  wsl_band_link u_link (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (clear),
    .row_credit (row_credit),
    .cut_valid  (cut_valid),
    .cut_row    (cut_row),
    .cut_tag    (cut_tag),
    .fifo_empty (fifo_empty),
    .fifo_row   (fifo_row),
    .fifo_tag   (fifo_tag),
    .fifo_push  (fifo_push),
    .fifo_pop   (fifo_pop),
    .row_sent   (row_sent),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .row_tag    (row_tag)
  );

endmodule
