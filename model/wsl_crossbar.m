-- ----------------------------------------------------------------------------
-- wsl_crossbar.m: landing buffer and grant pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule is one clock cycle. Its parameters are the inputs of that cycle
-- (a partition sends a row, a decoder returns a credit), and every register
-- takes its next value from the values of the cycle, as the RTL does. The
-- model runs two bands of two tiles into two ports with LINK_CREDITS = 2 and a
-- decoder credit depth of 1, because depth 2 takes about ten minutes (it
-- passes too). It leaves out the window barrier, which only
-- withholds grants and is checked in the release protocol model, and the row
-- data, which is replaced by a sequence number per band (modulo 4, more than
-- the rows of one band that can be in the crossbar at once).

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BANDS        : 2;
  PORTS        : 2;
  LINK_CREDITS : 2;
  DEC_CREDITS  : 1;
  SEQUENCE     : 4;
  AGE_ORDER    : true;
  OWED_CREDITS : true;

type
  band_t     : 0 .. BANDS - 1;
  port_t     : 0 .. PORTS - 1;
  entry_t    : 0 .. LINK_CREDITS - 1;
  seq_t      : 0 .. SEQUENCE - 1;
  link_t     : 0 .. LINK_CREDITS;
  dec_t      : 0 .. DEC_CREDITS;

  entry_rec_t: record
    valid   : boolean;
    seq     : seq_t;
    pending : array [port_t] of boolean;
    granted : array [port_t] of boolean;
  end;

  band_rec_t: record
    credits    : link_t;
    credit_pin : boolean;
    owed       : link_t;
    row_valid  : boolean;
    row_seq    : seq_t;
    next_seq   : seq_t;
    landing    : array [entry_t] of entry_rec_t;
    older      : array [entry_t] of array [entry_t] of boolean;
  end;

  grant_rec_t: record
    valid : boolean;
    band  : band_t;
    entry : entry_t;
    seq   : seq_t;
  end;

  output_rec_t: record
    valid : boolean;
    band  : band_t;
    seq   : seq_t;
  end;

  port_rec_t: record
    credits    : dec_t;
    credit_pin : boolean;
    priority   : band_t;
    grant      : grant_rec_t;
    output     : output_rec_t;
    held       : dec_t;
    expect     : array [band_t] of seq_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  band : array [band_t] of band_rec_t;
  port : array [port_t] of port_rec_t;

-- ============================================================================
-- Mask table
-- ============================================================================

-- Tile 1 of both bands goes to both ports, tile 0 to the band's own port.
function mapped(b: band_t; s: seq_t; p: port_t): boolean;
begin
  if s % 2 = 1 then
    return true;
  endif;
  return p = b;
end;

function following(b: band_t; p: port_t; s: seq_t): seq_t;
var next: seq_t;
begin
  next := (s + 1) % SEQUENCE;
  while !mapped(b, next, p) do
    next := (next + 1) % SEQUENCE;
  endwhile;
  return next;
end;

function first_seq(b: band_t; p: port_t): seq_t;
begin
  return following(b, p, SEQUENCE - 1);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for b: band_t do
    band[b].credits := LINK_CREDITS;
    band[b].credit_pin := false;
    band[b].owed := 0;
    band[b].row_valid := false;
    undefine band[b].row_seq;
    band[b].next_seq := 0;
    for e: entry_t do
      band[b].landing[e].valid := false;
      undefine band[b].landing[e].seq;
      undefine band[b].landing[e].pending;
      undefine band[b].landing[e].granted;
      for f: entry_t do
        band[b].older[e][f] := false;
      endfor;
    endfor;
  endfor;
  for p: port_t do
    port[p].credits := DEC_CREDITS;
    port[p].credit_pin := false;
    port[p].priority := 0;
    port[p].grant.valid := false;
    undefine port[p].grant.band;
    undefine port[p].grant.entry;
    undefine port[p].grant.seq;
    port[p].output.valid := false;
    undefine port[p].output.band;
    undefine port[p].output.seq;
    port[p].held := 0;
    for b: band_t do
      port[p].expect[b] := first_seq(b, p);
    endfor;
  endfor;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

