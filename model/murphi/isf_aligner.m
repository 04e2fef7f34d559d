-- =============================================================================
-- isf_aligner.m    Aligner pipeline and slot ownership, cycle model
-- =============================================================================

const
  STREAMS  : 2;
  BN       : 2;
  FRAMES   : 2;
  SLOTS    : 2;
  READOUT_DEPTH : 2;
  FLUSH_DEPTH   : 1;
  CLAIMS   : 3;
  PARK     : 1;

type
  stream_t : 0..STREAMS-1;
  frame_t  : 0..FRAMES+1;
  burst_t  : 0..BN-1;
  parity_t : 0..1;
  slot_t   : 0..SLOTS-1;
  slot_n   : 0..SLOTS;
  tag_t    : 0..READOUT_DEPTH-1;

  -- lead of a claim: 0 for 0 or 1, 1 for 2, 2 for 3 or more
  lead_t   : 0..2;

  owner_t  : enum { FREE, INGEST, CCM, WAIT_CRC, WAIT_OK, WAIT_MIC, FRAME, READOUT };
  event_t  : enum { EVENT_FREE, EVENT_FRAME, EVENT_READOUT };

  slot_entry_t : record
    owner   : owner_t;
    stream  : stream_t;
    parity  : parity_t;
    burst   : burst_t;
    discard : boolean;
    tag     : tag_t;
    -- a parked copy keeps its frame, which is otherwise a ghost
    parked  : boolean;
    frame   : frame_t;
    -- ghost: a result that the lane passed over, and a parked copy whose
    -- burst has left in a closed frame
    offered : boolean;
    covered : boolean;
  end;

  -- Open and held frames share the two entries, indexed by frame parity.
  stream_entry_t : record
    based      : boolean;
    base       : frame_t;
    open       : array [parity_t] of boolean;
    received   : array [parity_t] of array [burst_t] of boolean;
    pending    : array [parity_t] of array [burst_t] of boolean;
    held       : 0..2;
    held_frame : frame_t;
  end;

  frame_entry_t : record
    stream   : stream_t;
    frame    : frame_t;
    received : array [burst_t] of boolean;
    flushed  : boolean;
  end;

  flush_entry_t : record
    stream : stream_t;
    frame  : frame_t;
  end;

  -- slot and queue updates decided in one cycle and written in the next
  write_t : record
    valid      : boolean;
    stream     : stream_t;
    close      : array [parity_t] of boolean;
    send       : array [parity_t] of boolean;
    tag        : array [parity_t] of tag_t;
    claim      : slot_n;
    claimed    : slot_entry_t;
    event      : slot_n;
    event_kind : event_t;
    count      : 0..2;
  end;

var
  stream    : array [stream_t] of stream_entry_t;
  slot      : array [slot_t] of slot_entry_t;

  -- slot event and move picked for the operation lane
  pick_valid  : boolean;
  pick        : slot_t;
  move_valid  : boolean;
  move_stream : stream_t;
  move_last   : stream_t;

  -- write stage: ahead holds this cycle's decisions, stage the previous ones
  ahead     : write_t;
  stage     : write_t;

  flush_count : 0..FLUSH_DEPTH;
  flush_queue : array [0..FLUSH_DEPTH-1] of flush_entry_t;

  job_count : 0..SLOTS;
  job_queue : array [0..SLOTS-1] of slot_t;
  ccm_busy  : boolean;
  ccm_slot  : slot_t;

  readout_count : 0..READOUT_DEPTH;
  readout_head  : tag_t;
  readout       : array [tag_t] of frame_entry_t;

  -- environment and ghost state
  claims_left : 0..CLAIMS;
  last_flush  : array [stream_t] of 0..FRAMES;
  kept        : array [stream_t] of array [parity_t] of array [burst_t] of boolean;
  claim_before: boolean;
  flush_before: boolean;
  finished    : boolean;
  sampled     : boolean;
  claim_in    : 0..STREAMS*FRAMES*BN;
  lead_in     : lead_t;
  flush_in    : 0..STREAMS*FRAMES;

-- =============================================================================
-- Helpers
-- =============================================================================

function frame_of(s: stream_t; k: parity_t): frame_t;
begin
  if stream[s].base % 2 = k then
    return stream[s].base;
  end;
  return stream[s].base + 1;
end;

function holds(s: stream_t; k: parity_t): boolean;
begin
  return stream[s].held = 2 | (stream[s].held = 1 & stream[s].held_frame % 2 = k);
end;

function entry_frame(s: stream_t; k: parity_t): frame_t;
begin
  if holds(s, k) then
    if stream[s].held_frame % 2 = k then
      return stream[s].held_frame;
    end;
    return stream[s].held_frame + 1;
  end;
  return frame_of(s, k);
