// ----------------------------------------------------------------------------
// wsl_band_history.sv: history banks, write holding and read row
// ----------------------------------------------------------------------------

module wsl_band_history
  import wsl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       wr_valid,
  input  logic [1:0]                 wr_bank,
  input  logic [SLOT_BITS-1:0]       wr_slot,
  input  logic [WORD_BITS-1:0]       wr_data,

  input  logic                       read_enable,
  input  logic [SLOT_BITS-1:0]       read_slot,
  input  logic                       fetch_valid,

  output logic                       write_holding,
  output logic [BANKS*WORD_BITS-1:0] read_row
);

  // ==========================================================================
  // Write pin registers
  // ==========================================================================

  logic                 write_valid;
  logic [1:0]           write_bank;
  logic [SLOT_BITS-1:0] write_slot;
  logic [WORD_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= wr_bank;
    write_slot <= wr_slot;
    write_data <= wr_data;
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  logic                 hold_valid;
  logic                 hold_load;
  logic                 hold_clock;
  logic [1:0]           hold_bank;
  logic [SLOT_BITS-1:0] hold_slot;
  logic [WORD_BITS-1:0] hold_data;

  // A write waits when a read takes every bank, or when the word ahead of it
  // in the holding register goes to the same bank this cycle.
  assign hold_load = write_valid & (read_enable | (hold_valid & hold_bank == write_bank));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  wsl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_bank <= write_bank;
    hold_slot <= write_slot;
    hold_data <= write_data;
  end

  assign write_holding = hold_valid;

  // ==========================================================================
  // Banks and read row register
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 hold_here;
    logic                 pin_here;
    logic                 chip_enable;
    logic [SLOT_BITS-1:0] address;
    logic [WORD_BITS-1:0] bank_data;
    logic [WORD_BITS-1:0] word;
    logic                 row_clock;
    logic [WORD_BITS-1:0] row_word;

    assign hold_here = hold_valid & (hold_bank == 2'(bank));
    assign pin_here  = write_valid & (write_bank == 2'(bank));

    // Bank access
    assign chip_enable = read_enable | hold_here | pin_here;
    assign address     = read_enable ? read_slot : (hold_here ? hold_slot : write_slot);
    assign bank_data   = hold_here ? hold_data : write_data;

    wsl_sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (~read_enable),
      .address      (address),
      .write_data   (bank_data),
      .read_data    (word)
    );

    // Read row register
    wsl_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (fetch_valid),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_word <= word;
    end

    assign read_row[bank*WORD_BITS +: WORD_BITS] = row_word;
  end

endmodule
