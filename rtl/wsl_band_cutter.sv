// ----------------------------------------------------------------------------
// wsl_band_cutter.sv: tile row column shifter
// ----------------------------------------------------------------------------

module wsl_band_cutter
  import wsl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       clear,
  input  logic                       fetch_valid,
  input  logic [7:0]                 fetch_tag,
  input  logic [TILES-1:0][5:0]            tile_offset,
  input  logic [BANKS*WORD_BITS-1:0] read_row,

  output logic                       cut_valid,
  output logic [ROW_BITS-1:0]        cut_row,
  output logic [BAND_TAG_BITS-1:0]   cut_tag
);

  // ==========================================================================
  // Tile sequence
  // ==========================================================================

  logic       busy;
  logic [1:0] tile;
  logic [7:0] round_tag;
  logic [5:0] next_offset;
  logic [2:0] select_16;
  logic [3:0] select_4;
  logic [3:0] select_1;

  assign next_offset = fetch_valid ? tile_offset[0] : tile_offset[tile + 2'd1];

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      busy <= 1'b0;
      tile <= 2'd0;
    end else if (fetch_valid) begin
      busy <= 1'b1;
      tile <= 2'd0;
    end else if (busy) begin
      busy <= tile != 2'd3;
      tile <= tile + 2'd1;
    end
  end

  // Shifter selects, decoded one cycle ahead
  // An offset of 48 or more sets no 16-column select, so the row reads as
  // zero instead of wrapping.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      select_16 <= 3'd0;
      select_4  <= 4'd0;
      select_1  <= 4'd0;
    end else if (fetch_valid || busy) begin
      select_16 <= 3'b001 << next_offset[5:4];
      select_4  <= 4'b0001 << next_offset[3:2];
      select_1  <= 4'b0001 << next_offset[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      round_tag <= fetch_tag;
    end
  end

  // ==========================================================================
  // Column shifter
  // ==========================================================================

  // Three AND-OR stages on 8-bit columns, largest step first. Columns past
  // the band row edge read as zero.
  logic [63:0][7:0] column;
  logic [33:0][7:0] shift_16;
  logic [21:0][7:0] shift_4;
  logic [18:0][7:0] shift_1;

  assign column = read_row;

  for (genvar i = 0; i < 34; i++) begin : g_shift_16
    if (i + 32 < 64) begin : g_inside
      assign shift_16[i] = ({8{select_16[0]}} & column[i])
                         | ({8{select_16[1]}} & column[i + 16])
                         | ({8{select_16[2]}} & column[i + 32]);
    end else begin : g_edge
      assign shift_16[i] = ({8{select_16[0]}} & column[i])
                         | ({8{select_16[1]}} & column[i + 16]);
    end
  end

  for (genvar i = 0; i < 22; i++) begin : g_shift_4
    assign shift_4[i] = ({8{select_4[0]}} & shift_16[i])
                      | ({8{select_4[1]}} & shift_16[i + 4])
                      | ({8{select_4[2]}} & shift_16[i + 8])
                      | ({8{select_4[3]}} & shift_16[i + 12]);
  end

  for (genvar i = 0; i < 19; i++) begin : g_shift_1
    assign shift_1[i] = ({8{select_1[0]}} & shift_4[i])
                      | ({8{select_1[1]}} & shift_4[i + 1])
                      | ({8{select_1[2]}} & shift_4[i + 2])
                      | ({8{select_1[3]}} & shift_4[i + 3]);
  end

  // ==========================================================================
  // Cutter output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    cut_row <= shift_1;
    cut_tag <= {tile, round_tag};
  end

endmodule
