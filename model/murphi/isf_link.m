-- =============================================================================
-- isf_link.m    CIS replay and flush message model
-- =============================================================================

const
  BN        : 2;
  FT        : 2;
  NSE       : 3;
  EVENTS    : 4;
  PAYLOADS  : 8;   -- BN * EVENTS
  FRAMES    : 4;   -- EVENTS
  SLOTS     : 2;
  QUEUE     : 3;
  ENCRYPTED : true;

  -- payload numbering, 0 by SN change only, 1 also by SN parity,
  -- 2 by the table of the specification with the reference payload
  NUMBERING : 2;

type
  payload_t : 0..PAYLOADS;
  number_t  : 0..2*PAYLOADS;
  frame_t   : 0..FRAMES;
  burst_t   : 0..BN-1;
  slot_t    : 0..SLOTS-1;
  event_t   : 0..EVENTS+FT;
  subevent_t: 0..NSE-1;
  depth_t   : 0..QUEUE;

  -- REFUSED is a good copy whose claim a read-out stall refuses as a slot
  -- overflow
  capture_t : enum { MISSED, CRC_BAD, CRC_GOOD, REFUSED };
  owner_t   : enum { FREE, INGEST, CCM };
  kind_t    : enum { EOP, JOB, DONE, FLUSH };

  message_t : record
    kind : kind_t;
    slot : slot_t;
    ok   : boolean;
    frame: frame_t;
  end;

  queue_t : record
    count : depth_t;
    entry : array [0..QUEUE-1] of message_t;
  end;

  slot_state_t : record
    owner    : owner_t;
    frame    : frame_t;
    burst    : burst_t;
    truth    : payload_t;   -- payload really carried, PAYLOADS for a corrupted copy
    crc_ok   : boolean;
    inject   : boolean;
    discard  : boolean;
  end;

var
  -- air schedule
  event     : event_t;
  subevent  : subevent_t;
  opened    : boolean;

  -- central transmitter and peripheral receiver
  tx_next   : payload_t;
  rx_next   : payload_t;

  -- follower header flow state: reference payload R with its SN and the
  -- acknowledged flag. flow_truth is the payload really carried by the copy
  -- that wrote R, stepped with R.
  flow_valid: boolean;
  flow_sn   : boolean;
  flow_num  : number_t;
  flow_acked: boolean;
  flow_truth: number_t;

  -- Since R was written the peripheral has taken at most one payload
  -- between two of its PDUs that the follower took. seen_rx is the payload
  -- that the peripheral expected at the last of them. The write of R counts
  -- as one that expects R, or, when it makes the flow state valid, as the
  -- peripheral's PDU just before it if the follower took that one.
  tracked   : boolean;
  seen_rx   : payload_t;

  -- the follower took the peripheral's PDU of the subevent before
  peer_before : boolean;

  -- Header record of the pair's last PDU that reached its claim, with its
  -- position and NESN only for a peripheral PDU that passed its CRC. A
  -- peripheral PDU that the follower does not take leaves the record, as a
  -- missed one does.
  last_peer    : boolean;
  last_event   : event_t;
  last_subevent: subevent_t;
  last_nesn    : boolean;

  -- payload of the last correctly numbered good copy that held a framing
  -- context, taken or refused
  checked_valid: boolean;
  checked_truth: payload_t;

  -- follower aligner
  base      : frame_t;
  stream_open : boolean;
  received  : array [0..1] of array [burst_t] of boolean;
  pending   : array [0..1] of array [burst_t] of boolean;
  slot      : array [slot_t] of slot_state_t;

  -- message channels
  to_aligner: queue_t;
  to_ccm    : queue_t;
  to_flush  : queue_t;

  -- good copies that the header numbered correctly
  good_seen : array [0..PAYLOADS-1] of boolean;
  injected  : 0..1;
  emitted   : 0..FRAMES;

-- =============================================================================
-- Channels
-- =============================================================================

procedure send(var q: queue_t; k: kind_t; s: slot_t; ok: boolean; f: frame_t);
begin
  if q.count = QUEUE then
    error "channel overflow";
  end;
  q.entry[q.count].kind  := k;
  q.entry[q.count].slot  := s;
  q.entry[q.count].ok    := ok;
  q.entry[q.count].frame := f;
  q.count := q.count + 1;
end;

procedure drop_head(var q: queue_t);
begin
  for i : 0..QUEUE-2 do
    q.entry[i] := q.entry[i+1];
  end;
  undefine q.entry[QUEUE-1];
  q.count := q.count - 1;
end;

-- =============================================================================
-- Aligner
-- =============================================================================

function in_flight_copies(p: payload_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].owner != FREE & !slot[s].discard & slot[s].truth = p
       & slot[s].frame * BN + slot[s].burst = p & !slot[s].inject then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].owner := FREE;
