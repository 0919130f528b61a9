// ----------------------------------------------------------------------------
// wsl_band_slab_fifo.sv: tile row buffer ahead of the link
// ----------------------------------------------------------------------------

module wsl_band_slab_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 162
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = (DEPTH > 15) ? 5 : ((DEPTH > 7) ? 4 : 3);

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] next_count;
  logic [WIDTH-1:0]      entry_data [DEPTH];

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  // One-hot pointers drive the entry gates and the head selects directly
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end

      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  assign next_count = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= next_count;
      empty <= next_count == '0;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    wsl_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[index]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry_data[index] = data;
  end

  // Head select
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (entry_data[index] & {WIDTH{read_select[index]}});
    end
  end

endmodule
