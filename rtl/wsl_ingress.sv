// ----------------------------------------------------------------------------
// wsl_ingress.sv: beat handshake, round framing and free slots
// ----------------------------------------------------------------------------

module wsl_ingress
  import wsl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    accept_rounds,
  input  logic [5:0]              commit_rounds,
  input  logic                    release_window,

  // Syndrome port
  input  logic [BEAT_BITS-1:0]    syn_data,
  input  logic                    syn_valid,
  input  logic                    syn_first,
  output logic                    syn_ready,

  // Distributor
  input  logic                    distributor_ready_next,
  input  logic                    distributor_idle,
  output logic                    beat_load,
  output logic                    beat_first,
  output logic [BEAT_BITS-1:0]    beat_data,
  output logic [SLOT_BITS-1:0]    round_slot,

  output logic                    framing_error,
  output logic                    idle,
  output logic [COUNTER_BITS-1:0] rounds_accepted
);

  localparam int FREE_BITS = SLOT_BITS + 1;

  logic                 captured;
  logic                 captured_first;
  logic                 capture_clock;
  logic                 distributor_ready;
  logic                 take;
  logic                 new_round;
  logic                 restart;
  logic                 round_done;
  logic                 in_round;
  logic                 in_round_next;
  logic [3:0]           beat_count;
  logic [FREE_BITS-1:0] free_slots;
  logic [FREE_BITS-1:0] free_slots_next;
  logic [FREE_BITS-1:0] free_slots_kept;
  logic [FREE_BITS-1:0] free_slots_taken;
  logic                 slot_free_next;
  logic                 round_counted;
  logic                 release_pending;
  logic [1:0]           framing_stretch;

  // ==========================================================================
  // Pin capture
  // ==========================================================================

  // The syndrome inputs arrive late and far from the logic, so a beat is
  // captured at the pins and handled a cycle later. The capture register
  // loads on every cycle with syn_ready high, and captured marks a beat in it.
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      captured <= 1'b0;
    end else begin
      captured <= (syn_valid & syn_ready) | (captured & ~take);
    end
  end

  always_ff @(posedge clk) begin
    if (syn_ready) begin
      captured_first <= syn_first;
    end
  end

  wsl_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (syn_ready),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    beat_data <= syn_data;
  end

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  // A captured beat passed the slot and round checks when syn_ready rose, so
  // only the distributor holds it back
  assign take       = captured & distributor_ready;
  assign new_round  = take & captured_first & ~in_round;
  assign restart    = take & captured_first & in_round;
  assign round_done = take & ~captured_first & in_round & (beat_count == 4'(BEATS_PER_ROUND - 1));

  // Beats with syn_first low between rounds are taken and dropped
  assign beat_load  = take & (captured_first | in_round);
  assign beat_first = captured_first;

  always_comb begin
    in_round_next = in_round;
    if (new_round || restart) begin
      in_round_next = 1'b1;
    end else if (round_done) begin
      in_round_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      in_round   <= 1'b0;
      beat_count <= '0;
    end else begin
      in_round <= in_round_next;
      if (take && captured_first) begin
        beat_count <= 4'd1;
      end else if (take && in_round) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Slots and round count
  // ==========================================================================

  // Releases come from the middle of the spine, so they are registered once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_window;
    end
  end

  assign free_slots_kept  = free_slots + (release_pending ? FREE_BITS'(commit_rounds) : '0);
  assign free_slots_taken = free_slots_kept - 1'b1;
  assign free_slots_next  = new_round ? free_slots_taken : free_slots_kept;
  assign slot_free_next   = new_round ? (free_slots_taken != '0) : (free_slots_kept != '0);

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      free_slots    <= FREE_BITS'(SLOTS);
      round_slot    <= '0;
      round_counted <= 1'b0;
    end else begin
      free_slots    <= free_slots_next;
      round_counted <= round_done;
      if (round_done) begin
        round_slot <= round_slot + 1'b1;
      end
    end
  end

  // The status count follows a cycle later, off the beat path
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      rounds_accepted <= '0;
    end else if (round_counted) begin
      rounds_accepted <= rounds_accepted + 1'b1;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // syn_ready rises only with the capture register free at the next edge
  // whatever this cycle brings, so it stays low for a cycle after each high
  // cycle. The distributor takes a beat at most every other cycle anyway.
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      distributor_ready <= 1'b0;
      syn_ready         <= 1'b0;
    end else begin
      distributor_ready <= distributor_ready_next;
      syn_ready         <= ~syn_ready & (~captured | take)
                         & (in_round_next | (accept_rounds & slot_free_next));
    end
  end

  assign idle = ~in_round & ~captured & distributor_idle;

  // ==========================================================================
  // Framing error
  // ==========================================================================

  // Two cycles wide so that the AXI clock samples it once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing_stretch <= '0;
    end else begin
      framing_stretch <= {framing_stretch[0], restart};
    end
  end

  assign framing_error = |framing_stretch;

endmodule
