// ----------------------------------------------------------------------------
// wsl_crossbar_landing.sv: landing buffer of one band
// ----------------------------------------------------------------------------

module wsl_crossbar_landing
  import wsl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 flush,

  // Row link from the partition
  input  logic                                 row_valid,
  input  logic [ROW_BITS-1:0]                  row_data,
  input  logic [BAND_TAG_BITS-1:0]             row_tag,
  output logic                                 row_credit,

  // Port masks of this band, tile t at byte t
  input  logic [TILES-1:0][PORTS-1:0]          tile_mask,

  // Grants made this cycle by each port on this band
  input  logic [PORTS-1:0]                     grant_valid,
  input  logic [PORTS-1:0][1:0]                grant_entry,

  // Oldest pending row of this band for each port
  output logic [PORTS-1:0]                     candidate_valid,
  output logic [PORTS-1:0][1:0]                candidate_entry,
  output logic [PORTS-1:0]                     candidate_last,
  output logic [PORTS-1:0][1:0]                candidate_tile,

  output logic [LINK_CREDITS-1:0][ROW_BITS+BAND_TAG_BITS-1:0] entry_data,
  output logic                                 empty
);

  localparam int ENTRIES    = LINK_CREDITS;
  localparam int ENTRY_BITS = ROW_BITS + BAND_TAG_BITS;
  localparam int OWED_BITS  = 3;

  logic [ENTRIES-1:0][PORTS-1:0]   pending;
  logic [ENTRIES-1:0][PORTS-1:0]   pending_next;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES*PORTS-1:0]        pending_bits;
  logic [ENTRIES*ENTRIES-1:0]      older_bits;
  logic [BAND_TAG_BITS-1:0]        entry_tag [ENTRIES];
  logic [ENTRIES-1:0]              allocate;
  logic [1:0]                      allocate_index;
  logic                            arrival;
  logic [PORTS-1:0]                arrival_mask;
  logic [ENTRIES-1:0]              freed;
  logic [ENTRIES-1:0]              freed_registered;
  logic [OWED_BITS-1:0]            freed_count;
  logic [OWED_BITS-1:0]            owed;

  // ==========================================================================
  // Arrival and allocation
  // ==========================================================================

  assign arrival      = row_valid & ~flush;
  assign arrival_mask = tile_mask[row_tag[9:8]];

  // Lowest free entry; a row never arrives without a free entry
  always_comb begin
    allocate       = '0;
    allocate_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (pending[entry] == '0) begin
        allocate       = '0;
        allocate[entry] = 1'b1;
        allocate_index = 2'(entry);
      end
    end
  end

  // ==========================================================================
  // Oldest pending entry per port
  // ==========================================================================

  assign pending_bits = pending;
  assign older_bits   = older;

  always_comb begin
    logic [ENTRIES-1:0] select;
    logic [1:0]         select_index;
    logic               existing;
    logic [BAND_TAG_BITS-1:0] select_tag;

    for (int port = 0; port < PORTS; port++) begin
      select       = '0;
      select_index = '0;
      select_tag   = '0;
      existing     = 1'b0;

      for (int entry = 0; entry < ENTRIES; entry++) begin
        select[entry] = pending_bits[PORTS*entry + port];
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry && pending_bits[PORTS*other + port] && older_bits[ENTRIES*other + entry]) begin
            select[entry] = 1'b0;
          end
        end
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (select[entry]) begin
          select_index = 2'(entry);
        end
        select_tag = select_tag | ({BAND_TAG_BITS{select[entry]}} & entry_tag[entry]);
        existing   = existing | pending_bits[PORTS*entry + port];
      end

      // The arriving row is younger than any stored row
      if (existing) begin
        candidate_valid[port] = 1'b1;
        candidate_entry[port] = select_index;
        candidate_last[port]  = select_tag[0];
        candidate_tile[port]  = select_tag[9:8];
      end else begin
        candidate_valid[port] = arrival & arrival_mask[port];
        candidate_entry[port] = allocate_index;
        candidate_last[port]  = row_tag[0];
        candidate_tile[port]  = row_tag[9:8];
      end
    end
  end

  // ==========================================================================
  // Pending bits
  // ==========================================================================

  always_comb begin
    logic [PORTS-1:0] taken;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int port = 0; port < PORTS; port++) begin
        taken[port] = grant_valid[port] & (grant_entry[port] == 2'(entry));
      end

      if (arrival && allocate[entry]) begin
        pending_next[entry] = arrival_mask & ~taken;
        freed[entry]        = (arrival_mask & ~taken) == '0;
      end else begin
        pending_next[entry] = pending[entry] & ~taken;
        freed[entry]        = (pending[entry] != '0) && ((pending[entry] & ~taken) == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  assign empty = (pending == '0);

  // ==========================================================================
  // Age order
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older <= '0;
    end else if (arrival) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate[entry]) begin
          older[entry] <= '0;
        end else begin
          older[entry] <= older[entry] | allocate;
        end
      end
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_row;

    wsl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrival & allocate[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row <= {row_tag, row_data};
    end

    assign entry_data[entry] = entry_row;
    assign entry_tag[entry]  = entry_row[ENTRY_BITS-1:ROW_BITS];
  end

  // ==========================================================================
  // Link credit return
  // ==========================================================================

  // Freed entries are registered first, because the grant that frees them
  // comes late in the cycle. The link credit loop has one spare cycle for it.
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      freed_registered <= '0;
    end else begin
      freed_registered <= freed;
    end
  end

  always_comb begin
    freed_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      freed_count = freed_count + OWED_BITS'(freed_registered[entry]);
    end
  end

  // Several entries can free in one cycle, so extra credits wait in a count
  assign row_credit = ~flush & ((freed_registered != '0) | (owed != '0));

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      owed <= '0;
    end else begin
      owed <= owed + freed_count - OWED_BITS'(row_credit);
    end
  end

endmodule
