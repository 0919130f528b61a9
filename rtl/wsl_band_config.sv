// ----------------------------------------------------------------------------
// wsl_band_config.sv: operating copy of band geometry and offsets
// ----------------------------------------------------------------------------

module wsl_band_config
  import wsl_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic            cfg_valid,
  input  logic [2:0]      cfg_addr,
  input  logic [31:0]     cfg_data,

  output logic [4:0]      last_round,
  output logic [5:0]      commit_rounds,
  output logic [TILES-1:0][5:0] tile_offset,
  output logic            clear
);

  logic        config_valid;
  logic [2:0]  config_address;
  logic [5:0]  config_field [4];

  // Pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    config_address  <= cfg_addr;
    config_field[0] <= cfg_data[5:0];
    config_field[1] <= cfg_data[13:8];
    config_field[2] <= cfg_data[21:16];
    config_field[3] <= cfg_data[29:24];
  end

  // Operating copy
  // W is kept as W - 1 in five bits, so W = 32 loads 31 from its low bits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_round     <= 5'd31;
      commit_rounds  <= 6'd16;
      tile_offset[0] <= 6'd0;
      tile_offset[1] <= 6'd15;
      tile_offset[2] <= 6'd30;
      tile_offset[3] <= 6'd45;
      clear          <= 1'b0;
    end else begin
      clear <= config_valid && config_address == CFG_CONTROL && config_field[0][0];

      if (config_valid && config_address == CFG_GEOMETRY) begin
        last_round    <= config_field[0][4:0] - 5'd1;
        commit_rounds <= config_field[1];
      end

      if (config_valid && config_address == CFG_OFFSETS) begin
        tile_offset[0] <= config_field[0];
        tile_offset[1] <= config_field[1];
        tile_offset[2] <= config_field[2];
        tile_offset[3] <= config_field[3];
      end
    end
  end

endmodule