end;

-- A frame leaves in order. Every correctly numbered good copy must be in it
-- unless a copy was still in the CCM when it closed, which the design accepts.
-- A 1-bit SN cannot always give the right number, and such a copy fails its MIC.
procedure close_frame(f: frame_t);
var p: payload_t;
begin
  if f != emitted then
    error "frames out of order";
  end;
  for b : burst_t do
    p := f * BN + b;
    if good_seen[p] & !received[f % 2][b] & in_flight_copies(p) = 0 then
      error "good copy lost";
    end;
    received[f % 2][b] := false;
    pending[f % 2][b] := false;
  end;
  for s : slot_t do
    if slot[s].owner != FREE & slot[s].frame = f then
      slot[s].discard := true;
    end;
  end;
  emitted := f + 1;
end;

procedure close_through(f: frame_t);
begin
  while stream_open & base <= f & base < FRAMES do
    close_frame(base);
    base := base + 1;
  end;
end;

-- claim at c6, answered at c7
function claim(f: frame_t; b: burst_t; truth: payload_t; crc_ok: boolean; inject: boolean): boolean;
var chosen: 0..SLOTS;
begin
  if !stream_open then
    stream_open := true;
    base := f;
    emitted := f;
  end;
  if f < base then
    if crc_ok & !inject & truth = f * BN + b & event < f + FT then
      error "good copy dropped as late";
    end;
    return false;
  end;
  if f >= base + 2 then
    close_through(f - 2);
  end;
  if pending[f % 2][b] | received[f % 2][b] then
    return false;
  end;
  chosen := SLOTS;
  for s : slot_t do
    if chosen = SLOTS & slot[s].owner = FREE then
      chosen := s;
    end;
  end;
  if chosen = SLOTS then
    return false;
  end;
  pending[f % 2][b] := true;
  slot[chosen].owner   := INGEST;
  slot[chosen].frame   := f;
  slot[chosen].burst   := b;
  slot[chosen].truth   := truth;
  slot[chosen].crc_ok  := crc_ok;
  slot[chosen].inject  := inject;
  slot[chosen].discard := false;
  send(to_aligner, EOP, chosen, crc_ok, f);
  return true;
end;

-- =============================================================================
-- Follower header
-- =============================================================================

function lower_bound(): payload_t;
begin
  if event + 1 < FT then
    return 0;
  end;
  return (event + 1 - FT) * BN;
end;

-- highest payload that the subevent can carry
function upper_bound(): number_t;
begin
  if subevent < BN - 1 then
    return event * BN + subevent;
  end;
  return event * BN + BN - 1;
end;

-- A row clamped to the bound is no copy of R, even when the bound equals R
procedure table_number(sn: boolean; var number: number_t; var copy: boolean);
begin
  copy := false;
  if !flow_valid then
    number := upper_bound();
  elsif sn != flow_sn then
    number := flow_num + 1;
  elsif flow_num < lower_bound() then
    number := flow_num + 2;
  else
    number := flow_num;
    copy   := flow_num <= upper_bound();
  end;
  if number < lower_bound() then
    number := lower_bound();
  end;
  if number > upper_bound() then
    number := upper_bound();
  end;
end;

-- the peripheral's PDU just before the claim already held the payload
function held_before(sn: boolean): boolean;
begin
  return !flow_valid & last_peer & last_event = event & subevent > 0
         & last_subevent + 1 = subevent & last_nesn != sn;
end;

