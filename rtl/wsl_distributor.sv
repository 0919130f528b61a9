// ----------------------------------------------------------------------------
// wsl_distributor.sv: round beats to bank words with halos
// ----------------------------------------------------------------------------

module wsl_distributor
  import wsl_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Beats from ingress
  input  logic                       beat_load,
  input  logic                       beat_first,
  input  logic [BEAT_BITS-1:0]       beat_data,
  input  logic [SLOT_BITS-1:0]       round_slot,
  output logic                       ready_next,
  output logic                       idle,

  // Write bus
  output logic [BANDS-1:0]           wr_valid,
  output logic [1:0]                 wr_bank,
  output logic [SLOT_BITS-1:0]       wr_slot,
  output logic [WORD_BITS-1:0]       wr_data,
  output logic                       round_written
);

  localparam int COLUMN_BITS = 8;
  localparam int BEAT_COLUMNS = BEAT_BITS / COLUMN_BITS;
  localparam int FIRST_OFFSET = 17;
  localparam int OFFSETS      = 34;
  localparam int WINDOW_BITS  = WORD_BITS + (OFFSETS - 1) * COLUMN_BITS;

  // ==========================================================================
  // Word tables
  // ==========================================================================

  // Word w is bank w % 4 of band w / 4; its first column is 60b + 16k - 2
  function automatic logic [WORDS_PER_ROUND*4-1:0] word_beat_table();
    int first_column;
    int last_column;
    for (int word = 0; word < WORDS_PER_ROUND; word++) begin
      first_column = 60 * (word / BANKS) + 16 * (word % BANKS) - 2;
      last_column  = first_column + 15;
      if (last_column > BEATS_PER_ROUND * BEAT_COLUMNS - 1) begin
        last_column = BEATS_PER_ROUND * BEAT_COLUMNS - 1;
      end
      word_beat_table[4*word +: 4] = 4'(last_column / BEAT_COLUMNS);
    end
  endfunction

  function automatic logic [WORDS_PER_ROUND*6-1:0] word_offset_table();
    logic [WORDS_PER_ROUND*4-1:0] beat_table;
    int first_column;
    beat_table = word_beat_table();
    for (int word = 0; word < WORDS_PER_ROUND; word++) begin
      first_column = 60 * (word / BANKS) + 16 * (word % BANKS) - 2;
      word_offset_table[6*word +: 6] = 6'(first_column + BEAT_COLUMNS - BEAT_COLUMNS * int'(beat_table[4*word +: 4]) - FIRST_OFFSET);
    end
  endfunction

  localparam logic [WORDS_PER_ROUND*4-1:0] WORD_BEAT   = word_beat_table();
  localparam logic [WORDS_PER_ROUND*6-1:0] WORD_OFFSET = word_offset_table();

  logic [BEAT_BITS-1:0]       current_beat;
  logic [BEAT_BITS-1:FIRST_OFFSET*COLUMN_BITS] previous_beat;
  logic [3:0]                 beat_index;
  logic [WORD_INDEX_BITS:0]   word;
  logic [WORD_INDEX_BITS:0]   word_after;
  logic [SLOT_BITS-1:0]       slot;
  logic                       pending;
  logic                       pending_after;
  logic                       last_after;
  logic                       beat_clock;

  // ==========================================================================
  // Emission schedule
  // ==========================================================================

  function automatic logic word_in_beat(logic [WORD_INDEX_BITS:0] index, logic [3:0] beat);
    return !index[WORD_INDEX_BITS] && (WORD_BEAT[4*index[WORD_INDEX_BITS-1:0] +: 4] == beat);
  endfunction

  assign pending       = word_in_beat(word, beat_index);
  assign word_after    = word + (WORD_INDEX_BITS + 1)'(pending);
  assign pending_after = word_in_beat(word_after, beat_index);
  assign last_after    = pending_after & ~word_in_beat(word_after + 1'b1, beat_index);

  // Every beat completes at least two words, so no beat follows a load directly
  assign ready_next = ~beat_load & (~pending_after | last_after);
  assign idle       = ~pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word       <= (WORD_INDEX_BITS + 1)'(WORDS_PER_ROUND);
      beat_index <= '0;
    end else if (beat_load && beat_first) begin
      word       <= '0;
      beat_index <= '0;
    end else if (beat_load) begin
      word       <= word_after;
      beat_index <= beat_index + 4'd1;
    end else begin
      word       <= word_after;
    end
  end

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  wsl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  // Only the previous beat's columns that a word can reach are kept, and they
  // are cleared at round start for the west halo of band 0
  always_ff @(posedge beat_clock) begin
    current_beat  <= beat_data;
    previous_beat <= beat_first ? '0 : current_beat[BEAT_BITS-1:FIRST_OFFSET*COLUMN_BITS];
    if (beat_first) begin
      slot <= round_slot;
    end
  end

  // ==========================================================================
  // Word selection
  // ==========================================================================

  logic [WINDOW_BITS-1:0]               shift_window;
  logic [WORD_BITS-1:0]                 word_data;
  logic [5:0]                           offset;

  // Columns past the east edge of the round read as zero
  assign shift_window = {{(2 * COLUMN_BITS){1'b0}}, current_beat, previous_beat};
  assign offset       = WORD_OFFSET[6*word[WORD_INDEX_BITS-1:0] +: 6];
  assign word_data    = WORD_BITS'(shift_window >> {offset, 3'b000});

  // ==========================================================================
  // Write bus register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid      <= '0;
      round_written <= 1'b0;
    end else begin
      wr_valid      <= pending ? (BANDS'(1) << word[WORD_INDEX_BITS-1:2]) : '0;
      round_written <= pending & (word == (WORD_INDEX_BITS + 1)'(WORDS_PER_ROUND - 1));
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= word[1:0];
    wr_slot <= slot;
    wr_data <= word_data;
  end

endmodule