ruleset send0: boolean; send1: boolean; return0: boolean; return1: boolean do
  rule "clock"
    (!send0 | band[0].credits > 0) &
    (!send1 | band[1].credits > 0) &
    (!return0 | port[0].held > 0) &
    (!return1 | port[1].held > 0)
  ==>
  var send       : array [band_t] of boolean;
  var returned   : array [port_t] of boolean;
  var arrival    : array [band_t] of link_t;
  var candidate  : array [band_t] of link_t;
  var won        : array [port_t] of boolean;
  var won_band   : array [port_t] of band_t;
  var won_entry  : array [port_t] of entry_t;
  var next_band  : array [band_t] of band_rec_t;
  var next_port  : array [port_t] of port_rec_t;
  var row_credit : array [band_t] of boolean;
  var freed      : array [band_t] of link_t;
  var pick       : band_t;
  var found      : boolean;
  var last       : boolean;
  begin
    send[0] := send0;
    send[1] := send1;
    returned[0] := return0;
    returned[1] := return1;
    next_band := band;
    next_port := port;

    -- Landing entry for the arriving row
    for b: band_t do
      arrival[b] := LINK_CREDITS;
      if band[b].row_valid then
        for e: entry_t do
          if arrival[b] = LINK_CREDITS & !band[b].landing[e].valid then
            arrival[b] := e;
          endif;
        endfor;
        assert arrival[b] < LINK_CREDITS "row lands on a full buffer";
      endif;
    endfor;

    -- Grant per port
    for p: port_t do
      won[p] := false;
      if port[p].credits > 0 | port[p].credit_pin then
        for k: band_t do
          pick := (port[p].priority + k) % BANDS;
          if !won[p] then

            -- Oldest stored entry first, then the arriving row
            candidate[pick] := LINK_CREDITS;
            for e: entry_t do
              if band[pick].landing[e].valid & band[pick].landing[e].pending[p] then
                found := true;
                for f: entry_t do
                  if band[pick].landing[f].valid & band[pick].landing[f].pending[p] &
                     (AGE_ORDER ? band[pick].older[f][e] : f < e) then
                    found := false;
                  endif;
                endfor;
                if found then
                  candidate[pick] := e;
                endif;
              endif;
            endfor;
            if candidate[pick] = LINK_CREDITS & band[pick].row_valid then
              if mapped(pick, band[pick].row_seq, p) then
                candidate[pick] := arrival[pick];
              endif;
            endif;

            if candidate[pick] < LINK_CREDITS then
              won[p] := true;
              won_band[p] := pick;
              won_entry[p] := candidate[pick];
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- Landing write
    for b: band_t do
      if band[b].row_valid then
        next_band[b].landing[arrival[b]].valid := true;
        next_band[b].landing[arrival[b]].seq := band[b].row_seq;
        for p: port_t do
          next_band[b].landing[arrival[b]].pending[p] := mapped(b, band[b].row_seq, p);
          next_band[b].landing[arrival[b]].granted[p] := false;
        endfor;

        -- Age order, since entries free out of order
        for e: entry_t do
          next_band[b].older[e][arrival[b]] := band[b].landing[e].valid;
          next_band[b].older[arrival[b]][e] := false;
        endfor;
      endif;
    endfor;

    -- Pending bits and grant registers
    for p: port_t do
      if won[p] then
        assert next_band[won_band[p]].landing[won_entry[p]].pending[p] "grant of a row not pending";
        next_band[won_band[p]].landing[won_entry[p]].pending[p] := false;
        next_band[won_band[p]].landing[won_entry[p]].granted[p] := true;
        next_port[p].grant.valid := true;
        next_port[p].grant.band := won_band[p];
        next_port[p].grant.entry := won_entry[p];
        next_port[p].grant.seq := next_band[won_band[p]].landing[won_entry[p]].seq;
        next_port[p].priority := (won_band[p] + 1) % BANDS;
      else
        next_port[p].grant.valid := false;
        undefine next_port[p].grant.band;
        undefine next_port[p].grant.entry;
        undefine next_port[p].grant.seq;
      endif;
    endfor;

    -- Entry free and row credit
    for b: band_t do
      freed[b] := 0;
      for e: entry_t do
        if next_band[b].landing[e].valid then
          last := true;
          for p: port_t do
            if next_band[b].landing[e].pending[p] then
              last := false;
            endif;
          endfor;
          if last then
            for p: port_t do
              assert next_band[b].landing[e].granted[p] = mapped(b, next_band[b].landing[e].seq, p)
                "entry freed before every port of its mask was granted";
            endfor;
            freed[b] := freed[b] + 1;
            next_band[b].landing[e].valid := false;
            for f: entry_t do
              next_band[b].older[e][f] := false;
              next_band[b].older[f][e] := false;
            endfor;
            undefine next_band[b].landing[e].pending;
            undefine next_band[b].landing[e].granted;
          endif;
        endif;
      endfor;

      -- Two entries of one band can free in one cycle, so the second credit
      -- waits in a count and leaves as a pulse in a later cycle.
      row_credit[b] := band[b].owed + freed[b] > 0;
      if OWED_CREDITS then
        next_band[b].owed := band[b].owed + freed[b] - (row_credit[b] ? 1 : 0);
      endif;
    endfor;

    -- Row multiplexer into the decoder output register
    for p: port_t do
      if port[p].grant.valid then
        assert band[port[p].grant.band].landing[port[p].grant.entry].seq = port[p].grant.seq
          "granted entry overwritten before it was read";
        next_port[p].output.valid := true;
        next_port[p].output.band := port[p].grant.band;
        next_port[p].output.seq := band[port[p].grant.band].landing[port[p].grant.entry].seq;
      else
        next_port[p].output.valid := false;
        undefine next_port[p].output.band;
        undefine next_port[p].output.seq;
      endif;
    endfor;

    -- Decoder receives and returns credits
    for p: port_t do
      next_port[p].held := port[p].held;
      if port[p].output.valid then
        assert port[p].output.seq = port[p].expect[port[p].output.band]
          "row lost, repeated or out of order at the port";
        next_port[p].expect[port[p].output.band] :=
          following(port[p].output.band, p, port[p].output.seq);
        assert next_port[p].held < DEC_CREDITS "decoder receives beyond its credits";
        next_port[p].held := next_port[p].held + 1;
      endif;
      if returned[p] then
        next_port[p].held := next_port[p].held - 1;
      endif;
      next_port[p].credit_pin := returned[p];
    endfor;

    -- Decoder credit counter, credit and grant in one cycle
    for p: port_t do
      if port[p].credit_pin then
        assert port[p].credits < DEC_CREDITS | won[p] "decoder credit above its depth";
      endif;
      next_port[p].credits := port[p].credits
                              + (port[p].credit_pin ? 1 : 0)
                              - (won[p] ? 1 : 0);
    endfor;

    -- Partition link
    for b: band_t do
      next_band[b].credit_pin := row_credit[b];
      if band[b].credit_pin then
        assert band[b].credits < LINK_CREDITS | send[b] "link credit above its count";
      endif;
      next_band[b].credits := band[b].credits
                              + (band[b].credit_pin ? 1 : 0)
                              - (send[b] ? 1 : 0);
      next_band[b].row_valid := send[b];
      if send[b] then
        next_band[b].row_seq := band[b].next_seq;
        next_band[b].next_seq := (band[b].next_seq + 1) % SEQUENCE;
      else
        undefine next_band[b].row_seq;
      endif;
    endfor;

    band := next_band;
    port := next_port;
  end;