procedure capture(sn: boolean; truth: payload_t; crc_ok: boolean; inject: boolean; refused: boolean);
var number: number_t;
var copy: boolean;
var held: boolean;
var accepted: boolean;
var checked: boolean;
begin
  if NUMBERING = 2 then
    table_number(sn, number, copy);
  elsif flow_valid & sn = flow_sn then
    number := flow_num;
  else
    if flow_valid then
      number := flow_num + 1;
    else
      number := 0;
    end;
    if number < lower_bound() then
      number := lower_bound();
    end;
  end;

  -- SN is the payload number's parity, so the lowest candidate of that parity is taken
  if NUMBERING = 1 then
    if number < lower_bound() then
      number := lower_bound();
    end;
    if (number % 2 = 1) != sn then
      number := number + 1;
    end;
  end;
  if NUMBERING != 2 then
    copy := flow_valid & number = flow_num;
  end;
  held := held_before(sn);

  if crc_ok & !inject & number = truth & !refused then
    good_seen[truth] := true;
  end;

  -- Once a correctly numbered copy has written R, a good copy of R or of
  -- the payload after it keeps its own number. So does a good copy whose
  -- previous payload the follower has seen the peripheral take, while it
  -- has seen every change of the peripheral's NESN since R was written.
  if NUMBERING = 2 & crc_ok & !inject & flow_valid & flow_num = flow_truth & number != truth
     & (truth <= flow_truth + 1 | tracked & truth <= seen_rx) then
    error "good copy misnumbered";
  end;

  -- So does a good copy of the payload after the last one checked, taken
  -- or refused.
  if NUMBERING = 2 & crc_ok & !inject & checked_valid & flow_valid & flow_num = flow_truth
     & number != truth & truth <= checked_truth + 1 then
    error "good copy misnumbered";
  end;

  -- A good copy sent at the bound of its subevent keeps its own number as
  -- the first capture, and, under the same conditions on the peripheral,
  -- once R is at or above the payload of the copy that wrote it.
  if NUMBERING = 2 & crc_ok & !inject & truth = upper_bound() & number != truth
     & (!flow_valid
        | flow_num >= flow_truth & (truth <= flow_truth + 1 | tracked & truth <= seen_rx)) then
    error "good copy misnumbered at the bound";
  end;

  if number < PAYLOADS then
    last_peer := false;
    undefine last_event;
    undefine last_subevent;
    undefine last_nesn;

    if refused then
      accepted := false;
    else
      accepted := claim(number / BN, number % BN, truth, crc_ok, inject);
    end;
    if crc_ok & !inject & number = truth & (accepted | refused & flow_valid) then
      checked_valid := true;
      checked_truth := truth;
    end;

    -- A refused PDU keeps its framing context for the CRC, and it moves a
    -- flow state that an accepted PDU has started
    checked := accepted | refused & flow_valid;
    if checked & crc_ok then

      -- A copy of R keeps the acknowledged flag, and with it the payload
      -- that R carries and the tracking of the peripheral since R was
      -- written.
      if !copy then
        if !flow_valid & peer_before then
          seen_rx := rx_next;
        else
          seen_rx := truth;
        end;
        flow_acked := held;
        flow_truth := truth;
        tracked    := true;
      end;
      flow_valid := true;
      flow_sn    := sn;
      flow_num   := number;
    end;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate
begin
  event := 0;
  subevent := 0;
  opened := false;
  tx_next := 0;
  rx_next := 0;
  flow_valid := false;
  undefine flow_sn;
  undefine flow_num;
  flow_acked := false;
  undefine flow_truth;
  tracked := false;
  seen_rx := 0;
  peer_before := false;
  last_peer := false;
  undefine last_event;
  undefine last_subevent;
  undefine last_nesn;
  checked_valid := false;
  undefine checked_truth;
  undefine base;
  stream_open := false;
  for k : 0..1 do
    for b : burst_t do
      received[k][b] := false;
      pending[k][b] := false;
    end;
  end;
  for s : slot_t do
    undefine slot[s];
    slot[s].owner := FREE;
  end;
  undefine to_aligner;
  to_aligner.count := 0;
  undefine to_ccm;
  to_ccm.count := 0;
  undefine to_flush;
  to_flush.count := 0;
  for p : 0..PAYLOADS-1 do
    good_seen[p] := false;
  end;
  injected := 0;
  emitted := 0;
end;

-- =============================================================================
-- Air
-- =============================================================================

-- Both link layers move past a flushed payload as if it had been acknowledged,
-- so the SN of payload p is p mod 2 on both sides.
-- A flush request reaches the aligner within one event.
rule "event start"
  !opened & event < EVENTS + FT & to_flush.count = 0
==>
var limit: payload_t;
begin
  if event >= FT then
    limit := (event + 1 - FT) * BN;
    if limit > PAYLOADS then
      limit := PAYLOADS;
    end;
    if tx_next < limit then
      tx_next := limit;
    end;
    if rx_next < limit then
      rx_next := limit;
    end;
    send(to_flush, FLUSH, 0, true, event - FT);
  end;
  peer_before := false;
  if event < EVENTS then
    opened := true;
    subevent := 0;
  else
    event := event + 1;
  end;
end;

