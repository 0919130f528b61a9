// ----------------------------------------------------------------------------
// wsl_spine_pipe.sv: write, configuration and credit stages
// ----------------------------------------------------------------------------

module wsl_spine_pipe
  import wsl_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  // Write bus from the distributor
  input  logic [BANDS-1:0]                 wr_valid,
  input  logic [1:0]                       wr_bank,
  input  logic [SLOT_BITS-1:0]             wr_slot,
  input  logic [WORD_BITS-1:0]             wr_data,
  input  logic                             round_written,

  // Configuration bus
  input  logic                             cfg_valid,
  input  logic [2:0]                       cfg_addr,
  input  logic [31:0]                      cfg_data,

  // Window start and link credits
  input  logic                             window_start,
  input  logic [BANDS-1:0]                 row_credit,

  // Partition pins
  output logic [BANDS-1:0]                 band_wr_valid,
  output logic [BANDS-1:0][1:0]            band_wr_bank,
  output logic [BANDS-1:0][SLOT_BITS-1:0]  band_wr_slot,
  output logic [BANDS-1:0][WORD_BITS-1:0]  band_wr_data,
  output logic [BANDS-1:0]                 band_cfg_valid,
  output logic [BANDS-1:0][2:0]            band_cfg_addr,
  output logic [BANDS-1:0][31:0]           band_cfg_data,
  output logic [BANDS-1:0]                 band_win_valid,
  output logic [BANDS-1:0]                 band_row_credit,

  output logic                             round_at_bands
);

  // Second stages are split between the north and south halves of the spine
  localparam int HALVES = 2;

  logic [BANDS-1:0]                 write_valid_first;
  logic [1:0]                       write_bank_first;
  logic [SLOT_BITS-1:0]             write_slot_first;
  logic [WORD_BITS-1:0]             write_data_first;
  logic                             round_first;
  logic                             config_valid_first;
  logic [2:0]                       config_addr_first;
  logic [31:0]                      config_data_first;

  logic [HALVES-1:0][1:0]           write_bank_second;
  logic [HALVES-1:0][SLOT_BITS-1:0] write_slot_second;
  logic [HALVES-1:0][WORD_BITS-1:0] write_data_second;
  logic [HALVES-1:0][2:0]           config_addr_second;
  logic [HALVES-1:0][31:0]          config_data_second;
  logic                             window_stage;

  // ==========================================================================
  // First stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_first  <= '0;
      round_first        <= 1'b0;
      config_valid_first <= 1'b0;
    end else begin
      write_valid_first  <= wr_valid;
      round_first        <= round_written;
      config_valid_first <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_first  <= wr_bank;
    write_slot_first  <= wr_slot;
    write_data_first  <= wr_data;
    config_addr_first <= cfg_addr;
    config_data_first <= cfg_data;
  end

  // ==========================================================================
  // Second stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_wr_valid  <= '0;
      band_cfg_valid <= '0;
      round_at_bands <= 1'b0;
    end else begin
      band_wr_valid  <= write_valid_first;
      band_cfg_valid <= {BANDS{config_valid_first}};
      round_at_bands <= round_first;
    end
  end

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    always_ff @(posedge clk) begin
      write_bank_second[half]  <= write_bank_first;
      write_slot_second[half]  <= write_slot_first;
      write_data_second[half]  <= write_data_first;
      config_addr_second[half] <= config_addr_first;
      config_data_second[half] <= config_data_first;
    end
  end

  // Rows 0 and 1 of each column are the north half
  always_comb begin
    for (int band = 0; band < BANDS; band++) begin
      band_wr_bank[band]  = write_bank_second[(band % 4) / 2];
      band_wr_slot[band]  = write_slot_second[(band % 4) / 2];
      band_wr_data[band]  = write_data_second[(band % 4) / 2];
      band_cfg_addr[band] = config_addr_second[(band % 4) / 2];
      band_cfg_data[band] = config_data_second[(band % 4) / 2];
    end
  end

  // ==========================================================================
  // Window start and credit stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_stage    <= 1'b0;
      band_row_credit <= '0;
    end else begin
      window_stage    <= window_start;
      band_row_credit <= row_credit;
    end
  end

  assign band_win_valid = {BANDS{window_stage}};

endmodule
