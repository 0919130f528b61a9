// ----------------------------------------------------------------------------
// wsl_tb.sv: self-checking testbench of the window slicer
// ----------------------------------------------------------------------------

module wsl_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PORTS        = 8;
  localparam int BANDS        = 8;
  localparam int TILES        = 4;
  localparam int BEATS        = 15;
  localparam int ROUND_BITS   = 3840;
  localparam int ROW_BITS     = 152;
  localparam int TAG_BITS     = 13;
  localparam int CHAINS       = 48;
  localparam int ROUND_MEMORY = 512;
  localparam int FIRST_WINDOWS = 64;
  localparam int HISTORY_SLOTS = 256;

  // Round robin among bands: while bands have rows pending at a port, none
  // waits for more grants than this while others are served
  localparam int FAIR_GRANTS = 8;

  // rst_n passes at most four register stages in the top and one in the
  // partition, so ports may still move for that many edges after it falls
  localparam int RESET_PIPELINE = 5;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] GEOMETRY    = 12'h008;
  localparam logic [11:0] OFFSETS     = 12'h00C;
  localparam logic [11:0] CREDIT      = 12'h010;
  localparam logic [11:0] PORT_ENABLE = 12'h014;
  localparam logic [11:0] MASK_BASE   = 12'h020;
  localparam logic [11:0] ROUNDS      = 12'h040;
  localparam logic [11:0] WINDOWS     = 12'h044;
  localparam logic [11:0] ID          = 12'h048;
  localparam logic [31:0] ID_VALUE    = 32'h57534C01;

  localparam logic [1:0] OKAY    = 2'd0;
  localparam logic [1:0] SLVERR  = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;

  localparam logic [31:0] STATUS_IDLE    = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_RESET   = 32'h4;
  localparam logic [31:0] STATUS_FRAMING = 32'h8;

  // ==========================================================================
  // Run selection and result
  // ==========================================================================

  string  test;
  real    period_ns;
  int     errors;
  bit     checks_on;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       clk;
  logic       s_axi_aclk;
  logic [3:0] scan_clk;
  logic       core_clock_pin;
  logic       axi_clock_pin;
  bit         core_clock_on;
  bit         scan_clock_on;
  bit         aligned_clock_on;
  longint     cycle;

  // aclk is clk divided by two and changes in the same step as clk, so both
  // domains sample old values at a shared edge. One process makes every
  // clock, so the shift phases and the aligned test clocks share its steps.
  initial begin
    clk            = 1'b0;
    s_axi_aclk     = 1'b0;
    core_clock_pin = 1'b0;
    axi_clock_pin  = 1'b0;
    scan_clk       = '0;
    forever begin
      if (scan_clock_on) begin

        // Shift phases 2.5 ns apart
        for (int quarter = 0; quarter < 4; quarter++) begin
          scan_clk[quarter]           = 1'b1;
          scan_clk[(quarter + 2) % 4] = 1'b0;
          #2.5;
        end
        if (!scan_clock_on) begin
          scan_clk[2] = 1'b0;
          #2.5;
          scan_clk[3] = 1'b0;
        end
      end else if (aligned_clock_on) begin

        // Every shift clock on one edge. The bench keeps its own clk and
        // aclk on that edge, and the clk and s_axi_aclk pins stay low.
        #5.0;
        clk        = 1'b1;
        s_axi_aclk = 1'b1;
        scan_clk   = '1;
        #5.0;
        clk        = 1'b0;
        s_axi_aclk = 1'b0;
        scan_clk   = '0;
      end else begin
        #(period_ns / 2.0);
        if (core_clock_on) begin
          clk            = 1'b1;
          s_axi_aclk     = ~s_axi_aclk;
          core_clock_pin = 1'b1;
          axi_clock_pin  = s_axi_aclk;
        end
        #(period_ns / 2.0);
        clk            = 1'b0;
        core_clock_pin = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                        rst_n;
  logic                        s_axi_aresetn;
  logic [11:0]                 s_axi_awaddr;
  logic                        s_axi_awvalid;
  logic                        s_axi_awready;
  logic [31:0]                 s_axi_wdata;
  logic [3:0]                  s_axi_wstrb;
  logic                        s_axi_wvalid;
  logic                        s_axi_wready;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready;
  logic [11:0]                 s_axi_araddr;
  logic                        s_axi_arvalid;
  logic                        s_axi_arready;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready;
  logic [255:0]                syn_data;
  logic                        syn_valid;
  logic                        syn_first;
  logic                        syn_ready;
  logic [PORTS-1:0]            dec_valid;
  logic [PORTS*ROW_BITS-1:0]   dec_data;
  logic [PORTS*TAG_BITS-1:0]   dec_tag;
  logic [PORTS-1:0]            dec_credit;
  logic [PORTS-1:0]            dec_ack;
  logic                        test_mode;
  logic                        scan_en;
  logic [CHAINS-1:0]           scan_in;
  logic [CHAINS-1:0]           scan_out;

  wsl_top dut (
    .clk           (core_clock_pin),
    .rst_n         (rst_n),
    .s_axi_aclk    (axi_clock_pin),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .syn_data      (syn_data),
    .syn_valid     (syn_valid),
    .syn_first     (syn_first),
    .syn_ready     (syn_ready),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .dec_tag       (dec_tag),
    .dec_credit    (dec_credit),
    .dec_ack       (dec_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk_p0   (scan_clk[0]),
    .scan_clk_p1   (scan_clk[1]),
    .scan_clk_p2   (scan_clk[2]),
    .scan_clk_p3   (scan_clk[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Configuration mirrors
  // ==========================================================================

  // Register values as the bench last wrote them, and the operating copy
  // taken when enable is set
  logic [31:0] register_geometry;
  logic [31:0] register_offsets;
  logic [31:0] register_credit;
  logic [31:0] register_port_enable;
  logic [31:0] register_mask [BANDS];

  int          window_rounds;
  int          commit_rounds;
  int          tile_offset  [TILES];
  logic [7:0]  tile_mask    [BANDS][TILES];
  int          credit_depth;
  logic [7:0]  active_ports;
  logic [7:0]  port_bands   [PORTS];
  int          tiles_at     [PORTS][BANDS];
  logic [7:0]  fair_bands   [PORTS];

  function automatic logic [31:0] default_mask(input int band);
    return {4{8'(1 << band)}};
  endfunction

  function automatic logic [31:0] peak_mask(input int band);
    logic [7:0] own;
    logic [7:0] next;
    own  = 8'(1 << band);
    next = 8'(1 << ((band + 1) % BANDS));
    return {own | next, own, own, own};
  endfunction

  task automatic mirror_axi_reset();
    register_geometry    = 32'h0000_1020;
    register_offsets     = 32'h2D1E_0F00;
    register_credit      = 32'd8;
    register_port_enable = 32'h0000_00FF;
    for (int band = 0; band < BANDS; band++) begin
      register_mask[band] = default_mask(band);
    end
  endtask

  function automatic int windows_for(input int rounds);
    if (rounds < window_rounds) begin
      return 0;
    end
    return (rounds - window_rounds) / commit_rounds + 1;
  endfunction

  function automatic int first_tile(input int band, input int port);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_mask[band][tile][port]) begin
        return tile;
      end
    end
    return TILES;
  endfunction

  // ==========================================================================
  // Syndrome source
  // ==========================================================================

  logic [ROUND_BITS-1:0] round_memory     [ROUND_MEMORY];
  longint                round_last_edge  [ROUND_MEMORY];
  logic [ROUND_BITS-1:0] source_round;
  int                    source_beat;
  bit                    source_fresh;
  bit                    source_on;
  int                    source_limit;
  bit                    source_restart;
  int                    source_gap_percent;
  bit                    source_golden;
  int                    source_golden_round;
  int                    abort_round;
  int                    abort_beat;
  bit                    round_open;
  int                    round_number;
  int                    rounds_accepted;
  bit                    accept_allowed;
  bit                    draining;
  int                    drain_round_starts;
  bit                    scramble;
  bit                    scrambled;
  logic [255:0]          golden_beats [BEATS*8];

  task automatic new_source_round();
    if (source_golden) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        source_round[256*beat +: 256] = golden_beats[BEATS*source_golden_round + beat];
      end
      source_golden_round++;
    end else begin
      for (int word = 0; word < ROUND_BITS / 32; word++) begin
        source_round[32*word +: 32] = $urandom;
      end
    end
    source_fresh = 1'b1;
  endtask

  function automatic int released_windows();
    int least;
    least = 1 << 30;
    for (int port = 0; port < PORTS; port++) begin
      if (active_ports[port] && acks_sent[port] < least) begin
        least = acks_sent[port];
      end
    end
    return (least == (1 << 30)) ? 0 : least;
  endfunction

  always @(posedge clk) begin
    bit handshake;
    bit start_allowed;
    bit restarted;
    handshake = syn_valid && syn_ready;
    restarted = 1'b0;

    // Random inputs before the first reset
    if (scramble) begin
      syn_valid <= 1'($urandom);
      syn_first <= 1'($urandom);
      syn_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    if (scramble || scrambled) begin
      handshake = 1'b0;
    end

    // Handshakes and their legality
    if (handshake && checks_on) begin
      if (!rst_n) begin
        if (core_reset_edges > RESET_PIPELINE) begin
          fail("syndrome beat taken while rst_n is low");
        end
      end else if (!accept_allowed && !(draining && source_beat != 0)) begin
        fail($sformatf("syndrome beat %0d taken while the block is not enabled", source_beat));
      end
    end
    if (handshake && !scramble) begin
      if (source_beat == 0) begin
        round_open   = 1'b1;
        round_number = rounds_accepted;
        round_memory[round_number % ROUND_MEMORY] = source_round;
        source_fresh = 1'b0;
        if (draining) begin
          drain_round_starts++;
        end
        if (checks_on && active_ports != 0 && round_number >= 256 + commit_rounds * released_windows()) begin
          fail($sformatf("round %0d taken with only %0d windows released: a history slot is overwritten before read",
                         round_number, released_windows()));
        end
      end
      if (source_beat == BEATS - 1) begin
        if (round_open) begin
          round_last_edge[round_number % ROUND_MEMORY] = cycle;
          rounds_accepted++;
        end
        round_open  = 1'b0;
        source_beat = 0;
        new_source_round();
      end else if (round_open && round_number == abort_round && source_beat == abort_beat) begin
        abort_round = -1;
        source_beat = 0;
        new_source_round();
      end else begin
        source_beat++;
      end
    end

    // Reset in mid-round
    if (!rst_n && !scramble) begin
      accept_allowed = 1'b0;
      round_open     = 1'b0;
      if (source_restart && source_beat != 0) begin
        source_beat = 0;
        restarted   = 1'b1;
        new_source_round();
      end
    end

    // Next presentation
    if (scramble) begin
      scrambled = 1'b1;
    end else if (syn_valid && !handshake && !restarted && !scrambled) begin
      syn_valid <= 1'b1;
    end else begin
      start_allowed = source_on && rounds_accepted < source_limit && ($urandom % 100) >= source_gap_percent;
      if (source_beat == 0 && !start_allowed) begin
        syn_valid <= 1'b0;
      end else if (source_beat != 0 && ($urandom % 100) < source_gap_percent) begin
        syn_valid <= 1'b0;
      end else begin
        syn_valid <= 1'b1;
        syn_data  <= source_round[256*source_beat +: 256];
        syn_first <= (source_beat == 0);
      end
      scrambled = 1'b0;
    end
  end

  // History bound: a round is never taken into a slot whose window is unreleased
  always @(posedge clk) begin
    if (checks_on && epoch_active && active_ports != 0
        && rounds_accepted > HISTORY_SLOTS + commit_rounds * released_windows()) begin
      fail($sformatf("%0d rounds taken with %0d windows acknowledged by every active port", rounds_accepted,
                     released_windows()));
    end
  end

  // ==========================================================================
  // Decoder tile models
  // ==========================================================================

  bit      epoch_active;
  int      window_now        [PORTS];
  int      next_round        [PORTS][BANDS];
  int      next_tile         [PORTS][BANDS];
  bit      band_finished     [PORTS][BANDS];
  int      occupancy         [PORTS];
  int      acks_owed         [PORTS];
  int      acks_sent         [PORTS];
  int      ack_limit         [PORTS];
  bit      stall             [PORTS];
  int      stall_window      [PORTS];
  int      consume_percent   [PORTS];
  int      manual_credits    [PORTS];
  longint  credit_edge       [PORTS];
  bit      measure_credit    [PORTS];
  longint  credit_row_cycles [PORTS];
  longint  first_row_edge    [PORTS][FIRST_WINDOWS];
  longint  last_row_edge     [PORTS];
  int      rows_seen         [PORTS];
  int      hold_rows         [PORTS];
  int      withhold_left     [PORTS];
  int      early_acks        [PORTS];
  int      band_rows         [PORTS][BANDS];
  int      band_waits        [PORTS][BANDS];
  bit      credit_jitter;
  bit      stray_pulses;
  logic [PORTS-1:0] credit_pulse;
  logic [PORTS-1:0] ack_pulse;

  // Golden rows, listed per port and band in arrival order
  logic [179:0] golden_rows [4096];
  int           golden_index [PORTS][BANDS][$];
  bit           golden_check;

  assign dec_credit = credit_pulse;
  assign dec_ack    = ack_pulse;

  function automatic logic [ROW_BITS-1:0] expected_row(input int round, input int band, input int tile);
    logic [ROW_BITS-1:0] row;
    int column;
    row = '0;
    for (int index = 0; index < 19; index++) begin
      column = 60 * band - 2 + tile_offset[tile] + index;
      if (column >= 0 && column < 480) begin
        row[8*index +: 8] = round_memory[round % ROUND_MEMORY][8*column +: 8];
      end
    end
    return row;
  endfunction

  task automatic observe_row(input int port, input logic [TAG_BITS-1:0] tag, input logic [ROW_BITS-1:0] data);
    int band;
    int tile;
    int round;
    int window;
    int expected_round;
    int expected_tile;
    bit done;
    logic [179:0] golden;
    band   = int'(tag[12:10]);
    tile   = int'(tag[9:8]);
    round  = int'(tag[7:3]);
    window = window_now[port];
    rows_seen[port]++;
    last_row_edge[port] = cycle - 1;

    // Credit latency
    if (measure_credit[port]) begin
      credit_row_cycles[port] = (cycle - 1) - credit_edge[port];
      measure_credit[port]    = 1'b0;
    end

    if (!epoch_active) begin
      fail($sformatf("port %0d: row (band %0d tile %0d round %0d) while no window can be open", port, band, tile, round));
      return;
    end
    if (!port_bands[port][band]) begin
      fail($sformatf("port %0d: row of band %0d tile %0d, which no mask sends here", port, band, tile));
      return;
    end
    if (band_finished[port][band]) begin
      fail($sformatf("port %0d: band %0d row of window %0d before every band finished window %0d",
                     port, band, window + 1, window));
      return;
    end
    link_row(port, band, tile, round, window);

    // Order within the band
    expected_round = next_round[port][band];
    expected_tile  = next_tile[port][band];
    if (round != expected_round || tile != expected_tile) begin
      fail($sformatf("port %0d window %0d band %0d: expected round %0d tile %0d, got round %0d tile %0d",
                     port, window, band, expected_round, expected_tile, round, tile));
    end
    if (tag[2] != (round < commit_rounds) || tag[1] != (round == 0) || tag[0] != (round == window_rounds - 1)) begin
      fail($sformatf("port %0d window %0d band %0d round %0d: flags commit/first/last %b, expected %b%b%b",
                     port, window, band, round, tag[2:0], round < commit_rounds, round == 0, round == window_rounds - 1));
    end
    if (window * commit_rounds + window_rounds > rounds_accepted) begin
      fail($sformatf("port %0d: row of window %0d before its last round was taken (%0d rounds taken)",
                     port, window, rounds_accepted));
    end else if (data !== expected_row(window * commit_rounds + round, band, tile)) begin
      fail($sformatf("port %0d window %0d band %0d tile %0d round %0d: data %h, expected %h", port, window, band, tile,
                     round, data, expected_row(window * commit_rounds + round, band, tile)));
    end

    // Round robin between bands that only this port takes. A band's first
    // row of a window gets twice the bound, as partitions can start apart.
    if (fair_bands[port][band]) begin
      band_waits[port][band] = 0;
      for (int other = 0; other < BANDS; other++) begin
        if (other != band && fair_bands[port][other] && !band_finished[port][other]) begin
          band_waits[port][other]++;
          if (band_waits[port][other] == (band_rows[port][other] == 0 ? 2 * FAIR_GRANTS : FAIR_GRANTS) + 1) begin
            fail($sformatf("port %0d window %0d: band %0d waits %0d grants while band %0d is served",
                           port, window, other, band_waits[port][other], band));
          end
        end
      end
    end
    band_rows[port][band]++;

    // Golden vectors
    if (golden_check) begin
      if (golden_index[port][band].size() == 0) begin
        fail($sformatf("port %0d band %0d: row beyond the golden list", port, band));
      end else begin
        golden = golden_rows[golden_index[port][band].pop_front()];
        if (golden[179:172] != 8'(window) || golden[164:152] != tag || golden[151:0] != data) begin
          fail($sformatf("port %0d golden row: window %0d tag %h data %h, got window %0d tag %h data %h", port,
                         golden[179:172], golden[164:152], golden[151:0], window, tag, data));
        end
      end
    end

    // First row of a window
    if (window < FIRST_WINDOWS) begin
      if (first_row_edge[port][window] < 0) begin
        first_row_edge[port][window] = cycle - 1;
      end
    end

    // Advance within the band
    expected_tile = TILES;
    for (int next = tile + 1; next < TILES; next++) begin
      if (expected_tile == TILES && tile_mask[band][next][port]) begin
        expected_tile = next;
      end
    end
    if (expected_tile == TILES) begin
      next_round[port][band] = round + 1;
      next_tile[port][band]  = first_tile(band, port);
      if (round + 1 >= window_rounds) begin
        band_finished[port][band] = 1'b1;
      end
    end else begin
      next_round[port][band] = round;
      next_tile[port][band]  = expected_tile;
    end

    // Window complete at this port
    done = 1'b1;
    for (int other = 0; other < BANDS; other++) begin
      if (port_bands[port][other] && !band_finished[port][other]) begin
        done = 1'b0;
      end
    end
    if (done) begin
      for (int other = 0; other < BANDS; other++) begin
        if (band_rows[port][other] != window_rounds * tiles_at[port][other]) begin
          fail($sformatf("port %0d window %0d: %0d rows of band %0d, expected %0d", port, window,
                         band_rows[port][other], other, window_rounds * tiles_at[port][other]));
        end
      end
      window_now[port]++;
      acks_owed[port]++;
      for (int other = 0; other < BANDS; other++) begin
        band_rows[port][other]     = 0;
        band_waits[port][other]    = 0;
        band_finished[port][other] = 1'b0;
        next_round[port][other]    = 0;
        next_tile[port][other]     = first_tile(other, port);
      end
    end

    // Tile buffer
    occupancy[port]++;
    if (occupancy[port] > credit_depth) begin
      fail($sformatf("port %0d: %0d rows held against a credit depth of %0d", port, occupancy[port], credit_depth));
    end
  endtask

  always @(posedge clk) begin
    bit consume;
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        occupancy[port]      = 0;
        acks_owed[port]      = 0;
        manual_credits[port] = 0;
        credit_pulse[port]  <= stray_pulses ? 1'($urandom) : 1'b0;
        ack_pulse[port]     <= stray_pulses ? 1'($urandom) : 1'b0;
      end else begin
        if (dec_valid[port] && checks_on) begin
          observe_row(port, dec_tag[TAG_BITS*port +: TAG_BITS], dec_data[ROW_BITS*port +: ROW_BITS]);
        end

        // Credits withheld for random spells
        if (withhold_left[port] > 0) begin
          withhold_left[port]--;
        end else if (credit_jitter && $urandom % 100 < 3) begin
          withhold_left[port] = 1 + int'($urandom % 40);
        end

        // Consume rows and return credits
        consume = 1'b0;
        if (occupancy[port] > 0) begin
          if (manual_credits[port] > 0) begin
            consume = 1'b1;
            manual_credits[port]--;
            credit_edge[port]    = cycle;
            measure_credit[port] = 1'b1;
          end else if (!stall[port] && window_now[port] < stall_window[port] && occupancy[port] > hold_rows[port]
                       && withhold_left[port] == 0 && int'($urandom % 100) < consume_percent[port]) begin
            consume = 1'b1;
          end
        end
        if (consume) begin
          occupancy[port]--;
        end
        credit_pulse[port] <= consume;

        // Acknowledge each finished window with a one-cycle pulse. An early
        // pulse comes before any window starts and must be ignored.
        if (ack_pulse[port]) begin
          ack_pulse[port] <= 1'b0;
        end else if (early_acks[port] > 0) begin
          ack_pulse[port] <= 1'b1;
          early_acks[port]--;
        end else if (acks_owed[port] > 0 && acks_sent[port] < ack_limit[port]) begin
          ack_pulse[port] <= 1'b1;
          acks_owed[port]--;
          acks_sent[port]++;
        end
      end
    end
  end

  task automatic tiles_default();
    for (int port = 0; port < PORTS; port++) begin
      ack_limit[port]       = 1 << 30;
      stall[port]           = 1'b0;
      stall_window[port]    = 1 << 30;
      consume_percent[port] = 100;
      manual_credits[port]  = 0;
      measure_credit[port]  = 1'b0;
      hold_rows[port]       = 0;
      withhold_left[port]   = 0;
      early_acks[port]      = 0;
    end
    credit_jitter = 1'b0;
  endtask

  // Operating copy and tile state at enable
  task automatic begin_epoch();
    window_rounds = int'(register_geometry[5:0]);
    commit_rounds = int'(register_geometry[13:8]);
    for (int tile = 0; tile < TILES; tile++) begin
      tile_offset[tile] = int'(register_offsets[8*tile +: 6]);
    end
    credit_depth = int'(register_credit[5:0]);
    active_ports = '0;
    for (int port = 0; port < PORTS; port++) begin
      port_bands[port] = '0;
      fair_bands[port] = '0;
      for (int band = 0; band < BANDS; band++) begin
        tiles_at[port][band]   = 0;
        band_rows[port][band]  = 0;
        band_waits[port][band] = 0;
      end
    end
    for (int band = 0; band < BANDS; band++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_mask[band][tile] = register_mask[band][8*tile +: 8];
        active_ports          = active_ports | tile_mask[band][tile];
        for (int port = 0; port < PORTS; port++) begin
          if (tile_mask[band][tile][port]) begin
            port_bands[port][band] = 1'b1;
            tiles_at[port][band]++;
          end
        end
      end
    end

    // Bands whose every row goes to one port, where another such band shares it
    for (int band = 0; band < BANDS; band++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (tiles_at[port][band] == TILES && (register_mask[band] & ~{4{8'(1 << port)}}) == 0) begin
          fair_bands[port][band] = 1'b1;
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if ($countones(fair_bands[port]) < 2) begin
        fair_bands[port] = '0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      window_now[port] = 0;
      acks_owed[port]  = 0;
      acks_sent[port]  = 0;
      rows_seen[port]  = 0;
      for (int window = 0; window < FIRST_WINDOWS; window++) begin
        first_row_edge[port][window] = -1;
      end
      for (int band = 0; band < BANDS; band++) begin
        band_finished[port][band] = 1'b0;
        next_round[port][band]    = 0;
        next_tile[port][band]     = first_tile(band, port);
      end
    end
    rounds_accepted = 0;
    link_epoch();
    epoch_active    = 1'b1;
  endtask

  // ==========================================================================
  // Link credits
  // ==========================================================================

  // Link credits are judged from the ports alone, as on the netlists. A
  // band with all LINK_CREDITS credits streams one row a cycle to a port
  // that takes every row as it comes, and a band that cannot send has
  // LINK_CREDITS rows in its landing buffer. A lost credit breaks both.
  localparam int LINK_CREDITS = wsl_pkg::LINK_CREDITS;

  // Cycles without a row of a band, with a port open for its next row,
  // after which the band is held by its credits alone
  localparam int LINK_HOLD = 40;

  // Cycles that a tile must have taken every row before a stream is judged
  localparam int STREAM_SETTLE = 8;

  logic [7:0] link_seen         [BANDS][int];
  int         link_waiting      [BANDS];
  int         link_next         [BANDS];
  int         link_last_row     [BANDS];
  longint     link_last_edge    [BANDS];
  bit         link_held_checked [BANDS];
  int         own_port          [BANDS];
  int         stream_window     [BANDS];
  int         stream_first      [BANDS];
  longint     stream_first_edge [BANDS];
  bit         stream_judged     [BANDS];
  int         port_credits      [PORTS];
  logic [3:0] credit_history    [PORTS];
  longint     port_open_since   [PORTS][BANDS];
  longint     tile_free_since   [PORTS];
  int         link_watched_rows;
  int         link_stream_checks;
  int         link_held_checks;

  task automatic link_epoch();
    int port;
    bit single;
    for (int band = 0; band < BANDS; band++) begin
      link_seen[band].delete();
      link_waiting[band]      = 0;
      link_next[band]         = 0;
      link_last_row[band]     = -1;
      link_last_edge[band]    = cycle;
      link_held_checked[band] = 1'b0;
      stream_window[band]     = -1;
      stream_judged[band]     = 1'b0;
      while (link_next[band] < TILES && tile_mask[band][link_next[band]] == '0) begin
        link_next[band]++;
      end

      // A band whose rows all go to one port that takes no other band
      port   = -1;
      single = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_mask[band][tile] != '0) begin
          if ($countones(tile_mask[band][tile]) != 1 || (port >= 0 && tile_mask[band][tile] != 8'(1 << port))) begin
            single = 1'b0;
          end
          port = $clog2(tile_mask[band][tile]);
        end
      end
      own_port[band] = (single && port >= 0 && port_bands[port] == 8'(1 << band)) ? port : -1;
    end
    for (int port_index = 0; port_index < PORTS; port_index++) begin
      port_credits[port_index]   = credit_depth;
      credit_history[port_index] = '0;
      for (int band = 0; band < BANDS; band++) begin
        port_open_since[port_index][band] = cycle;
      end
    end
  endtask

  // Rows in the landing buffers, and the stream of a band with a port of its own
  task automatic link_row(input int port, input int band, input int tile, input int round, input int window);
    int         row;
    int         index;
    int         next_row;
    logic [7:0] mask;
    logic [7:0] next_mask;
    logic [7:0] taken_before;
    logic [7:0] taken_after;
    bit         last;

    // Rows taken by some ports of their mask and not yet by all still hold
    // their landing entries
    row          = TILES * (window * window_rounds + round) + tile;
    mask         = tile_mask[band][tile];
    taken_before = link_seen[band].exists(row) ? link_seen[band][row] : 8'h00;
    taken_after  = taken_before | 8'(1 << port);
    link_seen[band][row] = taken_after;
    link_waiting[band]  += int'(taken_after != mask) - int'(taken_before != '0 && taken_before != mask);
    if (taken_after == mask && row < link_next[band]) begin
      link_seen[band].delete(row);
    end
    if (row > link_last_row[band]) begin
      link_last_row[band] = row;
    end
    link_last_edge[band]    = cycle;
    link_held_checked[band] = 1'b0;

    // Next row that no port has taken, past rows that no port takes. Rows
    // that every port has taken are forgotten once passed.
    forever begin
      next_row  = link_next[band];
      next_mask = tile_mask[band][next_row % TILES];
      if (next_mask != '0 && !link_seen[band].exists(next_row)) begin
        break;
      end
      if (next_mask != '0 && link_seen[band][next_row] == next_mask) begin
        link_seen[band].delete(next_row);
      end
      link_next[band]++;
    end

    // Stream of a band at its own port. Rows that no port takes still use
    // their cycle on the link, so rows are counted by their place in the window.
    if (own_port[band] != port) begin
      return;
    end
    if (TILES * window_rounds > LINK_CREDITS) begin
      link_watched_rows++;
    end
    index = TILES * round + tile;
    if (window != stream_window[band]) begin
      stream_window[band]     = window;
      stream_first[band]      = index;
      stream_first_edge[band] = cycle;
      stream_judged[band]     = 1'b1;
    end
    if (tile_free_since[port] > stream_first_edge[band] - STREAM_SETTLE) begin
      stream_judged[band] = 1'b0;
    end
    if (stream_judged[band] && cycle - stream_first_edge[band] != index - stream_first[band]) begin
      fail($sformatf("band %0d window %0d: round %0d tile %0d at port %0d %0d cycles after the first row, not %0d: link credit lost",
                     band, window, round, tile, port, cycle - stream_first_edge[band], index - stream_first[band]));
      link_stream_checks++;
      stream_judged[band] = 1'b0;
    end

    // A stream of more than LINK_CREDITS rows counts
    last = (round == window_rounds - 1);
    for (int next = tile + 1; next < TILES; next++) begin
      if (tile_mask[band][next] != '0) begin
        last = 1'b0;
      end
    end
    if (last && stream_judged[band] && index - stream_first[band] >= LINK_CREDITS) begin
      link_stream_checks++;
    end
  endtask

  // A band with nothing taken for LINK_HOLD cycles, whose next row has
  // started and has a port with a credit and an open barrier all that time,
  // cannot send. Every row it has sent is then seen at some port.
  task automatic link_held(input int band);
    int         row;
    int         window;
    int         last_round;
    bit         open;
    logic [7:0] mask;
    row = link_next[band];
    if (link_held_checked[band] || row <= link_last_row[band] || cycle - link_last_edge[band] < LINK_HOLD) begin
      return;
    end
    window = row / (TILES * window_rounds);
    if (window >= windows_for(rounds_accepted)) begin
      return;
    end
    last_round = window * commit_rounds + window_rounds - 1;
    if (rounds_accepted - last_round < ROUND_MEMORY
        && cycle - round_last_edge[last_round % ROUND_MEMORY] < wsl_pkg::WIN_START_LATENCY + LINK_HOLD) begin
      return;
    end
    mask = tile_mask[band][row % TILES];
    open = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port] && cycle - port_open_since[port][band] >= LINK_HOLD) begin
        open = 1'b1;
      end
    end
    if (!open) begin
      return;
    end
    link_held_checked[band] = 1'b1;
    link_held_checks++;
    if (link_waiting[band] != LINK_CREDITS) begin
      fail($sformatf("band %0d held before window %0d round %0d tile %0d with %0d rows landed, not %0d: link credit lost",
                     band, window, (row / TILES) % window_rounds, row % TILES, link_waiting[band], LINK_CREDITS));
    end
  endtask

  always @(posedge clk) begin
    bit has_credit;
    for (int port = 0; port < PORTS; port++) begin

      // Decoder credits as the port counted them two cycles ago. A row seen
      // now was granted then, and a returned credit counts a cycle after the
      // port's pin register takes it.
      credit_history[port] = {credit_history[port][2:0], credit_pulse[port]};
      port_credits[port]  += int'(credit_history[port][3]) - int'(dec_valid[port]);
      has_credit           = port_credits[port] != 0 || credit_history[port][2];
      for (int band = 0; band < BANDS; band++) begin
        if (!has_credit || band_finished[port][band]) begin
          port_open_since[port][band] = cycle;
        end
      end

      // Tile that takes each row as it comes, with a credit loop of four cycles
      if (stall[port] || consume_percent[port] != 100 || withhold_left[port] != 0 || hold_rows[port] != 0
          || manual_credits[port] != 0 || window_now[port] >= stall_window[port] || credit_depth < 4) begin
        tile_free_since[port] = cycle;
      end
    end

    if (epoch_active && checks_on && rst_n) begin
      for (int band = 0; band < BANDS; band++) begin
        link_held(band);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int           axi_reset_left;
  bit           cancel_on_reset;
  int           write_request;
  int           write_started;
  int           write_done;
  bit           write_busy;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic [1:0]   write_response;
  int           read_request;
  int           read_started;
  int           read_done;
  bit           read_busy;
  logic [11:0]  read_address;
  logic [31:0]  read_data;
  logic [1:0]   read_response;

  always @(posedge s_axi_aclk) begin
    if (axi_reset_left > 1) begin
      s_axi_aresetn  <= 1'b0;
      axi_reset_left <= axi_reset_left - 1;
      s_axi_awvalid  <= 1'b0;
      s_axi_wvalid   <= 1'b0;
      s_axi_bready   <= 1'b0;
      s_axi_arvalid  <= 1'b0;
      s_axi_rready   <= 1'b0;
      if (write_busy) begin
        write_response <= ABORTED;
        write_done     <= write_started;
        write_busy     <= 1'b0;
      end
      if (read_busy) begin
        read_response <= ABORTED;
        read_done     <= read_started;
        read_busy     <= 1'b0;
      end

      // Requests not yet presented start when the reset ends, unless a
      // reset test drops them as the master's own reset would
      if (cancel_on_reset) begin
        write_response <= ABORTED;
        write_started  <= write_request;
        write_done     <= write_request;
        read_response  <= ABORTED;
        read_started   <= read_request;
        read_done      <= read_request;
      end
    end else begin
      if (axi_reset_left == 1) begin
        s_axi_aresetn  <= 1'b1;
        axi_reset_left <= 0;
      end

      // Write channel
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_bready && s_axi_bvalid) begin
        s_axi_bready   <= 1'b0;
        write_response <= s_axi_bresp;
        write_done     <= write_started;
        write_busy     <= 1'b0;
      end
      if (!write_busy && write_request != write_started) begin
        s_axi_awaddr  <= write_address;
        s_axi_wdata   <= write_data;
        s_axi_wstrb   <= write_strobe;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid  <= 1'b1;
        s_axi_bready  <= 1'b1;
        write_busy    <= 1'b1;
        write_started <= write_request;
      end

      // Read channel
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_rready && s_axi_rvalid) begin
        s_axi_rready  <= 1'b0;
        read_data     <= s_axi_rdata;
        read_response <= s_axi_rresp;
        read_done     <= read_started;
        read_busy     <= 1'b0;
      end
      if (!read_busy && read_request != read_started) begin
        s_axi_araddr  <= read_address;
        s_axi_arvalid <= 1'b1;
        s_axi_rready  <= 1'b1;
        read_busy     <= 1'b1;
        read_started  <= read_request;
      end
    end
  end

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_request++;
  endtask

  task automatic post_read(input logic [11:0] address);
    read_address = address;
    read_request++;
  endtask

  task automatic wait_write(output logic [1:0] response);
    int waited;
    waited = 0;
    while (write_done != write_request) begin
      @(posedge s_axi_aclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to %h gets no response", write_address));
        response = ABORTED;
        return;
      end
    end
    response = write_response;
  endtask

  task automatic wait_read(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    while (read_done != read_request) begin
      @(posedge s_axi_aclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI read of %h gets no response", read_address));
        data     = 'x;
        response = ABORTED;
        return;
      end
    end
    data     = read_data;
    response = read_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    @(posedge s_axi_aclk);
    post_write(address, data, strobe);
    wait_write(response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge s_axi_aclk);
    post_read(address);
    wait_read(data, response);
  endtask

  // Register write that the mirror follows when it is answered with OKAY
  task automatic do_write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                 input logic [3:0] strobe);
    logic [1:0]  response;
    axi_write(address, data, response, strobe);
    if (response != expected) begin
      fail($sformatf("write %h to %h strobe %b: response %0d, expected %0d", data, address, strobe, response, expected));
    end
    if (response == OKAY) begin
      case (address)
        GEOMETRY:    register_geometry    = merge(register_geometry, data, strobe) & 32'h0000_3F3F;
        OFFSETS:     register_offsets     = merge(register_offsets, data, strobe) & 32'h3F3F_3F3F;
        CREDIT:      register_credit      = merge(register_credit, data, strobe) & 32'h0000_003F;
        PORT_ENABLE: register_port_enable = merge(register_port_enable, data, strobe) & 32'h0000_00FF;
        default: begin
          if (address >= MASK_BASE && address < MASK_BASE + 32) begin
            register_mask[(address - MASK_BASE) / 4] = merge(register_mask[(address - MASK_BASE) / 4], data, strobe);
          end
        end
      endcase
    end
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        result[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return result;
  endfunction

  task automatic do_read_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                                input logic [31:0] ignored);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != OKAY || (data & ~ignored) !== (expected & ~ignored)) begin
      fail($sformatf("%s: read %h gives %h response %0d, expected %h OKAY", what, address, data, response, expected));
    end
  endtask

  task automatic do_read_status();
    logic [1:0] response;
    axi_read(STATUS, last_read, response);
    if (response != OKAY) begin
      fail($sformatf("STATUS read answered %0d", response));
    end
  endtask

  // ==========================================================================
  // Register access steps
  // ==========================================================================

  // Every register access runs in one process, so the access code is built
  // once and not copied into each sequence that uses it
  typedef enum int {STEP_WRITE, STEP_READ, STEP_STATUS} step_kind_t;

  typedef struct {
    step_kind_t  kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [31:0] ignored;
    string       what;
  } step_t;

  step_t       steps [$];
  int          steps_done;
  int          steps_posted;
  logic [31:0] last_read;

  initial begin
    step_t step;
    steps_done   = 0;
    steps_posted = 0;
    forever begin
      wait (steps.size() != 0);
      step = steps.pop_front();
      case (step.kind)
        STEP_WRITE:  do_write_expect(step.address, step.data, step.response, step.strobe);
        STEP_READ:   do_read_expect(step.address, step.data, step.what, step.ignored);
        default:     do_read_status();
      endcase
      steps_done++;
    end
  end

  task automatic post_step(input step_t step);
    int ticket;
    steps.push_back(step);
    steps_posted++;
    ticket = steps_posted;
    wait (steps_done >= ticket);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF);
    post_step('{STEP_WRITE, address, data, strobe, expected, 32'h0, ""});
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] ignored = 32'h0);
    post_step('{STEP_READ, address, expected, 4'hF, OKAY, ignored, what});
  endtask

  task automatic read_status(output logic [31:0] data);
    post_step('{STEP_STATUS, STATUS, 32'h0, 4'hF, OKAY, 32'h0, ""});
    data = last_read;
  endtask

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  int core_reset_left;
  int core_reset_edges;
  bit axi_reset_before;

  always @(posedge clk) begin
    if (core_reset_left > 0) begin
      rst_n           <= 1'b0;
      core_reset_left <= core_reset_left - 1;
    end else begin
      rst_n <= 1'b1;
    end
    if (!rst_n) begin
      epoch_active <= 1'b0;
    end

    // Outputs quiet once the reset has passed its pipeline
    if (checks_on && !rst_n && core_reset_edges >= RESET_PIPELINE) begin
      if (syn_ready) begin
        fail("syn_ready high during rst_n");
      end
      if (dec_valid != '0) begin
        fail($sformatf("dec_valid %b during rst_n", dec_valid));
      end
    end
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

    // Scan outputs pass an AND with test_mode
    if (checks_on && !test_mode && scan_out != '0) begin
      fail($sformatf("scan_out %h while test_mode is low", scan_out));
    end
  end

  always @(posedge s_axi_aclk) begin
    if (checks_on && !s_axi_aresetn && axi_reset_before) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("AXI slave active during s_axi_aresetn: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
    axi_reset_before <= !s_axi_aresetn;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_core();
    @(posedge clk);
    core_reset_left = 16;
    while (core_reset_left > 0 || !rst_n) begin
      @(posedge clk);
    end
  endtask

  task automatic reset_axi();
    @(posedge s_axi_aclk);
    axi_reset_left = 5;
    while (axi_reset_left > 0) begin
      @(posedge s_axi_aclk);
    end
    mirror_axi_reset();
  endtask

  task automatic reset_both();
    @(posedge s_axi_aclk);
    core_reset_left = 16;
    axi_reset_left  = 5;
    while (core_reset_left > 0 || axi_reset_left > 0 || !rst_n) begin
      @(posedge clk);
    end
    mirror_axi_reset();
  endtask

  task automatic configure(input int rounds_in_window, input int commit, input logic [31:0] offsets,
                           input bit peak, input int credit);
    write_expect(GEOMETRY, {18'd0, 6'(commit), 2'd0, 6'(rounds_in_window)}, OKAY);
    write_expect(OFFSETS, offsets, OKAY);
    write_expect(CREDIT, credit, OKAY);
    for (int band = 0; band < BANDS; band++) begin
      write_expect(MASK_BASE + 12'(4 * band), peak ? peak_mask(band) : default_mask(band), OKAY);
    end
  endtask

  task automatic enable_block();
    logic [31:0] status;
    int waited;
    begin_epoch();
    accept_allowed = 1'b1;
    write_expect(CTRL, 32'h1, OKAY);
    waited = 0;
    do begin
      read_status(status);
      waited++;
    end while (!status[1] && waited < 50);
    if (!status[1]) begin
      fail($sformatf("STATUS %h: running never rises after enable", status));
    end
  endtask

  // Wait until every window of the rounds taken is delivered and acknowledged
  task automatic wait_delivered(input int rounds, input int limit);
    int  waited;
    bit  done;
    source_limit = rounds;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = (rounds_accepted == rounds);
      for (int port = 0; port < PORTS; port++) begin
        if (active_ports[port] && (window_now[port] != windows_for(rounds) || acks_owed[port] != 0 || ack_pulse[port])) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < limit);
    if (!done) begin
      fail($sformatf("delivery incomplete after %0d cycles: %0d of %0d rounds taken, windows at ports %0d %0d %0d %0d %0d %0d %0d %0d, %0d expected",
                     limit, rounds_accepted, rounds, window_now[0], window_now[1], window_now[2], window_now[3],
                     window_now[4], window_now[5], window_now[6], window_now[7], windows_for(rounds)));
    end
    clocks(40);
  endtask

  task automatic wait_rounds(input int rounds, input int limit);
    int waited;
    waited = 0;
    while (rounds_accepted < rounds && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rounds_accepted < rounds) begin
      fail($sformatf("only %0d of %0d rounds taken after %0d cycles", rounds_accepted, rounds, limit));
    end
  endtask

  // What the tiles still owe the block: acknowledges of started windows and
  // credits of rows they hold
  function automatic string drain_owed();
    string owed;
    owed = "";
    for (int port = 0; port < PORTS; port++) begin
      if (active_ports[port]) begin
        if (acks_sent[port] < windows_for(rounds_accepted)) begin
          owed = {owed, $sformatf(" port %0d acknowledged %0d of %0d windows,", port, acks_sent[port],
                                  windows_for(rounds_accepted))};
        end
        if (occupancy[port] != 0) begin
          owed = {owed, $sformatf(" port %0d holds %0d rows,", port, occupancy[port])};
        end
      end
    end
    return owed;
  endfunction

  // Idle must wait for every acknowledge and credit. The tile counts can only
  // lead the status read, so the check never fails a correct block.
  task automatic wait_idle(input int limit);
    logic [31:0] status;
    string       owed;
    int waited;
    waited = 0;
    do begin
      read_status(status);
      waited++;
      owed = drain_owed();
      if (status[0] && draining && epoch_active && owed != "") begin
        fail({"STATUS.idle set while", owed});
      end
    end while (!status[0] && waited < limit);
    if (!status[0]) begin
      fail($sformatf("STATUS %h: idle never rises", status));
    end
  endtask

  // Clear enable, let the block drain, and check what it delivered
  task automatic drain();
    logic [31:0] status;
    draining           = 1'b1;
    drain_round_starts = 0;
    accept_allowed     = 1'b0;
    write_expect(CTRL, 32'h0, OKAY);
    wait_idle(400);
    clocks(20);
    if (drain_round_starts > 1) begin
      fail($sformatf("%0d rounds started after enable was cleared", drain_round_starts));
    end
    if (round_open) begin
      fail($sformatf("drain left round %0d unfinished at beat %0d", round_number, source_beat));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (active_ports[port]) begin
        if (window_now[port] != windows_for(rounds_accepted)) begin
          fail($sformatf("port %0d: %0d windows delivered by the drain, %0d started (%0d rounds)", port,
                         window_now[port], windows_for(rounds_accepted), rounds_accepted));
        end
        for (int band = 0; band < BANDS; band++) begin
          if (next_round[port][band] != 0 || band_finished[port][band]) begin
            fail($sformatf("port %0d band %0d: drain left a window partly delivered", port, band));
          end
        end
      end
    end
    draining     = 1'b0;
    epoch_active = 1'b0;
  endtask

  task automatic check_reset_values(input string when);
    read_expect(CTRL, 32'h0, {when, ": CTRL"});
    read_expect(STATUS, STATUS_IDLE | STATUS_RESET, {when, ": STATUS"});
    read_expect(GEOMETRY, 32'h0000_1020, {when, ": GEOMETRY"});
    read_expect(OFFSETS, 32'h2D1E_0F00, {when, ": OFFSETS"});
    read_expect(CREDIT, 32'd8, {when, ": CREDIT"});
    read_expect(PORT_ENABLE, 32'hFF, {when, ": PORT_ENABLE"});
    for (int band = 0; band < BANDS; band++) begin
      read_expect(MASK_BASE + 12'(4 * band), default_mask(band), $sformatf("%s: MASK%0d", when, band));
    end
    read_expect(ROUNDS, 32'd0, {when, ": ROUNDS"});
    read_expect(WINDOWS, 32'd0, {when, ": WINDOWS"});
    read_expect(ID, ID_VALUE, {when, ": ID"});
  endtask

  // Both resets at their minimum length, then the registers at reset values
  task automatic start_clean();
    reset_both();
    clocks(4);
    checks_on = 1'b1;
    check_reset_values("after reset");
  endtask

  task automatic traffic(input int rounds, input int limit);
    source_on = 1'b1;
    wait_delivered(rounds, limit);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint start;
    int     worst;
    int     span;
    start_clean();
    configure(32, 4, 32'h2D1E_0F00, 1'b1, 8);
    start = cycle;
    enable_block();
    traffic(68, 20000);
    worst = 0;
    for (int port = 0; port < PORTS; port++) begin
      span = int'(first_row_edge[port][8] - first_row_edge[port][2]) / 6;
      if (span > worst) begin
        worst = span;
      end
    end
    $display("FIGURE workload_window_cycles %0d", worst);
    $display("FIGURE stream_start_ns %0d", longint'(real'(first_row_edge[0][0]) * period_ns));
    $display("FIGURE stream_end_ns %0d", longint'(real'(last_row_edge[0]) * period_ns));
    if (worst > 160) begin
      fail($sformatf("multicast window takes %0d cycles at a port with 5 rows a round, bound 160", worst));
    end
    clocks(40);
    read_expect(ROUNDS, 32'(rounds_accepted), "ROUNDS after the workload");
    read_expect(WINDOWS, 32'(released_windows()), "WINDOWS after the workload");
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  task automatic run_unicast();
    int worst_first;
    int worst_window;
    int span;
    int credit_cycles;
    int waited;
    start_clean();
    configure(32, 2, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    source_on = 1'b1;
    source_limit = 45;

    // Window 0 meets idle ports
    wait (window_now[0] >= 1 && window_now[7] >= 1);
    worst_first = 0;
    for (int port = 0; port < PORTS; port++) begin
      span = int'(first_row_edge[port][0] - round_last_edge[31]);
      if (span > worst_first) begin
        worst_first = span;
      end
    end
    $display("FIGURE ingress_to_row_cycles %0d", worst_first);
    $display("FIGURE first_row_cycles %0d", worst_first - wsl_pkg::WIN_START_LATENCY);
    if (worst_first - wsl_pkg::WIN_START_LATENCY > 12) begin
      fail($sformatf("first row %0d cycles after window start, bound 12", worst_first - wsl_pkg::WIN_START_LATENCY));
    end

    // Windows queue behind the ports from window 1
    wait (window_now[0] >= 5);
    worst_window = 0;
    for (int port = 0; port < PORTS; port++) begin
      span = int'(first_row_edge[port][4] - first_row_edge[port][3]);
      if (span > worst_window) begin
        worst_window = span;
      end
    end
    $display("FIGURE window_cycles %0d", worst_window);
    if (worst_window > 128) begin
      fail($sformatf("window takes %0d cycles at a port, bound 128", worst_window));
    end

    // Port 0 starved with rows pending, then one credit
    clocks(10);
    stall[0] = 1'b1;
    waited = 0;
    while ((occupancy[0] < credit_depth || cycle - last_row_edge[0] < 20) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    manual_credits[0] = 1;
    waited = 0;
    while (manual_credits[0] != 0 || measure_credit[0]) begin
      @(posedge clk);
      waited++;
      if (waited > 50) begin
        fail("a returned credit releases no row on port 0");
        break;
      end
    end
    credit_cycles = int'(credit_row_cycles[0]);
    $display("FIGURE credit_row_cycles %0d", credit_cycles);
    if (credit_cycles > 4) begin
      fail($sformatf("returned credit releases the next row after %0d cycles, bound 4", credit_cycles));
    end
    stall[0] = 1'b0;
    wait_delivered(45, 6000);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  response;

    // Random start: inputs scrambled with both resets released
    scramble = 1'b1;
    clocks(24);
    scramble       = 1'b0;
    source_restart = 1'b1;
    start_clean();

    // rst_n alone in mid-traffic, credits and acknowledges pulsed during it
    configure(8, 4, 32'h2D1E_0F00, 1'b0, 4);
    enable_block();
    source_on = 1'b1;
    source_limit = 1 << 30;
    wait_rounds(10, 2000);
    clocks(7);
    stray_pulses = 1'b1;
    reset_core();
    stray_pulses = 1'b0;
    if (syn_valid && syn_ready) begin
      fail("syndrome beat taken in the first cycle after rst_n");
    end
    read_expect(CTRL, 32'h0, "CTRL after rst_n alone");
    read_expect(STATUS, STATUS_IDLE | STATUS_RESET, "STATUS after rst_n alone", STATUS_FRAMING);
    read_expect(GEOMETRY, register_geometry, "GEOMETRY kept through rst_n");
    read_expect(CREDIT, register_credit, "CREDIT kept through rst_n");
    write_expect(STATUS, STATUS_RESET, OKAY);
    read_expect(STATUS, STATUS_IDLE, "STATUS after clearing core_reset_seen", STATUS_FRAMING);

    // Tiles hold their rows at first, so a stray credit would overfill one
    for (int port = 0; port < PORTS; port++) begin
      stall[port] = 1'b1;
    end
    enable_block();
    clocks(600);
    for (int port = 0; port < PORTS; port++) begin
      stall[port] = 1'b0;
    end
    wait_rounds(12, 2000);

    // s_axi_aresetn alone in mid-traffic, a read in its first cycle after
    @(posedge s_axi_aclk);
    axi_reset_left = 5;
    post_read(ID);
    wait_read(data, response);
    mirror_axi_reset();
    if (data != ID_VALUE || response != OKAY) begin
      fail($sformatf("read of ID in the first cycle after s_axi_aresetn: %h response %0d", data, response));
    end
    read_expect(CTRL, 32'h1, "CTRL.enable kept through s_axi_aresetn");
    read_expect(GEOMETRY, 32'h0000_1020, "GEOMETRY after s_axi_aresetn");
    wait_delivered(24, 4000);
    drain();

    // Both resets in each cycle of an enable write and of a STATUS read
    source_limit    = 1 << 30;
    cancel_on_reset = 1'b1;
    for (int offset = 0; offset < 20; offset++) begin
      begin_epoch();
      accept_allowed = 1'b1;
      @(posedge s_axi_aclk);
      if (offset < 14) begin
        post_write(CTRL, 32'h1);
      end else begin
        post_read(STATUS);
      end
      clocks(offset % 14);
      reset_both();
      clocks(2);
      if (write_busy || read_busy || s_axi_awvalid || s_axi_arvalid) begin
        fail($sformatf("AXI transfer left open by the resets at offset %0d", offset));
      end
      read_expect(CTRL, 32'h0, $sformatf("CTRL after resets at offset %0d", offset));
      read_expect(STATUS, STATUS_IDLE | STATUS_RESET, $sformatf("STATUS after resets at offset %0d", offset));
      read_expect(GEOMETRY, 32'h0000_1020, $sformatf("GEOMETRY after resets at offset %0d", offset));
    end

    // Clean traffic afterwards
    cancel_on_reset = 1'b0;
    configure(4, 2, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    traffic(12, 3000);
  endtask

  task automatic run_history_full();
    int acknowledged;
    int waited;
    start_clean();
    configure(32, 16, 32'h2D1E_0F00, 1'b0, 8);
    for (int port = 0; port < PORTS; port++) begin
      ack_limit[port] = 0;
    end
    stall_window[0] = 1;
    enable_block();

    // Early acknowledges, before any window has started, release nothing
    for (int port = 0; port < PORTS; port++) begin
      early_acks[port] = (port == 3) ? 2 : 1;
    end
    clocks(12);
    source_on    = 1'b1;
    source_limit = 1 << 30;
    wait_rounds(HISTORY_SLOTS, 12000);
    clocks(200);
    if (rounds_accepted != HISTORY_SLOTS || !syn_valid || syn_ready) begin
      fail($sformatf("history full: %0d rounds taken, syn_valid %b syn_ready %b", rounds_accepted, syn_valid, syn_ready));
    end

    // One window released while syn_valid is held high
    for (int port = 0; port < PORTS; port++) begin
      ack_limit[port] = 1;
    end
    wait_rounds(272, 2000);
    clocks(200);
    if (rounds_accepted != 272) begin
      fail($sformatf("one release of 16 slots let %0d rounds in, expected 272", rounds_accepted));
    end

    // Band 0 reads its backlog
    stall_window[0] = 1 << 30;

    // Each port in turn withholds its acknowledge while the others give theirs
    acknowledged = 1;
    for (int held = 0; held < PORTS; held++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port != held) begin
          ack_limit[port] = acknowledged + 1;
        end
      end
      waited = 0;
      while (waited < 3000) begin
        bit given;
        given = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          if (port != held && (acks_sent[port] != acknowledged + 1 || ack_pulse[port])) begin
            given = 1'b0;
          end
        end
        if (given) begin
          break;
        end
        @(posedge clk);
        waited++;
      end
      if (waited >= 3000) begin
        fail($sformatf("ports other than %0d never acknowledge window %0d", held, acknowledged));
      end
      clocks(150);
      if (rounds_accepted != HISTORY_SLOTS + 16 * acknowledged) begin
        fail($sformatf("port %0d withholds window %0d: %0d rounds taken, expected %0d", held, acknowledged,
                       rounds_accepted, HISTORY_SLOTS + 16 * acknowledged));
      end
      ack_limit[held] = acknowledged + 1;
      acknowledged++;
      wait_rounds(HISTORY_SLOTS + 16 * acknowledged, 2000);
      clocks(100);
      if (rounds_accepted != HISTORY_SLOTS + 16 * acknowledged) begin
        fail($sformatf("release of window %0d let %0d rounds in, expected %0d", acknowledged - 1, rounds_accepted,
                       HISTORY_SLOTS + 16 * acknowledged));
      end
    end

    // Everything drains
    for (int port = 0; port < PORTS; port++) begin
      ack_limit[port] = 1 << 30;
    end
    wait_delivered(HISTORY_SLOTS + 16 * acknowledged + 32, 12000);
    read_expect(WINDOWS, 32'(released_windows()), "WINDOWS after the history is full");
  endtask

  task automatic run_extremes();
    start_clean();

    // W = 32, C = 1, with window starts piling up behind a stalled port
    configure(32, 1, 32'h2D1E_0F00, 1'b0, 8);
    stall_window[2] = 1;
    enable_block();
    source_on    = 1'b1;
    source_limit = 48;
    wait_rounds(40, 3000);
    stall_window[2] = 1 << 30;
    wait_delivered(48, 6000);

    // W = 1, C = 1 past the history depth
    reset_core();
    configure(1, 1, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    traffic(300, 14000);
    drain();

    // One tile of each band sent to no port. Its rows are dropped as they
    // land and free their entries in the same cycle as the row before them,
    // which is granted at once, so the landing buffers owe link credits.
    configure(4, 4, 32'h2D1E_0F00, 1'b0, 8);
    for (int band = 0; band < BANDS; band++) begin
      logic [31:0] mask;
      mask = {4{8'(1 << band)}};
      mask[8 * (band % TILES) +: 8] = 8'h00;
      write_expect(MASK_BASE + 12'(4 * band), mask, OKAY);
    end
    enable_block();
    traffic(16, 3000);
  endtask

  // Tile t of band b to port b and to port (b + step + 2t) mod 8
  task automatic configure_spread(input int step);
    logic [31:0] mask;
    for (int band = 0; band < BANDS; band++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        mask[8*tile +: 8] = 8'(1 << band) | 8'(1 << ((band + step + 2 * tile) % BANDS));
      end
      write_expect(MASK_BASE + 12'(4 * band), mask, OKAY);
    end
  endtask

  // Band 7 masks for tiles 0 to 3, splitting its rows between ports 1 and 7
  localparam logic [31:0] SPLIT_MASKS [3] = '{32'h8002_0280, 32'h8002_8002, 32'h0280_0280};

  // Credits given one at a time to each held port
  localparam int HELD_CREDITS = 24;

  task automatic run_starve();
    start_clean();

    // Workload masks, every port withholding credits at random, port 3 starved
    configure(8, 4, 32'h2D1E_0F00, 1'b1, 8);
    for (int port = 0; port < PORTS; port++) begin
      consume_percent[port] = 60;
    end
    credit_jitter      = 1'b1;
    consume_percent[3] = 100;
    stall_window[3]    = 1;
    enable_block();
    source_on    = 1'b1;
    source_limit = 40;
    wait_rounds(36, 3000);
    if (window_now[3] != 1) begin
      fail($sformatf("starved port 3 moved to window %0d", window_now[3]));
    end
    stall_window[3] = 1 << 30;
    wait_delivered(40, 6000);
    drain();

    // Masks that send every band to every port over two passes
    for (int step = 1; step <= 2; step++) begin
      configure(4, 2, 32'h2D1E_0F00, 1'b0, 4);
      configure_spread(step);
      enable_block();
      traffic(24, 8000);
      drain();
    end

    // Every band to one port, each port in turn, for the round robin
    configure(3, 3, 32'h2D1E_0F00, 1'b0, 6);
    for (int port = 0; port < PORTS; port++) begin
      for (int band = 0; band < BANDS; band++) begin
        write_expect(MASK_BASE + 12'(4 * band), {4{8'(1 << port)}}, OKAY);
      end
      enable_block();
      traffic(6, 4000);
      drain();
    end

    // Band 7 split between ports 1 and 7 with both tiles held on one
    // credit, so the rows left in its landing buffer alternate between the
    // ports in an order set by the masks. Each port must then pick its
    // oldest row over a younger one at a lower or higher index.
    tiles_default();
    for (int pattern = 0; pattern < 3; pattern++) begin
      configure(4, 2, 32'h2D1E_0F00, 1'b0, 1);
      write_expect(MASK_BASE + 12'd4, 32'h0101_0101, OKAY);
      write_expect(MASK_BASE + 12'd28, SPLIT_MASKS[pattern], OKAY);
      stall[1] = 1'b1;
      stall[7] = 1'b1;
      enable_block();
      source_on    = 1'b1;
      source_limit = 8;
      wait (rows_seen[1] != 0 && rows_seen[7] != 0);
      clocks(60);
      if (rows_seen[1] != 1 || rows_seen[7] != 1) begin
        fail($sformatf("held ports 1 and 7 took %0d and %0d rows on one credit each", rows_seen[1], rows_seen[7]));
      end
      stall[1] = 1'b0;
      clocks(40);
      stall[7] = 1'b0;
      wait_delivered(8, 3000);
      drain();
    end

    // Every band to its own port and the next, with the odd ports held and
    // then the even ones. The landing buffers fill with rows that only the
    // held ports still owe. Each credit given there frees the oldest entry,
    // which the next row then takes, so the held port's oldest row stands
    // above younger rows at lower indices.
    for (int held = 0; held < 2; held++) begin
      int rows_before [PORTS];
      configure(4, 2, 32'h2D1E_0F00, 1'b0, 4);
      for (int band = 0; band < BANDS; band++) begin
        write_expect(MASK_BASE + 12'(4 * band), {4{8'(1 << band) | 8'(1 << ((band + 1) % BANDS))}}, OKAY);
      end
      for (int port = held; port < PORTS; port += 2) begin
        stall[port] = 1'b1;
      end
      enable_block();
      source_on    = 1'b1;
      source_limit = 12;
      wait_held_full(held);
      for (int port = 0; port < PORTS; port++) begin
        rows_before[port] = rows_seen[port];
      end
      repeat (HELD_CREDITS) begin
        for (int port = held; port < PORTS; port += 2) begin
          manual_credits[port] = 1;
        end
        clocks(12);
      end
      for (int port = held; port < PORTS; port += 2) begin
        if (rows_seen[port] - rows_before[port] != HELD_CREDITS) begin
          fail($sformatf("held port %0d took %0d rows on %0d credits", port, rows_seen[port] - rows_before[port],
                         HELD_CREDITS));
        end
        stall[port] = 1'b0;
      end
      wait_delivered(12, 4000);
      drain();
    end

    // Short windows, every band to its own port and to a second port on
    // some tiles, and every port at its own pace with credits withheld at
    // random. Entries then free out of order across many windows, and a
    // last row often waits beside a younger or an older row of its band.
    // A port that takes the wrong entry, or closes its window barrier on
    // the wrong row, then breaks the order or the barrier.
    for (int pass = 0; pass < 3; pass++) begin

      // A seed of its own keeps each pass the same whatever ran before it
      void'($urandom(pass + 1));
      configure(2, 1, 32'h2D1E_0F00, 1'b0, 3);
      for (int band = 0; band < BANDS; band++) begin
        logic [31:0] mask;
        int          second;
        second = (band + 1 + int'($urandom % (BANDS - 1))) % BANDS;
        mask   = {4{8'(1 << band)}};
        for (int tile = 0; tile < TILES; tile++) begin
          mask[8 * tile + second] = 1'($urandom);
        end
        write_expect(MASK_BASE + 12'(4 * band), mask, OKAY);
      end
      for (int port = 0; port < PORTS; port++) begin
        consume_percent[port] = 20 + int'($urandom % 81);
      end
      credit_jitter = 1'b1;
      enable_block();
      traffic(30, 8000);
      drain();
      tiles_default();
    end
  endtask

  // Held ports at their credit depth, then time for the landing buffers to
  // fill behind them
  task automatic wait_held_full(input int held);
    int waited;
    bit full;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      full = 1'b1;
      for (int port = held; port < PORTS; port += 2) begin
        if (occupancy[port] != credit_depth) begin
          full = 1'b0;
        end
      end
    end while (!full && waited < 2000);
    if (!full) begin
      fail("held ports never reach their credit depth");
    end
    clocks(60);
  endtask

  task automatic run_live_config();
    logic [31:0] status;
    start_clean();
    configure(8, 4, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    source_on    = 1'b1;
    source_limit = 1 << 30;
    wait_rounds(12, 2000);
    stall[5] = 1'b1;

    // Geometry, mask and credit writes while enabled
    write_expect(GEOMETRY, 32'h0000_0204, SLVERR);
    write_expect(OFFSETS, 32'h0102_0304, SLVERR);
    write_expect(CREDIT, 32'd4, SLVERR);
    write_expect(PORT_ENABLE, 32'hFF, SLVERR);
    write_expect(MASK_BASE + 12'd12, 32'h0808_0808, SLVERR);
    read_expect(GEOMETRY, register_geometry, "GEOMETRY after a write while enabled");
    read_expect(OFFSETS, register_offsets, "OFFSETS after a write while enabled");
    read_expect(CREDIT, register_credit, "CREDIT after a write while enabled");

    // Enable cleared in mid-round, with port 5 holding its credits
    wait (source_beat == 7);
    draining           = 1'b1;
    drain_round_starts = 0;
    accept_allowed     = 1'b0;
    write_expect(CTRL, 32'h0, OKAY);
    clocks(60);
    read_status(status);
    if (status[0]) begin
      fail("idle set while port 5 still holds credits");
    end
    write_expect(GEOMETRY, 32'h0000_0204, SLVERR);
    write_expect(CTRL, 32'h1, SLVERR);

    // Slow tiles keep rows after their last acknowledge, so credits are owed
    // once every window is released
    stall[5]           = 1'b0;
    hold_rows[2]       = 3;
    hold_rows[5]       = 6;
    consume_percent[6] = 20;
    wait_delivered(rounds_accepted, 3000);
    repeat (12) begin
      read_status(status);
      if (status[0]) begin
        fail($sformatf("STATUS.idle set while ports 2 and 5 hold %0d and %0d rows", occupancy[2], occupancy[5]));
      end
    end
    hold_rows[2]       = 0;
    hold_rows[5]       = 0;
    consume_percent[6] = 100;
    drain();

    // New geometry, offsets, masks and credit depth
    configure(4, 2, 32'h2816_0A03, 1'b0, 4);
    for (int band = 0; band < BANDS; band++) begin
      write_expect(MASK_BASE + 12'(4 * band), {8'(1 << ((band + 1) % 8)), 8'(1 << ((band + 1) % 8)),
                                               8'(1 << band) | 8'(1 << ((band + 1) % 8)), 8'(1 << band)}, OKAY);
    end

    // Tiles hold their rows at first, so each port fills to the new CREDIT
    for (int port = 0; port < PORTS; port++) begin
      stall[port] = 1'b1;
    end
    enable_block();
    source_on    = 1'b1;
    source_limit = 8;
    wait_rounds(8, 2000);
    clocks(100);
    for (int port = 0; port < PORTS; port++) begin
      if (occupancy[port] != credit_depth) begin
        fail($sformatf("port %0d: %0d rows sent against a credit depth of %0d", port, occupancy[port], credit_depth));
      end
      stall[port] = 1'b0;
    end
    traffic(16, 4000);
  endtask

  // Scan outputs pass an AND with test_mode. scan_in is left at its last
  // random value, which func must ignore.
  task automatic check_scan_out_off(input string when);
    repeat (8) begin
      scan_in = CHAINS'({$urandom, $urandom});
      #1.0;
      if (scan_out != '0) begin
        fail($sformatf("scan_out %h with test_mode low %s", scan_out, when));
      end
    end
  endtask

  task automatic run_shift();
    start_clean();

    // Clocks stop while test_mode changes
    @(posedge clk);
    core_clock_on = 1'b0;
    #20.0;
    check_scan_out_off("before shift");
    test_mode = 1'b1;
    #10.0;
    scan_en = 1'b1;
    #20.0;

    // No output is judged in shift, because stitched chains shift their
    // data through the port flops and onto scan_out
    scan_clock_on = 1'b1;
    for (int step = 0; step < 400; step++) begin
      #1.0;
      scan_in = CHAINS'({$urandom, $urandom} ^ {$urandom, $urandom});
      #1.5;
    end
    scan_clock_on = 1'b0;
    #20.0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    check_scan_out_off("after shift");
    #20.0;

    // Both resets after test_mode falls. The port checks restart when rst_n
    // falls, because until then the flops hold scan data as at power-up.
    checks_on     = 1'b0;
    core_clock_on = 1'b1;
    fork
      begin
        wait (!rst_n);
        checks_on = 1'b1;
      end
      start_clean();
    join

    // Configuration in func
    configure(4, 2, 32'h2D1E_0F00, 1'b1, 8);

    // Test clocks on one edge with scan_en low: every register then runs
    // from a shift clock, so the block works as in func at 10 ns
    @(posedge clk);
    core_clock_on = 1'b0;
    #20.0;
    test_mode = 1'b1;
    #20.0;
    aligned_clock_on = 1'b1;
    enable_block();
    traffic(12, 3000);
    read_expect(ROUNDS, 32'(rounds_accepted), "ROUNDS on the shift clocks");
    read_expect(WINDOWS, 32'(released_windows()), "WINDOWS on the shift clocks");
    drain();
    aligned_clock_on = 1'b0;
    #20.0;
    test_mode = 1'b0;
    #20.0;
    core_clock_on = 1'b1;

    // Both resets after test_mode falls, then a short run
    start_clean();
    configure(4, 2, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    traffic(10, 3000);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_result;
    start_clean();

    // Read and write fields
    write_expect(GEOMETRY, 32'hFFFF_0408, OKAY);
    read_expect(GEOMETRY, 32'h0000_0408, "GEOMETRY fields");
    write_expect(OFFSETS, 32'h2A1B_0C01, OKAY);
    read_expect(OFFSETS, 32'h2A1B_0C01, "OFFSETS fields");
    write_expect(OFFSETS, 32'h0505_0505, OKAY, 4'b0010);
    read_expect(OFFSETS, 32'h2A1B_0501, "OFFSETS byte strobe");
    write_expect(CREDIT, 32'd32, OKAY);
    read_expect(CREDIT, 32'd32, "CREDIT");
    write_expect(CREDIT, 32'd1, OKAY);
    read_expect(CREDIT, 32'd1, "CREDIT");
    for (int band = 0; band < BANDS; band++) begin
      write_expect(MASK_BASE + 12'(4 * band), peak_mask(band), OKAY);
      read_expect(MASK_BASE + 12'(4 * band), peak_mask(band), $sformatf("MASK%0d", band));
    end

    // Rejected values leave the register unchanged
    write_expect(OFFSETS, 32'h2E00_0000, SLVERR);
    write_expect(OFFSETS, 32'h0000_002E, SLVERR);
    write_expect(GEOMETRY, 32'h0000_0100, SLVERR);
    write_expect(GEOMETRY, 32'h0000_0121, SLVERR);
    write_expect(GEOMETRY, 32'h0000_0008, SLVERR);
    write_expect(GEOMETRY, 32'h0000_0908, SLVERR);
    write_expect(CREDIT, 32'd0, SLVERR);
    write_expect(CREDIT, 32'd33, SLVERR);
    read_expect(OFFSETS, 32'h2A1B_0501, "OFFSETS after SLVERR");
    read_expect(GEOMETRY, 32'h0000_0408, "GEOMETRY after SLVERR");
    read_expect(CREDIT, 32'd1, "CREDIT after SLVERR");

    // Port enable against the masks
    write_expect(PORT_ENABLE, 32'h7F, SLVERR);
    write_expect(MASK_BASE + 12'd28, 32'h4040_4040, OKAY);
    write_expect(MASK_BASE + 12'd24, 32'h4040_4040, OKAY);
    write_expect(PORT_ENABLE, 32'h7F, OKAY);
    read_expect(PORT_ENABLE, 32'h7F, "PORT_ENABLE");
    write_expect(MASK_BASE, 32'h0000_0080, SLVERR);
    read_expect(MASK_BASE, peak_mask(0), "MASK0 after SLVERR");
    write_expect(PORT_ENABLE, 32'hFF, OKAY);

    // Read-only and unmapped addresses
    write_expect(ID, 32'h1234_5678, OKAY);
    write_expect(ROUNDS, 32'h55, OKAY);
    write_expect(12'h018, 32'hFFFF_FFFF, OKAY);
    read_expect(ID, ID_VALUE, "ID after a write");
    read_expect(ROUNDS, 32'd0, "ROUNDS after a write");
    read_expect(12'h018, 32'd0, "unmapped 0x018");
    read_expect(12'h01C, 32'd0, "unmapped 0x01C");
    read_expect(12'h04C, 32'd0, "unmapped 0x04C");
    read_expect(12'h100, 32'd0, "unmapped 0x100");
    read_expect(12'hFFC, 32'd0, "unmapped 0xFFC");

    // W1C status bits
    write_expect(STATUS, 32'h0, OKAY);
    read_expect(STATUS, STATUS_IDLE | STATUS_RESET, "STATUS after writing 0");
    write_expect(STATUS, STATUS_RESET, OKAY);
    read_expect(STATUS, STATUS_IDLE, "STATUS after clearing core_reset_seen");

    // A read and a write in one cycle: the read returns the old value
    @(posedge s_axi_aclk);
    post_read(OFFSETS);
    post_write(OFFSETS, 32'h0102_0304);
    wait_read(data, response);
    wait_write(write_result);
    if (data != 32'h2A1B_0501 || response != OKAY || write_result != OKAY) begin
      fail($sformatf("read with a write in one cycle: read %h (%0d), write %0d; expected old value 2a1b0501",
                     data, response, write_result));
    end
    register_offsets = 32'h0102_0304;
    read_expect(OFFSETS, 32'h0102_0304, "OFFSETS after the write");

    // Writes while enabled
    configure(4, 2, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    read_expect(CTRL, 32'h1, "CTRL enabled");
    read_expect(STATUS, STATUS_RUNNING, "STATUS running");
    write_expect(GEOMETRY, 32'h0000_0204, SLVERR);
    write_expect(CREDIT, 32'd4, SLVERR);
    write_expect(MASK_BASE, 32'h0101_0101, SLVERR);
    write_expect(PORT_ENABLE, 32'hFF, SLVERR);
    write_expect(OFFSETS, 32'h0, SLVERR);
    drain();
    read_expect(CTRL, 32'h0, "CTRL after drain");
    read_expect(STATUS, STATUS_IDLE, "STATUS after drain");

    // Enable while the core is in reset
    @(posedge clk);
    core_reset_left = 40;
    clocks(12);
    write_expect(CTRL, 32'h1, SLVERR);
    while (core_reset_left > 0 || !rst_n) begin
      @(posedge clk);
    end
    read_expect(CTRL, 32'h0, "CTRL after enable in reset");
  endtask

  task automatic run_golden();
    logic [179:0] word;
    int count;
    $readmemh("tests/cases/golden_rounds.hex", golden_beats);
    for (int index = 0; index < 4096; index++) begin
      golden_rows[index] = '1;
    end
    $readmemh("tests/cases/golden_rows.hex", golden_rows);
    count = 0;
    for (int index = 0; index < 4096 && golden_rows[index] != '1; index++) begin
      word = golden_rows[index];
      golden_index[int'(word[171:168])][int'(word[164:162])].push_back(index);
      count++;
    end
    if (count == 0) begin
      fail("tests/cases/golden_rows.hex holds no rows");
    end
    start_clean();
    configure(4, 2, 32'h2D1E_0F00, 1'b0, 8);
    write_expect(MASK_BASE + 12'd8, 32'h0C04_0404, OKAY);
    source_golden       = 1'b1;
    source_golden_round = 0;
    new_source_round();
    golden_check = 1'b1;
    enable_block();
    traffic(8, 3000);
    for (int port = 0; port < PORTS; port++) begin
      for (int band = 0; band < BANDS; band++) begin
        if (golden_index[port][band].size() != 0) begin
          fail($sformatf("port %0d band %0d: %0d golden rows never arrived", port, band, golden_index[port][band].size()));
        end
      end
    end
    $display("golden: %0d rows compared", count);
  endtask

  task automatic run_framing();
    logic [31:0] status;
    start_clean();
    configure(4, 2, 32'h2D1E_0F00, 1'b0, 8);
    enable_block();
    source_on    = 1'b1;
    source_limit = 1 << 30;
    wait_rounds(6, 1000);

    // rst_n while the source holds a mid-round beat
    wait (source_beat == 7);
    reset_core();
    if (source_beat == 0) begin
      fail("source left mid-round before the reset");
    end
    enable_block();
    source_limit = 6;
    wait_delivered(6, 2000);

    // syn_first in mid-round drops the partial round
    write_expect(STATUS, STATUS_RESET | STATUS_FRAMING, OKAY);
    abort_round = 8;
    abort_beat  = 5;
    wait_delivered(12, 3000);
    if (abort_round != -1) begin
      fail("the mid-round restart was never made");
    end
    read_status(status);
    if (!status[3]) begin
      fail($sformatf("STATUS %h: framing_error not set by syn_first in mid-round", status));
    end
    write_expect(STATUS, STATUS_FRAMING, OKAY);
    read_status(status);
    if (status[3]) begin
      fail("framing_error not cleared by writing one");
    end
  endtask

  task automatic run_barrier();
    start_clean();
    configure(8, 4, 32'h2D1E_0F00, 1'b1, 4);
    stall_window[0] = 2;
    enable_block();
    source_on    = 1'b1;
    source_limit = 40;
    wait (window_now[0] >= 2);
    clocks(900);
    if (window_now[1] > 2) begin
      fail($sformatf("port 1 reached window %0d while port 0 held window 2", window_now[1]));
    end
    stall_window[0] = 1 << 30;
    wait_delivered(40, 6000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    longint limit_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end

    // Quiet start
    errors          = 0;
    checks_on       = 1'b0;
    core_clock_on   = 1'b1;
    scan_clock_on   = 1'b0;
    aligned_clock_on = 1'b0;
    cycle           = 0;
    rst_n           = 1'b1;
    s_axi_aresetn   = 1'b1;
    core_reset_left = 0;
    axi_reset_left  = 0;
    s_axi_awaddr    = '0;
    s_axi_awvalid   = 1'b0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = '0;
    s_axi_wvalid    = 1'b0;
    s_axi_bready    = 1'b0;
    s_axi_araddr    = '0;
    s_axi_arvalid   = 1'b0;
    s_axi_rready    = 1'b0;
    write_request   = 0;
    write_started   = 0;
    write_done      = 0;
    write_busy      = 1'b0;
    read_request    = 0;
    read_started    = 0;
    read_done       = 0;
    read_busy       = 1'b0;
    syn_data        = '0;
    syn_valid       = 1'b0;
    syn_first       = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    credit_pulse    = '0;
    ack_pulse       = '0;
    stray_pulses    = 1'b0;
    golden_check    = 1'b0;
    source_beat     = 0;
    source_on       = 1'b0;
    source_limit    = 0;
    source_restart  = 1'b0;
    source_gap_percent = 0;
    source_golden   = 1'b0;
    abort_round     = -1;
    abort_beat      = 0;
    round_open      = 1'b0;
    round_number    = 0;
    rounds_accepted = 0;
    accept_allowed  = 1'b0;
    draining        = 1'b0;
    scramble        = 1'b0;
    scrambled       = 1'b0;
    cancel_on_reset = 1'b0;
    epoch_active    = 1'b0;
    core_reset_edges  = 0;
    axi_reset_before  = 1'b0;
    link_watched_rows  = 0;
    link_stream_checks = 0;
    link_held_checks   = 0;
    for (int port = 0; port < PORTS; port++) begin
      tile_free_since[port] = 0;
    end
    mirror_axi_reset();
    tiles_default();
    for (int port = 0; port < PORTS; port++) begin
      occupancy[port]         = 0;
      acks_owed[port]         = 0;
      acks_sent[port]         = 0;
      window_now[port]        = 0;
      rows_seen[port]         = 0;
      last_row_edge[port]     = 0;
      credit_edge[port]       = 0;
      credit_row_cycles[port] = 0;
    end
    new_source_round();

    // Watchdog
    limit_ns = longint'(60000.0 * period_ns) + 20000;
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog: run %s still going after %0d ns", test, limit_ns));
        $finish;
      end
    join_none

    case (test)
      "workload":     run_workload();
      "unicast":      run_unicast();
      "resets":       run_resets();
      "history_full": run_history_full();
      "extremes":     run_extremes();
      "starve":       run_starve();
      "live_config":  run_live_config();
      "shift":        run_shift();
      "axi":          run_axi();
      "golden":       run_golden();
      "framing":      run_framing();
      "barrier":      run_barrier();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    clocks(20);
    $display("link credits: %0d checks, %0d streams at one row a cycle and %0d held bands",
             link_stream_checks + link_held_checks, link_stream_checks, link_held_checks);
    if (link_watched_rows != 0 && link_stream_checks + link_held_checks == 0) begin
      fail($sformatf("link credits never checked, though %0d rows reached ports that take one band alone",
                     link_watched_rows));
    end
    $display("run %s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
