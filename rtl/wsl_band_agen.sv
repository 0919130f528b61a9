// ----------------------------------------------------------------------------
// wsl_band_agen.sv: window and slab read sequencing
// ----------------------------------------------------------------------------

module wsl_band_agen #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       win_valid,
  input  logic       clear,
  input  logic [4:0] last_round,
  input  logic [5:0] commit_rounds,
  input  logic       write_holding,
  input  logic       row_sent,

  output logic       read_enable,
  output logic [7:0] read_slot,
  output logic       fetch_valid,
  output logic [7:0] fetch_tag
);

  // ==========================================================================
  // State
  // ==========================================================================

  logic       window_start;
  logic [8:0] pending;
  logic [4:0] round;
  logic [7:0] base_slot;
  logic [1:0] read_gap;
  logic [4:0] fifo_space;

  logic       window_ready;
  logic       fifo_room;
  logic       window_end;
  logic [7:0] next_base_slot;

  // Window pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_start <= 1'b0;
    end else begin
      window_start <= win_valid;
    end
  end

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // A start taken this cycle reads at once, so the bank address is captured
  // on the edge after the window register.
  assign window_ready = window_start | (pending != 9'd0);

  // Four rows reserved per read
  assign fifo_room = fifo_space >= 5'd4;

  // The holding register must be empty, so a write met by this read waits
  // in it alone.
  assign read_enable = window_ready & fifo_room & (read_gap == 2'd0) & ~write_holding & ~clear;

  assign window_end     = read_enable & (round == last_round);
  assign next_base_slot = base_slot + {2'b00, commit_rounds};

  // ==========================================================================
  // Window position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      pending   <= 9'd0;
      round     <= 5'd0;
      base_slot <= 8'd0;
      read_slot <= 8'd0;
    end else begin
      pending <= pending + {8'd0, window_start} - {8'd0, window_end};

      if (window_end) begin
        round     <= 5'd0;
        base_slot <= next_base_slot;
        read_slot <= next_base_slot;
      end else if (read_enable) begin
        round     <= round + 5'd1;
        read_slot <= read_slot + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read spacing and slab FIFO reservation
  // ==========================================================================

  // The cutter takes four cycles per band row
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      read_gap <= 2'd0;
    end else if (read_enable) begin
      read_gap <= 2'd3;
    end else if (read_gap != 2'd0) begin
      read_gap <= read_gap - 2'd1;
    end
  end

  // Rows read but not yet in the row output register
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      fifo_space <= 5'(FIFO_DEPTH);
    end else begin
      fifo_space <= fifo_space - (read_enable ? 5'd4 : 5'd0) + {4'd0, row_sent};
    end
  end

  // ==========================================================================
  // Fetch stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  // Round, commit, first, last
  always_ff @(posedge clk) begin
    fetch_tag <= {round, {1'b0, round} < commit_rounds, round == 5'd0, round == last_round};
  end

endmodule