-- A PDU is delivered within the maximum latency and leaves a full CCM queue
-- within about 180 us, both below the sub-interval. Its slot is therefore
-- back from the CCM before the stream's next subevent.
-- The follower takes the peripheral's PDU of the subevent with a good CRC,
-- or refuses its claim as a slot overflow, when peer_seen is set. Its NESN
-- is the parity of the payload that the peripheral expects next.
ruleset rx_ok : boolean; ack_ok : boolean; seen : capture_t; corrupt_sn : boolean; inject : boolean;
        peer_seen : boolean do
  rule "subevent"
    opened
    & forall s : slot_t do slot[s].owner = FREE end
    & to_aligner.count = 0
    & (seen = CRC_BAD | !corrupt_sn)
    & (!inject | (seen = CRC_GOOD & injected = 0))
  ==>
  var sn: boolean;
  var nesn: boolean;
  begin
    if tx_next < (event + 1) * BN & tx_next < PAYLOADS then
      sn := (tx_next % 2 = 1);

      -- follower
      switch seen
        case CRC_GOOD:
          if inject then
            injected := 1;
          end;
          capture(sn, tx_next, true, inject, false);
        case REFUSED:
          capture(sn, tx_next, true, false, true);
        case CRC_BAD:
          if corrupt_sn then
            capture(!sn, PAYLOADS, false, false, false);
          else
            capture(sn, tx_next, false, false, false);
          end;
        case MISSED:
      end;

      -- peripheral and acknowledgement
      if rx_ok & rx_next = tx_next then
        rx_next := rx_next + 1;
      end;
      nesn := (rx_next % 2 = 1);
      if peer_seen then
        last_peer     := true;
        last_event    := event;
        last_subevent := subevent;
        last_nesn     := nesn;
      end;
      peer_before := peer_seen;
      if peer_seen & flow_valid then
        if !flow_acked & nesn != flow_sn then
          flow_acked := true;
        elsif flow_acked & nesn = flow_sn then
          flow_num   := flow_num + 1;
          flow_sn    := !flow_sn;
          flow_truth := flow_truth + 1;
        end;
        if rx_next > seen_rx + 1 then
          tracked := false;
        end;
        seen_rx := rx_next;
      end;
      if ack_ok & rx_next > tx_next then
        tx_next := tx_next + 1;
      end;
    else
      peer_before := false;
    end;

    if subevent = NSE - 1 then
      opened := false;
      event := event + 1;
      subevent := 0;
    else
      subevent := subevent + 1;
    end;
  end;
end;

-- =============================================================================
-- Follower units
-- =============================================================================

rule "aligner takes a message"
  to_aligner.count > 0
==>
var m: message_t;
var s: slot_t;
var k: 0..1;
begin
  m := to_aligner.entry[0];
  drop_head(to_aligner);
  s := m.slot;
  k := slot[s].frame % 2;
  switch m.kind
    case EOP:
      if slot[s].owner != INGEST then
        error "end of PDU for a slot not in ingest";
      end;
      if slot[s].discard then
        free_slot(s);
      elsif !m.ok then
        pending[k][slot[s].burst] := false;
        free_slot(s);
      else
        slot[s].owner := CCM;
        send(to_ccm, JOB, s, true, slot[s].frame);
      end;
    case DONE:
      if slot[s].owner != CCM then
        error "CCM result for a slot not in the CCM";
      end;
      if slot[s].discard then
        free_slot(s);
      else
        pending[k][slot[s].burst] := false;
        if m.ok then
          if slot[s].truth != slot[s].frame * BN + slot[s].burst then
            error "wrong payload filed";
          end;
          received[k][slot[s].burst] := true;
        end;
        free_slot(s);
      end;
  else
    error "unexpected message at the aligner";
  end;
end;

rule "predictor flush reaches the aligner"
  to_flush.count > 0
==>
var f: frame_t;
begin
  f := to_flush.entry[0].frame;
  drop_head(to_flush);
  close_through(f);
end;

rule "CCM finishes a job"
  to_ccm.count > 0
==>
var m: message_t;
var mic_ok: boolean;
begin
  m := to_ccm.entry[0];
  drop_head(to_ccm);
  if m.kind != JOB then
    error "unexpected message at the CCM";
  end;
  if ENCRYPTED then
    mic_ok := slot[m.slot].truth = slot[m.slot].frame * BN + slot[m.slot].burst;
  else
    mic_ok := true;
  end;
  if slot[m.slot].inject then
    mic_ok := false;
  end;
  send(to_aligner, DONE, m.slot, mic_ok, m.frame);
end;

-- =============================================================================
-- Quiescence and properties
-- =============================================================================

rule "finished"
  !opened & event = EVENTS + FT
  & to_aligner.count = 0 & to_ccm.count = 0 & to_flush.count = 0
==>
begin
end;

invariant "a slot is owned once per burst"
  forall s : slot_t do forall t : slot_t do
    (s != t & slot[s].owner != FREE & slot[t].owner != FREE
      & !slot[s].discard & !slot[t].discard)
    -> (slot[s].frame != slot[t].frame | slot[s].burst != slot[t].burst)
  end end;

invariant "pending matches slots"
  forall s : slot_t do
    (slot[s].owner != FREE & !slot[s].discard)
    -> pending[slot[s].frame % 2][slot[s].burst]
  end;

-- R never runs ahead of the payloads that the peer has taken
invariant "reference payload behind the peer"
  (flow_valid & flow_acked) -> rx_next >= flow_truth + 1;

invariant "drained at the end"
  (event = EVENTS + FT & !opened & to_aligner.count = 0 & to_ccm.count = 0 & to_flush.count = 0)
  -> forall s : slot_t do slot[s].owner = FREE end;