end;

function complete(s: stream_t; k: parity_t): boolean;
begin
  return forall b : burst_t do stream[s].received[k][b] end;
end;

function readout_space(): 0..READOUT_DEPTH;
begin
  return READOUT_DEPTH - readout_count - stage.count - ahead.count;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
  for k : parity_t do
    w.close[k] := false;
    w.send[k] := false;
  end;
  w.claim := SLOTS;
  w.event := SLOTS;
  w.count := 0;
end;

procedure release(var e: slot_entry_t);
begin
  undefine e;
  e.owner := FREE;
  e.discard := false;
  e.parked := false;
  e.offered := false;
  e.covered := false;
end;

-- A slot as it reads once the write stage w has been applied.
function written(i: slot_t; w: write_t): slot_entry_t;
var e: slot_entry_t;
var completing: boolean;
begin
  e := slot[i];
  if w.claim = i then
    return w.claimed;
  end;
  completing := w.event = i & w.event_kind != EVENT_FREE;
  if w.valid & e.owner != FREE & e.owner != READOUT & e.stream = w.stream & (!e.parked | completing) then
    if w.send[e.parity] & (e.owner = FRAME | completing) then
      e.owner := READOUT;
      e.tag := w.tag[e.parity];
    elsif w.close[e.parity] & e.owner != FRAME & !completing then
      e.discard := true;
    end;
  end;
  if w.event = i then
    e.parked := false;
    if w.event_kind = EVENT_FREE then
      release(e);
    elsif w.event_kind = EVENT_FRAME then
      e.owner := FRAME;
    end;
  end;
  return e;
end;

-- Slot state seen by the invariants, with the pending decisions applied.
function settled(i: slot_t): slot_entry_t;
var e: slot_entry_t;
begin
  e := written(i, ahead);
  return e;
end;

function upper_complete(s: stream_t): boolean;
begin
  if stream[s].open[(stream[s].base + 1) % 2] then
    return complete(s, (stream[s].base + 1) % 2);
  end;
  return false;
end;

