-- ----------------------------------------------------------------------------
-- wsl_release.m: slot release, credit and window barrier protocol
-- ----------------------------------------------------------------------------

-- The model runs two bands of two tiles into two ports, with a four-slot
-- history and a bounded run of WINDOWS windows, so a finished run is a final
-- state and a stuck state before it is a deadlock. Tiles 2 and 3, ports 2 to 7
-- and the slab FIFO are left out because they only repeat the patterns of
-- tile 1, port 1 and the link credit loop. Every message is taken in one step,
-- and a delayed message is the same as a later step of its receiver.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BANDS         : 2;
  PORTS         : 2;
  TILES         : 2;
  SLOTS         : 4;
  W             : 2;
  C             : 1;
  LINK_CREDITS  : 2;
  DEC_CREDITS   : 2;
  WINDOWS       : 4;
  ROUNDS        : (WINDOWS - 1) * C + W;
  WINDOW_ROWS   : W * TILES;
  BARRIER       : true;

type
  band_t        : 0 .. BANDS - 1;
  port_t        : 0 .. PORTS - 1;
  tile_t        : 0 .. TILES - 1;
  slot_t        : 0 .. SLOTS - 1;
  step_t        : 0 .. W - 1;
  round_t       : 0 .. ROUNDS - 1;
  window_t      : 0 .. WINDOWS - 1;
  round_count_t : 0 .. ROUNDS;
  window_count_t: 0 .. WINDOWS;
  entry_t       : 0 .. LINK_CREDITS - 1;
  link_count_t  : 0 .. LINK_CREDITS;
  dec_count_t   : 0 .. DEC_CREDITS;
  row_index_t   : 0 .. WINDOW_ROWS - 1;
  port_rows_t   : 0 .. WINDOWS * WINDOW_ROWS * BANDS;

  row_t: record
    window : window_t;
    step   : step_t;
    tile   : tile_t;
    data   : round_t;
  end;

  entry_rec_t: record
    row     : row_t;
    pending : array [port_t] of boolean;
  end;

  band_rec_t: record
    history   : array [slot_t] of round_t;
    written   : round_count_t;
    starts    : window_count_t;
    window    : window_count_t;
    position  : row_index_t;
    credits   : link_count_t;
    returns   : link_count_t;
    landing   : array [entry_t] of entry_rec_t;
    landed    : link_count_t;
  end;

  port_rec_t: record
    credits   : dec_count_t;
    closed    : array [band_t] of boolean;
    delivered : array [band_t] of port_rows_t;
    held      : array [window_t] of dec_count_t;
    current   : window_count_t;
    consumed  : port_rows_t;
    acks      : window_count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  allocated : round_count_t;
  free      : 0 .. SLOTS;
  started   : window_count_t;
  released  : window_count_t;
  band      : array [band_t] of band_rec_t;
  port      : array [port_t] of port_rec_t;

-- ============================================================================
-- Mask table
-- ============================================================================

-- Band 0 tile 1 goes to both ports, so port 1 is shared by both bands.
function mapped(b: band_t; t: tile_t; p: port_t): boolean;
begin
  if b = 0 then
    if t = 0 then
      return p = 0;
    else
      return true;
    endif;
  else
    return p = 1;
  endif;
end;

function tiles_at(b: band_t; p: port_t): 0 .. TILES;
var count: 0 .. TILES;
begin
  count := 0;
  for t: tile_t do
    if mapped(b, t, p) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function nth_tile(b: band_t; p: port_t; n: 0 .. TILES): tile_t;
var count: 0 .. TILES;
begin
  count := 0;
  for t: tile_t do
    if mapped(b, t, p) then
      if count = n then
        return t;
      endif;
      count := count + 1;
    endif;
  endfor;
  error "no such tile";
  return 0;
end;

function last_tile(b: band_t; p: port_t): tile_t;
begin
  return nth_tile(b, p, tiles_at(b, p) - 1);
end;

function active(p: port_t): boolean;
begin
  for b: band_t do
    if tiles_at(b, p) > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

function port_window_rows(p: port_t): port_rows_t;
var count: port_rows_t;
begin
  count := 0;
  for b: band_t do
    count := count + W * tiles_at(b, p);
  endfor;
  return count;
end;

-- ============================================================================
-- Landing buffer
-- ============================================================================

