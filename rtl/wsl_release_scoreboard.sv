// ----------------------------------------------------------------------------
// wsl_release_scoreboard.sv: window acknowledges and slot release
// ----------------------------------------------------------------------------

module wsl_release_scoreboard
  import wsl_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    start,
  input  logic                    accept_returns,
  input  logic [PORTS-1:0]        active_ports,
  input  logic                    window_start,

  // Acknowledge pins
  input  logic [PORTS-1:0]        dec_ack,

  output logic                    release_window,
  output logic                    windows_settled,
  output logic [COUNTER_BITS-1:0] windows_released
);

  localparam int OPEN_BITS = SLOT_BITS + 2;

  logic [PORTS-1:0]                     ack_captured;
  logic [PORTS-1:0][ACK_COUNT_BITS-1:0] acks_ahead;
  logic [OPEN_BITS-1:0]                 windows_open;
  logic                                 release_now;
  logic [PORTS-1:0]                     ack_counted;

  // Acknowledge pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_captured <= '0;
    end else begin
      ack_captured <= dec_ack & {PORTS{accept_returns}};
    end
  end

  // An acknowledge for a window that has not started at the port is dropped,
  // so it can never release slots that are still to be read
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      ack_counted[port] = ack_captured[port] && active_ports[port]
                        && (OPEN_BITS'(acks_ahead[port]) < windows_open);
    end
  end

  // ==========================================================================
  // Release decision
  // ==========================================================================

  always_comb begin
    release_now = (windows_open != '0);
    for (int port = 0; port < PORTS; port++) begin
      if (active_ports[port] && acks_ahead[port] == '0) begin
        release_now = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      acks_ahead <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (ack_counted[port] && !release_now) begin
          if (acks_ahead[port] != '1) begin
            acks_ahead[port] <= acks_ahead[port] + 1'b1;
          end
        end else if (!ack_counted[port] && release_now && acks_ahead[port] != '0) begin
          acks_ahead[port] <= acks_ahead[port] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      windows_open     <= '0;
      windows_released <= '0;
      release_window   <= 1'b0;
    end else begin
      windows_open     <= windows_open + OPEN_BITS'(window_start) - OPEN_BITS'(release_now);
      release_window   <= release_now;
      if (release_window) begin
        windows_released <= windows_released + 1'b1;
      end
    end
  end

  assign windows_settled = (windows_open == '0);

endmodule