endruleset;

-- ============================================================================
-- Credit conservation
-- ============================================================================

function stored(b: band_t): link_t;
var count: link_t;
begin
  count := 0;
  for e: entry_t do
    if band[b].landing[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "link credits conserved"
  forall b: band_t do
    band[b].credits + (band[b].credit_pin ? 1 : 0) + band[b].owed +
    (band[b].row_valid ? 1 : 0) + stored(b) = LINK_CREDITS
  endforall;

invariant "decoder credits conserved"
  forall p: port_t do
    port[p].credits + (port[p].credit_pin ? 1 : 0) + (port[p].grant.valid ? 1 : 0) +
    (port[p].output.valid ? 1 : 0) + port[p].held = DEC_CREDITS
  endforall;

-- ============================================================================
-- Progress
-- ============================================================================

-- From every state the crossbar can drain every row and take back every
-- credit once the partitions stop sending.
liveness "crossbar drains"
  forall b: band_t do
    band[b].credits = LINK_CREDITS & !band[b].row_valid & band[b].owed = 0 &
    forall e: entry_t do !band[b].landing[e].valid endforall
  endforall &
  forall p: port_t do
    port[p].credits = DEC_CREDITS & !port[p].grant.valid &
    !port[p].output.valid & port[p].held = 0
  endforall;