function oldest(b: band_t; p: port_t): 0 .. LINK_CREDITS;
begin
  for e: entry_t do
    if e < band[b].landed then
      if band[b].landing[e].pending[p] then
        return e;
      endif;
    endif;
  endfor;
  return LINK_CREDITS;
end;

procedure remove_entry(b: band_t; e: entry_t);
begin
  for k: entry_t do
    if k >= e & k + 1 < band[b].landed then
      band[b].landing[k] := band[b].landing[k + 1];
    endif;
  endfor;
  band[b].landed := band[b].landed - 1;
  undefine band[b].landing[band[b].landed];
end;

-- ============================================================================
-- Checks at the decoder port
-- ============================================================================

procedure check_row(p: port_t; b: band_t; row: row_t);
var count: port_rows_t;
var per_window: port_rows_t;
var k: 0 .. TILES;
begin
  k := tiles_at(b, p);
  count := port[p].delivered[b];
  per_window := W * k;
  assert count < WINDOWS * per_window "row beyond the run";
  assert row.window = count / per_window "row of the wrong window";
  assert row.step = (count / k) % W "row of the wrong round";
  assert row.tile = nth_tile(b, p, count % k) "row of the wrong tile";
  assert row.data = row.window * C + row.step "row carries the wrong round";

  -- Window order against every band mapped to this port
  if BARRIER then
    for other: band_t do
      if tiles_at(other, p) > 0 then
        assert port[p].delivered[other] >= row.window * W * tiles_at(other, p)
          "row of window n+1 before the last row of window n";
      endif;
    endfor;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  allocated := 0;
  free := SLOTS;
  started := 0;
  released := 0;
  for b: band_t do
    undefine band[b];
    band[b].written := 0;
    band[b].starts := 0;
    band[b].window := 0;
    band[b].position := 0;
    band[b].credits := LINK_CREDITS;
    band[b].returns := 0;
    band[b].landed := 0;
  endfor;
  for p: port_t do
    port[p].credits := DEC_CREDITS;
    port[p].current := 0;
    port[p].consumed := 0;
    port[p].acks := 0;
    for b: band_t do
      port[p].closed[b] := false;
      port[p].delivered[b] := 0;
    endfor;
    for w: window_t do
      port[p].held[w] := 0;
    endfor;
  endfor;
end;

-- ============================================================================
-- Ingress and write bus
-- ============================================================================

rule "ingress allocates a slot"
  allocated < ROUNDS & free > 0
==>
begin
  free := free - 1;
  allocated := allocated + 1;
end;

ruleset b: band_t do
  rule "band writes a round"
    band[b].written < allocated
  ==>
  var r: round_t;
  var slot: slot_t;
  begin
    r := band[b].written;
    slot := r % SLOTS;

    -- Ownership of the slot
    if r >= SLOTS then
      assert !isundefined(band[b].history[slot]) "slot skipped a round";
      assert band[b].history[slot] = r - SLOTS "slot holds a stray round";
      for m: window_t do
        if m >= released then
          assert !(m * C <= r - SLOTS & r - SLOTS <= m * C + W - 1)
            "slot written while an unreleased window needs it";
        endif;
      endfor;
    else
      assert isundefined(band[b].history[slot]) "fresh slot already written";
    endif;

    band[b].history[slot] := r;
    band[b].written := r + 1;
  end;
endruleset;

-- ============================================================================
-- Window sequencer
-- ============================================================================

rule "sequencer starts a window"
  started < WINDOWS &
  forall b: band_t do band[b].written >= started * C + W endforall
==>
begin
  for b: band_t do
    assert band[b].starts < WINDOWS "pending start count overflows";
    band[b].starts := band[b].starts + 1;
  endfor;
  started := started + 1;
end;

-- ============================================================================
-- Partition read and link
-- ============================================================================

