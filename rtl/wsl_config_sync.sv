// ----------------------------------------------------------------------------
// wsl_config_sync.sv: operating copy, start and drain sequencing
// ----------------------------------------------------------------------------

module wsl_config_sync
  import wsl_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,

  // AXI register values
  input  logic                                   enable,
  input  logic [5:0]                             register_window,
  input  logic [5:0]                             register_commit,
  input  logic [TILES-1:0][5:0]                  register_offset,
  input  logic [CREDIT_BITS-1:0]                 register_credit,
  input  logic [BANDS-1:0][TILES-1:0][PORTS-1:0] register_mask,

  // Drain conditions
  input  logic                                   ingress_idle,
  input  logic                                   windows_settled,
  input  logic                                   credits_full,
  input  logic                                   crossbar_empty,

  // Operating copy
  output logic [5:0]                             window_rounds,
  output logic [5:0]                             commit_rounds,
  output logic [CREDIT_BITS-1:0]                 credit_depth,
  output logic [BANDS-1:0][TILES-1:0][PORTS-1:0] mask_table,
  output logic [PORTS-1:0]                       active_ports,

  // Sequencing
  output logic                                   idle,
  output logic                                   running,
  output logic                                   start,
  output logic                                   accept_rounds,
  output logic                                   accept_returns,
  output logic                                   flush,

  // Configuration bus
  output logic                                   cfg_valid,
  output logic [2:0]                             cfg_addr,
  output logic [31:0]                            cfg_data
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_PUSH_GEOMETRY,
    STATE_PUSH_OFFSETS,
    STATE_SETTLE,
    STATE_RUN,
    STATE_DRAIN_INPUT,
    STATE_DRAIN_SETTLE,
    STATE_DRAIN_WAIT,
    STATE_CLEAR_HOLD,
    STATE_CLEAR_PUSH,
    STATE_CLEAR_WAIT
  } state_t;

  // Covers the configuration stages, the partition pin register and the
  // longest path from a partition row register to a landing buffer
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;
  localparam logic [3:0] HOLD_CYCLES   = 4'd15;

  state_t               state;
  state_t               state_next;
  logic [3:0]           count;
  logic                 count_done;
  logic [TILES-1:0][5:0] tile_offset;

  // ==========================================================================
  // State machine
  // ==========================================================================

  assign count_done = (state == STATE_SETTLE) ? (count == SETTLE_CYCLES) : (count == HOLD_CYCLES);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE:          if (enable) state_next = STATE_LOAD;
      STATE_LOAD:          state_next = STATE_PUSH_GEOMETRY;
      STATE_PUSH_GEOMETRY: state_next = STATE_PUSH_OFFSETS;
      STATE_PUSH_OFFSETS:  state_next = STATE_SETTLE;
      STATE_SETTLE:        if (count_done) state_next = STATE_RUN;
      STATE_RUN:           if (!enable) state_next = STATE_DRAIN_INPUT;
      STATE_DRAIN_INPUT:   if (ingress_idle) state_next = STATE_DRAIN_SETTLE;
      STATE_DRAIN_SETTLE:  if (count_done) state_next = STATE_DRAIN_WAIT;
      STATE_DRAIN_WAIT:    if (windows_settled && credits_full && crossbar_empty) state_next = STATE_CLEAR_HOLD;
      STATE_CLEAR_HOLD:    if (count_done) state_next = STATE_CLEAR_PUSH;
      STATE_CLEAR_PUSH:    state_next = STATE_CLEAR_WAIT;
      STATE_CLEAR_WAIT:    if (count_done) state_next = STATE_IDLE;
      default:             state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= '0;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Operating copy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_rounds <= 6'(MAX_WINDOW);
      commit_rounds <= 6'(MAX_WINDOW / 2);
      tile_offset   <= {6'd45, 6'd30, 6'd15, 6'd0};
      credit_depth  <= CREDIT_BITS'(8);
      for (int band = 0; band < BANDS; band++) begin
        mask_table[band] <= {TILES{PORTS'(1) << band}};
      end
    end else if (state == STATE_LOAD) begin
      window_rounds <= register_window;
      commit_rounds <= register_commit;
      tile_offset   <= register_offset;
      credit_depth  <= register_credit;
      mask_table    <= register_mask;
    end
  end

  logic [BANDS*TILES*PORTS-1:0] mask_bits;

  assign mask_bits = mask_table;

  always_comb begin
    active_ports = '0;
    for (int entry = 0; entry < BANDS * TILES; entry++) begin
      active_ports = active_ports | mask_bits[PORTS*entry +: PORTS];
    end
  end

  // ==========================================================================
  // Status and controls
  // ==========================================================================

  assign idle           = (state == STATE_IDLE);
  assign running        = (state == STATE_RUN);
  assign start          = (state == STATE_PUSH_GEOMETRY);
  assign accept_rounds  = (state == STATE_RUN);
  assign accept_returns = (state == STATE_RUN)
                        | (state == STATE_DRAIN_INPUT)
                        | (state == STATE_DRAIN_SETTLE)
                        | (state == STATE_DRAIN_WAIT);
  assign flush          = (state == STATE_CLEAR_HOLD)
                        | (state == STATE_CLEAR_PUSH)
                        | (state == STATE_CLEAR_WAIT);

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  always_comb begin
    cfg_valid = 1'b0;
    cfg_addr  = CFG_GEOMETRY;
    cfg_data  = '0;
    case (state)
      STATE_PUSH_GEOMETRY: begin
        cfg_valid        = 1'b1;
        cfg_addr         = CFG_GEOMETRY;
        cfg_data[13:8]   = commit_rounds;
        cfg_data[5:0]    = window_rounds;
      end
      STATE_PUSH_OFFSETS: begin
        cfg_valid        = 1'b1;
        cfg_addr         = CFG_OFFSETS;
        cfg_data[29:24]  = tile_offset[3];
        cfg_data[21:16]  = tile_offset[2];
        cfg_data[13:8]   = tile_offset[1];
        cfg_data[5:0]    = tile_offset[0];
      end
      STATE_CLEAR_PUSH: begin
        cfg_valid        = 1'b1;
        cfg_addr         = CFG_CONTROL;
        cfg_data[0]      = 1'b1;
      end
      default: begin
      end
    endcase
  end

endmodule