-- open frames from the base up to last
function opened(s: stream_t; last: frame_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for j : 0..1 do
    if stream[s].base + j <= last & stream[s].open[(stream[s].base + j) % 2] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- open frames that a flush for frame x closes
function closing(s: stream_t; x: frame_t): 0..2;
begin
  if !stream[s].based | x < stream[s].base then
    return 0;
  end;
  if x = stream[s].base & !upper_complete(s) then
    return opened(s, x);
  end;
  return opened(s, stream[s].base + 1);
end;

-- =============================================================================
-- Frame queue and held frames
-- =============================================================================

-- A frame enters above every queued frame of its stream and below every
-- frame that the stream still holds.
procedure enqueue(s: stream_t; k: parity_t; f: frame_t);
var queued: 0..READOUT_DEPTH;
var tail: tag_t;
begin
  if readout_space() = 0 then
    error "frame queue overflow";
  end;
  queued := readout_count + stage.count + ahead.count;
  for j : 0..READOUT_DEPTH-1 do
    if j < queued then
      if readout[(readout_head + j) % READOUT_DEPTH].stream = s
         & readout[(readout_head + j) % READOUT_DEPTH].frame >= f then
        error "frames of a stream enter the queue out of order";
      end;
    end;
  end;
  if stream[s].held > 0 & stream[s].held_frame < f then
    error "frames of a stream enter the queue out of order";
  end;

  tail := (readout_head + queued) % READOUT_DEPTH;
  readout[tail].stream  := s;
  readout[tail].frame   := f;
  readout[tail].flushed := !complete(s, k);
  for b : burst_t do
    readout[tail].received[b] := stream[s].received[k][b];
  end;
  undefine stream[s].received[k];
  undefine stream[s].pending[k];

  ahead.count := ahead.count + 1;
  ahead.valid := true;
  ahead.stream := s;
  ahead.send[k] := true;
  ahead.tag[k] := tail;
end;

procedure hold(s: stream_t; k: parity_t; f: frame_t);
begin
  if stream[s].held = 2 then
    error "third held frame";
  end;
  if stream[s].held = 1 & f != stream[s].held_frame + 1 then
    error "held frames not consecutive";
  end;
  if stream[s].held = 0 then
    stream[s].held_frame := f;
  end;
  stream[s].held := stream[s].held + 1;
  for b : burst_t do
    kept[s][k][b] := stream[s].received[k][b];
  end;
end;

-- Slots still on their way are marked for discard, and the slot whose event
-- completes the frame follows it.
procedure close_frame(s: stream_t; f: frame_t; queued: boolean; completing: slot_n);
var k: parity_t;
begin
  k := f % 2;

  for i : slot_t do
    if slot[i].owner = WAIT_OK & slot[i].offered & slot[i].stream = s & slot[i].parity = k then
      error "frame closed without a result that reached the lane";
    end;
  end;

  for i : slot_t do
    if slot[i].parked & slot[i].stream = s & slot[i].frame = f & stream[s].received[k][slot[i].burst] then
      slot[i].covered := true;
    end;
  end;

  ahead.valid := true;
  ahead.stream := s;
  ahead.close[k] := true;
  stream[s].open[k] := false;
  for b : burst_t do stream[s].pending[k][b] := false; end;
  if completing != SLOTS & slot[completing].parity = k & queued then
    ahead.event_kind := EVENT_READOUT;
  end;
  if queued then
    enqueue(s, k, f);
  else
    hold(s, k, f);
  end;
end;

-- The open frames from the base up to last close in one decision. They enter
-- the queue together or are all held, so that a stream never has a frame in
-- the queue above one in its record. The caller moves the base.
procedure close_frames(s: stream_t; last: frame_t; completing: slot_n);
var queued: boolean;
var f: frame_t;
begin
  queued := stream[s].held = 0 & opened(s, last) <= readout_space();
  for j : 0..1 do
    f := stream[s].base + j;
    if f <= last & stream[s].open[f % 2] then
      close_frame(s, f, queued, completing);
    end;
  end;
end;

-- =============================================================================
-- Operation lane
-- =============================================================================

-- The stream table is the record as the decision stage reads it, with the
-- write stage bypassed, so it changes in the cycle of the decision. Slots and
-- the frame queue change one cycle later, in the write stage. The flush head,
-- the picked slot and the picked move are registers set in the cycle before.
-- Stream reloads and the frame read of a CCM job are not modeled.

-- slots parked, counting the claim in the write stage
function parked_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i : slot_t do
    if slot[i].parked | (stage.claim = i & stage.claimed.parked) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A copy whose lead would pass frames still due takes a slot and leaves the
-- stream record alone.
procedure park(s: stream_t; f: frame_t; b: burst_t; free: slot_n);
begin
  if free = SLOTS | parked_count() >= PARK then
    return;
  end;
  ahead.claim := free;
  ahead.claimed.owner   := INGEST;
  ahead.claimed.stream  := s;
  ahead.claimed.parity  := f % 2;
  ahead.claimed.burst   := b;
  ahead.claimed.discard := false;
  ahead.claimed.parked  := true;
  ahead.claimed.frame   := f;
  ahead.claimed.offered := false;
  ahead.claimed.covered := false;
end;

procedure claim_op(s: stream_t; f: frame_t; b: burst_t; lead: lead_t; free: slot_n);
var k: parity_t;
var last: frame_t;
var base: frame_t;
begin
  k := f % 2;

  if !stream[s].based & lead > 0 then
    park(s, f, b, free);
    return;
  end;

  -- first accepted claim of a stream
  if !stream[s].based then
    if stream[s].held > 0 | free = SLOTS then
      return;
    end;
    stream[s].based := true;
    stream[s].base := f;
  end;
  if f < stream[s].base then
    return;
  end;
  if f >= stream[s].base + 2 & lead = 2 then
    park(s, f, b, free);
    return;
  end;

  -- a frame to open
  if f > stream[s].base + 1 | !stream[s].open[k] then
    if stream[s].held > 0 then
      return;
    end;

    -- base move, kept when no slot is free
    if f >= stream[s].base + 2 then
      last := stream[s].base + 1;
      base := f - 1;
      if f = stream[s].base + 2 then
        if upper_complete(s) then
          base := f;
        else
          last := stream[s].base;
        end;
      end;
      if opened(s, last) > readout_space() then
        return;
      end;
      close_frames(s, last, SLOTS);
      stream[s].base := base;
    end;

    if free = SLOTS then
      return;
    end;
    if stream[s].open[k] then
      error "claim opens a frame over an open one";
    end;
    stream[s].open[k] := true;
    for c : burst_t do
      stream[s].received[k][c] := false;
      stream[s].pending[k][c] := false;
    end;
  end;

  if stream[s].pending[k][b] | stream[s].received[k][b] | free = SLOTS then
    return;
  end;
  stream[s].pending[k][b] := true;
  ahead.claim := free;
  ahead.claimed.owner   := INGEST;
  ahead.claimed.stream  := s;
  ahead.claimed.parity  := k;
  ahead.claimed.burst   := b;
  ahead.claimed.discard := false;
  ahead.claimed.parked  := false;
  ahead.claimed.frame   := f;
  ahead.claimed.offered := false;
  ahead.claimed.covered := false;
end;

procedure flush_op(s: stream_t; x: frame_t);
var last: frame_t;
var base: frame_t;
begin
  if !stream[s].based | x < stream[s].base then
    return;
  end;
  last := stream[s].base + 1;
  base := x + 1;
  if x = stream[s].base then
    if upper_complete(s) then
      base := x + 2;
    else
      last := x;
    end;
  end;
  close_frames(s, last, SLOTS);
  stream[s].base := base;
end;

procedure event_op(i: slot_t);
var s: stream_t;
var k: parity_t;
var last: frame_t;
begin
  s := slot[i].stream;
  k := slot[i].parity;
  ahead.event := i;
  ahead.event_kind := EVENT_FREE;

  -- a close still in the write stage discards the slot as well
  if slot[i].discard | (stage.valid & stage.stream = s & stage.close[k]) then
    return;
  end;
  switch slot[i].owner
    case WAIT_CRC, WAIT_MIC:
      stream[s].pending[k][slot[i].burst] := false;
    case WAIT_OK:
      stream[s].pending[k][slot[i].burst] := false;
      stream[s].received[k][slot[i].burst] := true;
      ahead.event_kind := EVENT_FRAME;

      -- only the base closes, with a complete B + 1
      if k = stream[s].base % 2 & complete(s, k) then
        last := stream[s].base;
        if upper_complete(s) then
          last := last + 1;
        end;
        close_frames(s, last, i);
        stream[s].base := last + 1;
      end;
  else
    error "slot event for a slot that is not waiting";
  end;
end;

-- Moves the lower held frame, or both with room for two. Without room the
-- move does nothing and stays picked.
function move_op(s: stream_t): boolean;
var k: parity_t;
var n: 0..2;
begin
  if stream[s].held = 0 then
    error "move of a stream that holds no frame";
  end;
  n := stream[s].held;
  if readout_space() < n then
    n := readout_space();
  end;
  for j : 1..2 do
    if j <= n then
      k := stream[s].held_frame % 2;
      if exists b : burst_t do stream[s].received[k][b] != kept[s][k][b] end then
        error "held frame changed after its close";
      end;
      undefine kept[s][k];
      enqueue(s, k, stream[s].held_frame);
      stream[s].held := stream[s].held - 1;
      if stream[s].held = 0 then
        undefine stream[s].held_frame;
      else
        stream[s].held_frame := stream[s].held_frame + 1;
      end;
    end;
  end;
  return n > 0;
end;

-- A waiting parked slot of a frame at most B + 1, taken as a claim of lead 0
-- whose result is known. It stays parked while its frame cannot open or its
-- burst is pending.
function take_due(i: slot_t): boolean;
begin
  return slot[i].parked & slot[i].owner = WAIT_OK & !slot[i].discard & stage.event != i
         & stream[slot[i].stream].based & slot[i].frame <= stream[slot[i].stream].base + 1;
end;

procedure take_op(i: slot_t);
var s: stream_t;
var k: parity_t;
var b: burst_t;
var last: frame_t;
begin
  s := slot[i].stream;
  k := slot[i].frame % 2;
  b := slot[i].burst;
  ahead.event := i;
  ahead.event_kind := EVENT_FREE;

  if slot[i].frame < stream[s].base then
    return;
  end;
  if !stream[s].open[k] & stream[s].held > 0 then
    ahead.event := SLOTS;
    return;
  end;
  if stream[s].open[k] then
    if stream[s].received[k][b] then
      slot[i].covered := true;
      return;
    end;
    if stream[s].pending[k][b] then
      ahead.event := SLOTS;
      return;
    end;
  else
    stream[s].open[k] := true;
    for c : burst_t do
      stream[s].received[k][c] := false;
      stream[s].pending[k][c] := false;
    end;
  end;

  stream[s].received[k][b] := true;
  ahead.event_kind := EVENT_FRAME;
  if k = stream[s].base % 2 & complete(s, k) then
    last := stream[s].base;
    if upper_complete(s) then
      last := last + 1;
    end;
    close_frames(s, last, i);
    stream[s].base := last + 1;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate
begin
  for s : stream_t do
    undefine stream[s];
    stream[s].based := false;
    stream[s].held := 0;
    for k : parity_t do
      stream[s].open[k] := false;
    end;
    last_flush[s] := 0;
  end;
  undefine kept;
  for i : slot_t do
    release(slot[i]);
  end;
  pick_valid := false;
  undefine pick;
  move_valid := false;
  undefine move_stream;
  move_last := STREAMS - 1;
  clear_write(ahead);
  clear_write(stage);
  flush_count := 0;
  undefine flush_queue;
  job_count := 0;
  undefine job_queue;
  ccm_busy := false;
  undefine ccm_slot;
  readout_count := 0;
  readout_head := 0;
  undefine readout;
  claims_left := CLAIMS;
  claim_before := false;
  flush_before := false;
  finished := false;
  sampled := false;
  claim_in := 0;
  lead_in := 0;
  flush_in := 0;
end;

function spent(): boolean;
begin
  return claims_left = 0 & forall t : stream_t do last_flush[t] = FRAMES end;
end;

function drained(): boolean;
begin
  return (forall i : slot_t do
            slot[i].owner = FREE
            | (slot[i].parked & slot[i].owner = WAIT_OK & !stream[slot[i].stream].based)
          end)
    & (forall t : stream_t do stream[t].held = 0 end)
    & readout_count = 0 & job_count = 0 & !ccm_busy & flush_count = 0
    & !pick_valid & !move_valid
    & !ahead.valid & ahead.claim = SLOTS & ahead.event = SLOTS;
end;

function active(a: boolean; b: boolean; c: boolean; d: boolean; e: boolean): 0..5;
var n: 0..5;
begin
  n := 0;
  if a then n := n + 1; end;
  if b then n := n + 1; end;
  if c then n := n + 1; end;
  if d then n := n + 1; end;
  if e then n := n + 1; end;
  return n;
end;

-- A parked copy of stream s not yet freed or taken, with the decisions of
-- the last cycle applied.
function parked_below(s: stream_t; f: frame_t): boolean;
var e: slot_entry_t;
begin
  for i : slot_t do
    e := written(i, ahead);
    if e.parked & e.owner != FREE & e.stream = s & e.frame < f then
      return true;
    end;
  end;
  return false;
end;

-- The schedule keeps every operation that would pass a parked frame until
-- after its take (specification, section 9.2). Only claims of lead at most
-- 2 that open the stream or move its base, and flushes, pass frames. A flush
-- waits while a claim can still open its stream.
function claim_passes(c: 0..STREAMS*FRAMES*BN; lead: lead_t): boolean;
var s: stream_t;
var f: frame_t;
begin
  if c = 0 | lead = 2 then
    return false;
  end;
  s := (c - 1) / (FRAMES * BN);
  f := ((c - 1) / BN) % FRAMES;
  if stream[s].based then
    return f >= stream[s].base + 2 & parked_below(s, f);
  end;
  return lead = 0 & parked_below(s, f);
end;

-- A copy is never captured after the flush of its frame.
function parks_flushed(c: 0..STREAMS*FRAMES*BN; lead: lead_t): boolean;
var s: stream_t;
var f: frame_t;
begin
  if c = 0 | lead = 0 then
    return false;
  end;
  s := (c - 1) / (FRAMES * BN);
  f := ((c - 1) / BN) % FRAMES;
  if stream[s].based & (lead = 1 | f < stream[s].base + 2) then
    return false;
  end;
  return f < last_flush[s];
end;

function flush_passes(x: 0..STREAMS*FRAMES; c: 0..STREAMS*FRAMES*BN; lead: lead_t): boolean;
var s: stream_t;
begin
  if x = 0 then
    return false;
  end;
  s := (x - 1) / FRAMES;
  if c != 0 & lead > 0 & (c - 1) / (FRAMES * BN) = s & ((c - 1) / BN) % FRAMES <= (x - 1) % FRAMES then
    return true;
  end;
  return (stream[s].based | claims_left > 0) & parked_below(s, (x - 1) % FRAMES + 1);
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- The inputs of one cycle are taken in two steps to keep the rule count low.
-- claim: 0 none, else stream, frame and burst
-- lead: the claim's lead class, 0 without a claim
-- flush: 0 none, else stream and frame
-- A PDU starts at most every second cycle. Flush requests are held to the
-- same rate, which a one-entry flush queue must absorb when the lane never
-- waits for the read-out. A stream that is not open takes no claim after its
-- flush of the last frame, since no later flush would close what it opens.
ruleset claim : 0..STREAMS*FRAMES*BN; lead : lead_t; flush : 0..STREAMS*FRAMES do
rule "claim and flush inputs"
  !sampled & !spent()
  & (claim != 0 | lead = 0)
  & (claim = 0 | (claims_left > 0 & !claim_before
                  & (stream[(claim - 1) / (FRAMES * BN)].based
                     | last_flush[(claim - 1) / (FRAMES * BN)] < FRAMES)))
  & (flush = 0 | ((flush - 1) % FRAMES >= last_flush[(flush - 1) / FRAMES] & !flush_before))
  & !claim_passes(claim, lead) & !parks_flushed(claim, lead) & !flush_passes(flush, claim, lead)
==>
begin
  sampled := true;
  claim_in := claim;
  lead_in := lead;
  flush_in := flush;
end;
end;

-- end_of_pdu: 0 none, else slot and CRC result
-- done: 0 none, 1 MIC good, 2 MIC bad
-- drain: the read-out releases its head frame, at any time it chooses
-- Once the inputs are spent the cycle runs without the input step, so a
-- cycle that changes nothing shows as a stuttering state.
ruleset end_of_pdu : 0..2*SLOTS; done : 0..2; drain : boolean do
rule "cycle"
  (sampled | (spent() & !drained()))
  & (end_of_pdu = 0 | slot[(end_of_pdu - 1) / 2].owner = INGEST)
  & (done = 0 | ccm_busy)
  & (!drain | readout_count > 0)
  -- at most two sources act in one cycle until the drain
  & (claims_left = 0 | active(claim_in != 0, end_of_pdu != 0, done != 0, flush_in != 0, drain) <= 2)
  -- once the sources are spent, every unit answers at once
  & (claims_left > 0 | flush_in != 0
     | ((end_of_pdu != 0 | !exists i : slot_t do slot[i].owner = INGEST end)
        & (done != 0 | !ccm_busy)
        & (drain | readout_count = 0)))
==>
var claim: 0..STREAMS*FRAMES*BN;
var lead: lead_t;
var flush: 0..STREAMS*FRAMES;
var free: slot_n;
var event_slot: slot_n;
var taken: slot_n;
var moved: boolean;
var lane_free: boolean;
var holding: array [stream_t] of boolean;
var s: stream_t;
var e: slot_t;
var waiting: boolean;
var head: slot_t;
var old: array [slot_t] of slot_entry_t;
begin
  old := slot;
  for t : stream_t do
    holding[t] := stream[t].held > 0;
  end;
  stage := ahead;
  clear_write(ahead);
  claim := claim_in;
  lead := lead_in;
  flush := flush_in;
  sampled := false;
  claim_in := 0;
  lead_in := 0;
  flush_in := 0;
  claim_before := claim != 0;
  flush_before := flush != 0;

  -- free slot for a claim, from the state at the start of the cycle,
  -- leaving out the slot claimed in the write stage
  free := SLOTS;
  for i : slot_t do
    if free = SLOTS & slot[i].owner = FREE & stage.claim != i then
      free := i;
    end;
  end;

  -- operation lane: claim, flush, slot event, move
  -- A claim is decided in the cycle it arrives, since its answer is due in
  -- the next one.
  event_slot := SLOTS;
  moved := false;
  lane_free := claim = 0 & flush_count = 0;
  if claim != 0 then
    claims_left := claims_left - 1;
    claim_op((claim - 1) / (FRAMES * BN), ((claim - 1) / BN) % FRAMES, (claim - 1) % BN, lead, free);
  elsif flush_count > 0 then
    flush_op(flush_queue[0].stream, flush_queue[0].frame);
    for j : 0..FLUSH_DEPTH-1 do
      if j + 1 < flush_count then
        flush_queue[j] := flush_queue[j+1];
      end;
    end;
    undefine flush_queue[flush_count - 1];
    flush_count := flush_count - 1;
  elsif pick_valid then
    event_op(pick);
    event_slot := pick;
  elsif move_valid then
    moved := move_op(move_stream);
  end;

  -- take of a parked slot, when no other source uses the lane
  taken := SLOTS;
  if lane_free & !pick_valid & !moved then
    for i : slot_t do
      if taken = SLOTS & take_due(i) then
        taken := i;
      end;
    end;
    if taken != SLOTS then
      take_op(taken);
    end;
  end;

  -- a slot event that the lane passed over while it was free
  if lane_free & pick_valid & event_slot = SLOTS then
    slot[pick].offered := true;
  end;

  -- write stage of the previous cycle
  for i : slot_t do
    if stage.event = i & stage.event_kind = EVENT_FREE & slot[i].parked & !slot[i].covered then
      error "good parked copy freed without its payload";
    end;
    slot[i] := written(i, stage);
  end;
  readout_count := readout_count + stage.count;

  -- CCM result and next job
  if done != 0 then
    if old[ccm_slot].discard then
      release(slot[ccm_slot]);
    elsif done = 1 then
      slot[ccm_slot].owner := WAIT_OK;
    elsif slot[ccm_slot].parked then
      release(slot[ccm_slot]);
    else
      slot[ccm_slot].owner := WAIT_MIC;
    end;
    ccm_busy := false;
    undefine ccm_slot;
  elsif !ccm_busy & job_count > 0 then
    head := job_queue[0];
    for j : 0..SLOTS-2 do
      if j + 1 < job_count then
        job_queue[j] := job_queue[j+1];
      end;
    end;
    undefine job_queue[job_count - 1];
    job_count := job_count - 1;
    if old[head].discard then
      release(slot[head]);
    else
      ccm_busy := true;
      ccm_slot := head;
    end;
  end;

  -- end of PDU, from the ingest
  if end_of_pdu != 0 then
    e := (end_of_pdu - 1) / 2;
    if old[e].discard then
      release(slot[e]);
    elsif end_of_pdu % 2 = 1 then
      if slot[e].parked then
        release(slot[e]);
      else
        slot[e].owner := WAIT_CRC;
      end;
    else
      slot[e].owner := CCM;
      job_queue[job_count] := e;
      job_count := job_count + 1;
    end;
  end;

  -- read-out releases the head frame after its last beat
  if drain then
    for b : burst_t do
      if readout[readout_head].received[b]
         != exists i : slot_t do
              slot[i].owner = READOUT & slot[i].tag = readout_head & slot[i].burst = b
            end then
        error "received burst without its payload";
      end;
    end;
    if readout[readout_head].flushed
       = forall b : burst_t do readout[readout_head].received[b] end then
      error "flushed flag does not match the frame";
    end;
    for i : slot_t do
      if old[i].owner = READOUT & old[i].tag = readout_head then
        if slot[i].stream != readout[readout_head].stream
           | slot[i].frame != readout[readout_head].frame
           | !readout[readout_head].received[slot[i].burst] then
          error "payload in the wrong frame or burst";
        end;
        release(slot[i]);
      end;
    end;
    undefine readout[readout_head];
    readout_head := (readout_head + 1) % READOUT_DEPTH;
    readout_count := readout_count - 1;
  end;

  -- flush request from the predictor
  if flush != 0 then
    s := (flush - 1) / FRAMES;
    last_flush[s] := (flush - 1) % FRAMES + 1;
    if flush_count = FLUSH_DEPTH then
      error "flush queue overflow";
    end;
    flush_queue[flush_count].stream := s;
    flush_queue[flush_count].frame := (flush - 1) % FRAMES;
    flush_count := flush_count + 1;
  end;

  -- pick the next waiting slot, never the one executed in this cycle nor
  -- the one in the write stage
  if !pick_valid | event_slot != SLOTS then
    pick_valid := false;
    undefine pick;
    for i : slot_t do
      waiting := (old[i].owner = WAIT_CRC | old[i].owner = WAIT_OK | old[i].owner = WAIT_MIC) & !old[i].parked;
      if !pick_valid & waiting & i != event_slot & i != stage.event then
        pick_valid := true;
        pick := i;
      end;
    end;
  end;

  -- pick the next move round robin after the last stream moved, leaving out
  -- the stream moved in this cycle
  if moved then
    move_last := move_stream;
  end;
  if !move_valid | moved then
    move_valid := false;
    undefine move_stream;
    for j : 1..STREAMS do
      s := (move_last + j) % STREAMS;
      if !move_valid & holding[s] & !(moved & s = move_last) then
        move_valid := true;
        move_stream := s;
      end;
    end;
  end;
  clear_write(stage);
end;
end;

-- The drained end state toggles a flag, so only a stall can stutter.
rule "drained"
  spent() & drained()
==>
begin
  finished := !finished;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- The properties read every slot with the write stage applied. A state with
-- the inputs sampled holds the same tables as the state before it, so the
-- properties are evaluated only between cycles.
function live(e: slot_entry_t): boolean;
begin
  return (e.owner = INGEST | e.owner = CCM | e.owner = WAIT_CRC | e.owner = WAIT_OK | e.owner = WAIT_MIC)
         & !e.discard & !e.parked;
end;

function settled_all(): array [slot_t] of slot_entry_t;
var e: array [slot_t] of slot_entry_t;
begin
  for i : slot_t do
    e[i] := settled(i);
  end;
  return e;
end;

-- Counts stand in for a search per burst, because one live or frame slot
-- per burst is an invariant of its own.
function pending_owned(): boolean;
var e: array [slot_t] of slot_entry_t;
var bits: 0..STREAMS*2*BN;
var owners: 0..SLOTS;
begin
  e := settled_all();
  bits := 0;
  for s : stream_t do for k : parity_t do
    if stream[s].open[k] | holds(s, k) then
      for b : burst_t do
        if stream[s].pending[k][b] then
          bits := bits + 1;
        end;
      end;
    end;
  end; end;
  owners := 0;
  for i : slot_t do
    if live(e[i]) then
      if !(stream[e[i].stream].open[e[i].parity] | holds(e[i].stream, e[i].parity))
         | !stream[e[i].stream].pending[e[i].parity][e[i].burst] then
        return false;
      end;
      owners := owners + 1;
    end;
  end;
  return bits = owners;
end;

function bursts_unique(): boolean;
var e: array [slot_t] of slot_entry_t;
begin
  e := settled_all();
  return forall i : slot_t do forall j : slot_t do
    (i != j & e[i].owner != FREE & e[j].owner != FREE & e[i].owner != READOUT & e[j].owner != READOUT
     & !e[i].discard & !e[j].discard & !e[i].parked & !e[j].parked)
    -> (e[i].stream != e[j].stream | e[i].parity != e[j].parity | e[i].burst != e[j].burst)
  end end;
end;

function received_kept(): boolean;
var e: array [slot_t] of slot_entry_t;
var bits: 0..STREAMS*2*BN;
var owners: 0..SLOTS;
begin
  e := settled_all();
  bits := 0;
  for s : stream_t do for k : parity_t do
    if stream[s].open[k] | holds(s, k) then
      for b : burst_t do
        if stream[s].received[k][b] then
          bits := bits + 1;
        end;
      end;
    end;
  end; end;
  owners := 0;
  for i : slot_t do
    if e[i].owner = FRAME & !e[i].discard then
      owners := owners + 1;
    end;
  end;
  return bits = owners;
end;

-- A frame slot belongs to the open or held frame it was claimed for.
function frame_slots_placed(): boolean;
var e: array [slot_t] of slot_entry_t;
begin
  e := settled_all();
  return forall i : slot_t do
    (e[i].owner = FRAME & !e[i].discard) ->
      ((stream[e[i].stream].open[e[i].parity] | holds(e[i].stream, e[i].parity))
       & entry_frame(e[i].stream, e[i].parity) = e[i].frame
       & stream[e[i].stream].received[e[i].parity][e[i].burst])
  end;
end;

-- A read-out slot belongs to a queued frame of its stream and number.
function readout_slots_placed(): boolean;
var e: array [slot_t] of slot_entry_t;
var queued: 0..READOUT_DEPTH;
begin
  e := settled_all();
  queued := readout_count + ahead.count;
  return forall i : slot_t do
    e[i].owner = READOUT ->
      ((e[i].tag + READOUT_DEPTH - readout_head) % READOUT_DEPTH < queued
       & readout[e[i].tag].stream = e[i].stream
       & readout[e[i].tag].frame = e[i].frame
       & readout[e[i].tag].received[e[i].burst])
  end;
end;

function owner_of(i: slot_t): owner_t;
var e: slot_entry_t;
begin
  e := settled(i);
  return e.owner;
end;

invariant "pending bit has exactly one slot"
  sampled | pending_owned();

invariant "one live slot per burst"
  sampled | bursts_unique();

invariant "received bit has its frame slot"
  sampled | received_kept();

invariant "frame slot in its own frame"
  sampled | frame_slots_placed();

invariant "read-out slot in a queued frame"
  sampled | readout_slots_placed();

invariant "job queue holds CCM slots once"
  sampled | forall j : 0..SLOTS-1 do
    j < job_count ->
      (owner_of(job_queue[j]) = CCM
       & forall m : 0..SLOTS-1 do (m < job_count & m != j) -> job_queue[m] != job_queue[j] end)
  end;

-- A complete frame can only be B + 1, over a base that is unopened or
-- incomplete.
function waits_for_base(s: stream_t): boolean;
begin
  if stream[s].open[stream[s].base % 2] then
    if complete(s, stream[s].base % 2) then
      return false;
    end;
  end;
  return true;
end;

invariant "base frame never complete while open"
  forall s : stream_t do
    stream[s].based -> waits_for_base(s)
  end;

invariant "held frames apart from open ones"
  forall s : stream_t do forall k : parity_t do
    holds(s, k) -> !stream[s].open[k]
  end end;

invariant "held frames lie below the base"
  forall s : stream_t do
    stream[s].held > 0 -> (stream[s].based -> stream[s].held_frame + stream[s].held <= stream[s].base)
  end;

invariant "CCM slot is owned by the CCM"
  sampled | (ccm_busy -> owner_of(ccm_slot) = CCM);