ruleset b: band_t do
  rule "band sends a row"
    band[b].starts > 0 & band[b].credits > 0
  ==>
  var row: row_t;
  var r: round_t;
  var slot: slot_t;
  var e: entry_t;
  begin
    row.window := band[b].window;
    row.step := band[b].position / TILES;
    row.tile := band[b].position % TILES;
    r := row.window * C + row.step;
    slot := r % SLOTS;

    -- Read of the history slot
    assert !isundefined(band[b].history[slot]) "slot read before it is written";
    assert band[b].history[slot] = r "slot read after it was reused";
    row.data := band[b].history[slot];

    -- Landing at the crossbar
    assert band[b].landed < LINK_CREDITS "row lands on a full buffer";
    e := band[b].landed;
    band[b].landing[e].row := row;
    for p: port_t do
      band[b].landing[e].pending[p] := mapped(b, row.tile, p);
    endfor;
    band[b].landed := band[b].landed + 1;
    band[b].credits := band[b].credits - 1;

    -- Next row
    if band[b].position = WINDOW_ROWS - 1 then
      band[b].position := 0;
      band[b].window := band[b].window + 1;
      band[b].starts := band[b].starts - 1;
    else
      band[b].position := band[b].position + 1;
    endif;
  end;

  rule "band takes a link credit"
    band[b].returns > 0
  ==>
  begin
    assert band[b].credits < LINK_CREDITS "link credit above its count";
    band[b].returns := band[b].returns - 1;
    band[b].credits := band[b].credits + 1;
  end;
endruleset;

-- ============================================================================
-- Crossbar grant
-- ============================================================================

ruleset p: port_t; b: band_t do
  rule "port grants a row"
    port[p].credits > 0 &
    oldest(b, p) < LINK_CREDITS &
    (!BARRIER | !port[p].closed[b])
  ==>
  var e: entry_t;
  var row: row_t;
  var last: boolean;
  begin
    e := oldest(b, p);
    row := band[b].landing[e].row;
    check_row(p, b, row);

    -- Delivery
    port[p].credits := port[p].credits - 1;
    port[p].held[row.window] := port[p].held[row.window] + 1;
    port[p].delivered[b] := port[p].delivered[b] + 1;

    -- Entry release
    band[b].landing[e].pending[p] := false;
    last := true;
    for q: port_t do
      if band[b].landing[e].pending[q] then
        last := false;
      endif;
    endfor;
    if last then
      remove_entry(b, e);
      assert band[b].returns + band[b].credits < LINK_CREDITS "row credit returned twice";
      band[b].returns := band[b].returns + 1;
    endif;

    -- Window barrier
    if row.step = W - 1 & row.tile = last_tile(b, p) then
      port[p].closed[b] := true;
      if forall other: band_t do tiles_at(other, p) = 0 | port[p].closed[other] endforall then
        for other: band_t do
          port[p].closed[other] := false;
        endfor;
      endif;
    endif;
  end;
endruleset;

-- ============================================================================
-- Decoder
-- ============================================================================

-- The decoder works on one window at a time, so a row of a later window stays
-- in its buffer and holds its credit until the current window is done.
ruleset p: port_t do
  rule "decoder consumes a row"
    port[p].current < WINDOWS & port[p].held[port[p].current] > 0
  ==>
  begin
    port[p].held[port[p].current] := port[p].held[port[p].current] - 1;
    port[p].consumed := port[p].consumed + 1;
    assert port[p].credits < DEC_CREDITS "decoder credit above its depth";
    port[p].credits := port[p].credits + 1;
  end;

  rule "decoder acknowledges a window"
    port[p].current < WINDOWS & port[p].consumed = port_window_rows(p) & active(p)
  ==>
  begin
    assert port[p].acks < started "acknowledge of a window never started";
    port[p].acks := port[p].acks + 1;
    port[p].current := port[p].current + 1;
    port[p].consumed := 0;
  end;
endruleset;

-- ============================================================================
-- Release scoreboard
-- ============================================================================

rule "scoreboard releases a window"
  released < WINDOWS &
  forall p: port_t do !active(p) | port[p].acks > released endforall
==>
begin
  assert released < started "release of a window never started";
  assert free + C <= SLOTS "free-slot count above the history";
  released := released + 1;
  free := free + C;
end;

-- ============================================================================
-- End of run
-- ============================================================================

rule "run complete"
  released = WINDOWS
==>
begin
  for b: band_t do
    assert band[b].landed = 0 "row left in a landing buffer";
    assert band[b].starts = 0 "window start left pending";
  endfor;
end;

invariant "link credits conserved"
  forall b: band_t do
    band[b].credits + band[b].returns + band[b].landed = LINK_CREDITS
  endforall;

function held_rows(p: port_t): port_rows_t;
var count: port_rows_t;
begin
  count := 0;
  for w: window_t do
    count := count + port[p].held[w];
  endfor;
  return count;
end;

invariant "decoder credits conserved"
  forall p: port_t do
    port[p].credits + held_rows(p) = DEC_CREDITS
  endforall;

liveness "every window is released"
  released = WINDOWS;
