// ----------------------------------------------------------------------------
// wsl_axi_regs.sv: AXI4-Lite slave and configuration registers
// ----------------------------------------------------------------------------

module wsl_axi_regs
  import wsl_pkg::*;
(
  input  logic                                   aclk,
  input  logic                                   aresetn,

  /* verilator lint_off UNUSEDSIGNAL */
  // Registers are word aligned, so low address bits are ignored
  input  logic [11:0]                            awaddr,
  input  logic                                   awvalid,
  output logic                                   awready,
  input  logic [31:0]                            wdata,
  input  logic [3:0]                             wstrb,
  input  logic                                   wvalid,
  output logic                                   wready,
  output logic [1:0]                             bresp,
  output logic                                   bvalid,
  input  logic                                   bready,
  input  logic [11:0]                            araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   arvalid,
  output logic                                   arready,
  output logic [31:0]                            rdata,
  output logic [1:0]                             rresp,
  output logic                                   rvalid,
  input  logic                                   rready,

  // Core status, levels in the clk domain
  input  logic                                   core_reset,
  input  logic                                   core_idle,
  input  logic                                   core_running,
  input  logic                                   framing_error,
  input  logic [COUNTER_BITS-1:0]                rounds_accepted,
  input  logic [COUNTER_BITS-1:0]                windows_released,

  // Registers
  output logic                                   enable,
  output logic [5:0]                             window_rounds,
  output logic [5:0]                             commit_rounds,
  output logic [TILES-1:0][5:0]                  tile_offset,
  output logic [CREDIT_BITS-1:0]                 credit_depth,
  output logic [BANDS-1:0][TILES-1:0][PORTS-1:0] mask_table
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDRESS_CTRL        = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h001;
  localparam logic [9:0] ADDRESS_GEOMETRY    = 10'h002;
  localparam logic [9:0] ADDRESS_OFFSETS     = 10'h003;
  localparam logic [9:0] ADDRESS_CREDIT      = 10'h004;
  localparam logic [9:0] ADDRESS_PORT_ENABLE = 10'h005;
  localparam logic [9:0] ADDRESS_MASK        = 10'h008;
  localparam logic [9:0] ADDRESS_ROUNDS      = 10'h010;
  localparam logic [9:0] ADDRESS_WINDOWS     = 10'h011;
  localparam logic [9:0] ADDRESS_ID          = 10'h012;

  localparam logic [31:0] IDENTIFIER = 32'h5753_4C01;
  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_ACCEPT,
    STATE_READ_RESPOND,
    STATE_WRITE_ACCEPT,
    STATE_WRITE_RESPOND
  } state_t;

  state_t      state;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        reset_seen;
  logic        framing_seen;
  logic [PORTS-1:0] port_enable;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Ready rises only after valid is seen, so a read and a write presented
  // together are served read first
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      state   <= STATE_IDLE;
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (arvalid) begin
            state   <= STATE_READ_ACCEPT;
            arready <= 1'b1;
          end else if (awvalid && wvalid) begin
            state   <= STATE_WRITE_ACCEPT;
            awready <= 1'b1;
            wready  <= 1'b1;
          end
        end
        STATE_READ_ACCEPT: begin
          state   <= STATE_READ_RESPOND;
          arready <= 1'b0;
          rvalid  <= 1'b1;
        end
        STATE_READ_RESPOND: begin
          if (rready) begin
            state  <= STATE_IDLE;
            rvalid <= 1'b0;
          end
        end
        STATE_WRITE_ACCEPT: begin
          state   <= STATE_WRITE_RESPOND;
          awready <= 1'b0;
          wready  <= 1'b0;
          bvalid  <= 1'b1;
        end
        STATE_WRITE_RESPOND: begin
          if (bready) begin
            state  <= STATE_IDLE;
            bvalid <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge aclk) begin
    if (state == STATE_IDLE) begin
      if (arvalid) begin
        address <= araddr[11:2];
      end else begin
        address <= awaddr[11:2];
      end
      write_data   <= wdata;
      write_strobe <= wstrb;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_CTRL:        read_value[0] = enable;
      ADDRESS_STATUS:      read_value[3:0] = {framing_seen, reset_seen, core_running, core_idle};
      ADDRESS_GEOMETRY:    read_value = {18'd0, commit_rounds, 2'd0, window_rounds};
      ADDRESS_OFFSETS:     read_value = {2'd0, tile_offset[3], 2'd0, tile_offset[2], 2'd0, tile_offset[1], 2'd0, tile_offset[0]};
      ADDRESS_CREDIT:      read_value[CREDIT_BITS-1:0] = credit_depth;
      ADDRESS_PORT_ENABLE: read_value[PORTS-1:0] = port_enable;
      ADDRESS_ROUNDS:      read_value = rounds_accepted;
      ADDRESS_WINDOWS:     read_value = windows_released;
      ADDRESS_ID:          read_value = IDENTIFIER;
      default: begin
        if (address[9:3] == ADDRESS_MASK[9:3]) begin
          read_value = mask_table[address[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (state == STATE_READ_ACCEPT) begin
      rdata <= read_value;
    end
  end

  assign rresp = RESPONSE_OKAY;

  // ==========================================================================
  // Write checks
  // ==========================================================================

  logic [31:0]      merged;
  logic [31:0]      current_value;
  logic             configuration_address;
  logic             configuration_locked;
  logic             value_invalid;
  logic [PORTS-1:0] named_ports;
  logic             write_error;
  logic             write_now;

  always_comb begin
    current_value = read_value;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = write_strobe[lane] ? write_data[8*lane +: 8] : current_value[8*lane +: 8];
    end
  end

  logic [BANDS*TILES*PORTS-1:0] mask_bits;

  assign mask_bits = mask_table;

  always_comb begin
    named_ports = '0;
    for (int entry = 0; entry < BANDS * TILES; entry++) begin
      named_ports = named_ports | mask_bits[PORTS*entry +: PORTS];
    end
  end

  assign configuration_address = (address == ADDRESS_GEOMETRY)
                               | (address == ADDRESS_OFFSETS)
                               | (address == ADDRESS_CREDIT)
                               | (address == ADDRESS_PORT_ENABLE)
                               | (address[9:3] == ADDRESS_MASK[9:3]);
  assign configuration_locked  = enable | ~core_idle;

  always_comb begin
    value_invalid = 1'b0;
    case (address)
      ADDRESS_CTRL: begin
        value_invalid = merged[0] & ~enable & (~core_idle | core_reset);
      end
      ADDRESS_GEOMETRY: begin
        value_invalid = (merged[5:0] == '0) | (merged[5:0] > 6'(MAX_WINDOW))
                      | (merged[13:8] == '0) | (merged[13:8] > merged[5:0]);
      end
      ADDRESS_OFFSETS: begin
        value_invalid = (merged[5:0] > 6'(MAX_OFFSET)) | (merged[13:8] > 6'(MAX_OFFSET))
                      | (merged[21:16] > 6'(MAX_OFFSET)) | (merged[29:24] > 6'(MAX_OFFSET));
      end
      ADDRESS_CREDIT: begin
        value_invalid = (merged[5:0] == '0) | (merged[5:0] > 6'(MAX_TILE_CREDITS));
      end
      ADDRESS_PORT_ENABLE: begin
        value_invalid = (named_ports & ~merged[PORTS-1:0]) != '0;
      end
      default: begin
        if (address[9:3] == ADDRESS_MASK[9:3]) begin
          value_invalid = ((merged[31:24] | merged[23:16] | merged[15:8] | merged[7:0]) & ~port_enable) != '0;
        end
      end
    endcase
  end

  assign write_error = value_invalid | (configuration_address & configuration_locked);
  assign write_now   = (state == STATE_WRITE_ACCEPT) & aresetn;

  always_ff @(posedge aclk) begin
    if (write_now) begin
      bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Enable belongs to the core reset alone
  always_ff @(posedge aclk) begin
    if (core_reset) begin
      enable <= 1'b0;
    end else if (write_now && !write_error && address == ADDRESS_CTRL) begin
      enable <= merged[0];
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      window_rounds <= 6'(MAX_WINDOW);
      commit_rounds <= 6'(MAX_WINDOW / 2);
      tile_offset   <= {6'd45, 6'd30, 6'd15, 6'd0};
      credit_depth  <= CREDIT_BITS'(8);
      port_enable   <= '1;
      for (int band = 0; band < BANDS; band++) begin
        mask_table[band] <= {TILES{PORTS'(1) << band}};
      end
    end else if (write_now && !write_error) begin
      case (address)
        ADDRESS_GEOMETRY: begin
          window_rounds <= merged[5:0];
          commit_rounds <= merged[13:8];
        end
        ADDRESS_OFFSETS: begin
          tile_offset <= {merged[29:24], merged[21:16], merged[13:8], merged[5:0]};
        end
        ADDRESS_CREDIT: begin
          credit_depth <= merged[CREDIT_BITS-1:0];
        end
        ADDRESS_PORT_ENABLE: begin
          port_enable <= merged[PORTS-1:0];
        end
        default: begin
          if (address[9:3] == ADDRESS_MASK[9:3]) begin
            mask_table[address[2:0]] <= merged;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Status flags
  // ==========================================================================

  // A core reset sets its flag even while the AXI reset is held
  always_ff @(posedge aclk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end else if (!aresetn) begin
      reset_seen <= 1'b0;
    end else if (write_now && address == ADDRESS_STATUS && write_strobe[0] && write_data[2]) begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      framing_seen <= 1'b0;
    end else if (framing_error) begin
      framing_seen <= 1'b1;
    end else if (write_now && address == ADDRESS_STATUS && write_strobe[0] && write_data[3]) begin
      framing_seen <= 1'b0;
    end
  end

endmodule
