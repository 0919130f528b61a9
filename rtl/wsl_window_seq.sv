// ----------------------------------------------------------------------------
// wsl_window_seq.sv: window start from written rounds
// ----------------------------------------------------------------------------

module wsl_window_seq
  import wsl_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic [5:0] window_rounds,
  input  logic [5:0] commit_rounds,

  // Last word of a round at the partition pins
  input  logic       round_written,
  output logic       window_start
);

  logic [5:0] rounds_left;

  // The registered start trails the last word at the pins by two cycles
  // once the spine stage after it is counted
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      rounds_left  <= window_rounds;
      window_start <= 1'b0;
    end else begin
      window_start <= round_written & (rounds_left == 6'd1);
      if (round_written) begin
        rounds_left <= (rounds_left == 6'd1) ? commit_rounds : rounds_left - 6'd1;
      end
    end
  end

endmodule
