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

type
  stream_t : 0..STREAMS-1;
  frame_t  : 0..FRAMES+1;
  burst_t  : 0..BN-1;
  slot_t   : 0..SLOTS-1;
  slot_n   : 0..SLOTS;
  tag_t    : 0..READOUT_DEPTH-1;

  owner_t  : enum { FREE, INGEST, CCM, WAIT_CRC, WAIT_OK, WAIT_MIC, FRAME, READOUT };
  event_t  : enum { EVENT_FREE, EVENT_FRAME, EVENT_READOUT };

  slot_entry_t : record
    owner   : owner_t;
    stream  : stream_t;
    parity  : 0..1;
    burst   : burst_t;
    discard : boolean;
    tag     : tag_t;
    -- ghost copy of what the claim filed
    frame   : frame_t;
  end;

  stream_entry_t : record
    open     : boolean;
    base     : frame_t;
    received : array [0..1] of array [burst_t] of boolean;
    pending  : array [0..1] of array [burst_t] of boolean;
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
    hit        : array [0..1] of boolean;
    tag        : array [0..1] of tag_t;
    claim      : slot_n;
    claimed    : slot_entry_t;
    event      : slot_n;
    event_kind : event_t;
    count      : 0..2;
  end;

var
  stream    : array [stream_t] of stream_entry_t;
  slot      : array [slot_t] of slot_entry_t;

  -- slot event picked for the operation lane
  pick_valid: boolean;
  pick      : slot_t;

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
  last_pushed : array [stream_t] of 0..FRAMES;
  finished    : boolean;
  sampled     : boolean;
  claim_in    : 0..STREAMS*FRAMES*BN;
  flush_in    : 0..STREAMS*FRAMES;

-- =============================================================================
-- Helpers
-- =============================================================================

function frame_of(s: stream_t; parity: 0..1): frame_t;
begin
  if stream[s].base % 2 = parity then
    return stream[s].base;
  end;
  return stream[s].base + 1;
end;

function complete(s: stream_t; k: 0..1): boolean;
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
  for k : 0..1 do
    w.hit[k] := false;
  end;
  w.claim := SLOTS;
  w.event := SLOTS;
  w.count := 0;
end;

-- A slot as it reads once the write stage w has been applied.
function written(i: slot_t; w: write_t): slot_entry_t;
var e: slot_entry_t;
begin
  e := slot[i];
  if w.claim = i then
    return w.claimed;
  end;
  if w.valid & e.owner != FREE & e.owner != READOUT then
    if e.stream = w.stream & w.hit[e.parity] then
      if e.owner = FRAME | (w.event = i & w.event_kind = EVENT_READOUT) then
        e.owner := READOUT;
        e.tag := w.tag[e.parity];
      elsif !e.discard then
        e.discard := true;
      end;
    end;
  end;
  if w.event = i & e.owner != READOUT then
    if w.event_kind = EVENT_FREE then
      undefine e;
      e.owner := FREE;
      e.discard := false;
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

function frames_to_close(s: stream_t; last: frame_t): 0..2;
begin
  if !stream[s].open | last < stream[s].base then
    return 0;
  end;
  if last = stream[s].base then
    return 1;
  end;
  return 2;
end;

-- Close the oldest open frame of stream s. Its FRAME slots and the slot that
-- completes it in this cycle go to the read-out. Slots still on their way
-- are marked for discard.
procedure close_oldest(s: stream_t; flushed: boolean; completing: slot_n);
var k: 0..1;
var tail: tag_t;
begin
  k := stream[s].base % 2;
  if readout_space() = 0 then
    error "read-out queue overflow";
  end;
  if stream[s].base < last_pushed[s] then
    error "frames out of order";
  end;
  last_pushed[s] := stream[s].base + 1;
  tail := (readout_head + readout_count + stage.count + ahead.count) % READOUT_DEPTH;
  readout[tail].stream  := s;
  readout[tail].frame   := stream[s].base;
  readout[tail].flushed := flushed & !complete(s, k);
  for b : burst_t do
    readout[tail].received[b] := stream[s].received[k][b];
    stream[s].received[k][b] := false;
    stream[s].pending[k][b] := false;
  end;
  ahead.count := ahead.count + 1;
  ahead.valid := true;
  ahead.stream := s;
  ahead.hit[k] := true;
  ahead.tag[k] := tail;
  if completing != SLOTS then
    ahead.event := completing;
    ahead.event_kind := EVENT_READOUT;
  end;
  stream[s].base := stream[s].base + 1;
end;

-- A complete successor leaves right behind a closed frame.
function chained(s: stream_t; needed: 0..2): 0..1;
begin
  if needed = 1 & complete(s, (stream[s].base + 1) % 2) then
    return 1;
  end;
  return 0;
end;

-- After the oldest frame closes, a complete successor follows it.
procedure close_chain(s: stream_t; flushed: boolean; completing: slot_n);
begin
  close_oldest(s, flushed, completing);
  if complete(s, stream[s].base % 2) then
    close_oldest(s, false, SLOTS);
  end;
end;

-- =============================================================================
-- Operation lane
-- =============================================================================

-- The stream table is the record as the decision stage reads it, with the
-- write stage bypassed, so it changes in the cycle of the decision. Slots and
-- the frame queue change one cycle later, in the write stage. The flush head
-- and the picked slot are registers set in the cycle before. Stream reloads
-- and the frame read of a CCM job are not modeled.

-- Returns false when the operation must wait for read-out space.
function claim_op(s: stream_t; f: frame_t; b: burst_t; free: slot_n): boolean;
var k: 0..1;
var needed: 0..2;
begin
  if !stream[s].open then
    stream[s].open := true;
    stream[s].base := f;
    for j : 0..1 do
      for c : burst_t do
        stream[s].received[j][c] := false;
        stream[s].pending[j][c] := false;
      end;
    end;
  end;
  if f < stream[s].base then
    return true;
  end;
  if f >= stream[s].base + 2 then
    needed := frames_to_close(s, f - 2);
    if needed + chained(s, needed) > readout_space() then
      return false;
    end;
    close_oldest(s, true, SLOTS);
    if needed = 2 then
      close_oldest(s, true, SLOTS);
    elsif complete(s, stream[s].base % 2) then
      close_oldest(s, false, SLOTS);
    end;
    if f > stream[s].base + 1 then
      stream[s].base := f - 1;
    end;
  end;
  k := f % 2;
  if stream[s].pending[k][b] | stream[s].received[k][b] | free = SLOTS then
    return true;
  end;
  stream[s].pending[k][b] := true;
  ahead.claim := free;
  ahead.claimed.owner   := INGEST;
  ahead.claimed.stream  := s;
  ahead.claimed.parity  := k;
  ahead.claimed.burst   := b;
  ahead.claimed.discard := false;
  ahead.claimed.frame   := f;
  return true;
end;

function flush_op(s: stream_t; f: frame_t): boolean;
var needed: 0..2;
begin
  needed := frames_to_close(s, f);
  if needed = 0 then
    return true;
  end;
  if needed + chained(s, needed) > readout_space() then
    return false;
  end;
  close_oldest(s, true, SLOTS);
  if needed = 2 then
    close_oldest(s, true, SLOTS);
  elsif complete(s, stream[s].base % 2) then
    close_oldest(s, false, SLOTS);
  end;
  if stream[s].base <= f then
    stream[s].base := f + 1;
  end;
  return true;
end;

procedure release(i: slot_t);
begin
  undefine slot[i];
  slot[i].owner := FREE;
  slot[i].discard := false;
end;

function event_op(i: slot_t): boolean;
var s: stream_t;
var k: 0..1;
begin
  s := slot[i].stream;
  k := slot[i].parity;
  -- a close still in the write stage discards the slot as well
  if slot[i].discard | (stage.valid & stage.stream = s & stage.hit[k]) then
    ahead.event := i;
    ahead.event_kind := EVENT_FREE;
    return true;
  end;
  if frame_of(s, k) != slot[i].frame then
    error "slot refers to a frame that is not open";
  end;
  switch slot[i].owner
    case WAIT_CRC, WAIT_MIC:
      stream[s].pending[k][slot[i].burst] := false;
      ahead.event := i;
      ahead.event_kind := EVENT_FREE;
    case WAIT_OK:
      stream[s].received[k][slot[i].burst] := true;
      if k = stream[s].base % 2 & complete(s, k) then
        if readout_space() < 2 & complete(s, 1 - k) then
          stream[s].received[k][slot[i].burst] := false;
          return false;
        end;
        if readout_space() < 1 then
          stream[s].received[k][slot[i].burst] := false;
          return false;
        end;
        stream[s].pending[k][slot[i].burst] := false;
        close_chain(s, false, i);
      else
        stream[s].pending[k][slot[i].burst] := false;
        ahead.event := i;
        ahead.event_kind := EVENT_FRAME;
      end;
  else
    error "slot event for a slot that is not waiting";
  end;
  return true;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate
begin
  for s : stream_t do
    undefine stream[s];
    stream[s].open := false;
    last_flush[s] := 0;
    last_pushed[s] := 0;
  end;
  for i : slot_t do
    undefine slot[i];
    slot[i].owner := FREE;
    slot[i].discard := false;
  end;
  pick_valid := false;
  undefine pick;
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
  finished := false;
  sampled := false;
  claim_in := 0;
  flush_in := 0;
end;

function spent(): boolean;
begin
  return claims_left = 0 & forall t : stream_t do last_flush[t] = FRAMES end;
end;

function drained(): boolean;
begin
  return (forall i : slot_t do slot[i].owner = FREE end)
    & readout_count = 0 & job_count = 0 & !ccm_busy & flush_count = 0 & !pick_valid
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

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- The inputs of one cycle are taken in two steps to keep the rule count low.
-- claim: 0 none, else stream, frame and burst
-- flush: 0 none, else stream and frame
ruleset claim : 0..STREAMS*FRAMES*BN; flush : 0..STREAMS*FRAMES do
rule "claim and flush inputs"
  !sampled & !(spent() & drained())
  & (claim = 0 | claims_left > 0)
  & (flush = 0 | ((flush - 1) % FRAMES >= last_flush[(flush - 1) / FRAMES] & flush_count < FLUSH_DEPTH))
==>
begin
  sampled := true;
  claim_in := claim;
  flush_in := flush;
end;
end;

-- end_of_pdu: 0 none, else slot and CRC result
-- done: 0 none, 1 MIC good, 2 MIC bad
ruleset end_of_pdu : 0..2*SLOTS; done : 0..2; drain : boolean do
rule "cycle"
  sampled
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
var flush: 0..STREAMS*FRAMES;
var free: slot_n;
var executed: boolean;
var event_slot: slot_n;
var s: stream_t;
var e: slot_t;
var waiting: boolean;
var head: slot_t;
var old: array [slot_t] of slot_entry_t;
begin
  old := slot;
  stage := ahead;
  clear_write(ahead);
  claim := claim_in;
  flush := flush_in;
  sampled := false;
  claim_in := 0;
  flush_in := 0;

  -- free slot for a claim, from the state at the start of the cycle,
  -- leaving out the slot claimed in the write stage
  free := SLOTS;
  for i : slot_t do
    if free = SLOTS & slot[i].owner = FREE & stage.claim != i then
      free := i;
    end;
  end;

  -- operation lane: claim, then flush, then slot event
  -- A claim is decided in the cycle it arrives, since its answer is due in
  -- the next one.
  event_slot := SLOTS;
  if claim != 0 then
    claims_left := claims_left - 1;
    executed := claim_op((claim - 1) / (FRAMES * BN), ((claim - 1) / BN) % FRAMES, (claim - 1) % BN, free);
  elsif flush_count > 0 then
    if flush_op(flush_queue[0].stream, flush_queue[0].frame) then
      flush_count := 0;
      undefine flush_queue;
    end;
  elsif pick_valid then
    if event_op(pick) then
      event_slot := pick;
    end;
  end;

  -- write stage of the previous cycle
  for i : slot_t do
    slot[i] := written(i, stage);
  end;
  readout_count := readout_count + stage.count;

  -- CCM result and next job
  if done != 0 then
    if old[ccm_slot].discard then
      release(ccm_slot);
    elsif done = 1 then
      slot[ccm_slot].owner := WAIT_OK;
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
      release(head);
    else
      ccm_busy := true;
      ccm_slot := head;
    end;
  end;

  -- end of PDU, from the ingest
  if end_of_pdu != 0 then
    e := (end_of_pdu - 1) / 2;
    if old[e].discard then
      release(e);
    elsif end_of_pdu % 2 = 1 then
      slot[e].owner := WAIT_CRC;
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
        release(i);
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
      waiting := old[i].owner = WAIT_CRC | old[i].owner = WAIT_OK | old[i].owner = WAIT_MIC;
      if !pick_valid & waiting & i != event_slot & i != stage.event then
        pick_valid := true;
        pick := i;
      end;
    end;
  end;
  clear_write(stage);
end;
end;

-- The drained end state toggles a flag, so only a stall can stutter.
rule "drained"
  !sampled & spent() & drained()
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
         & !e.discard;
end;

function pending_owned(): boolean;
var e: array [slot_t] of slot_entry_t;
var owned: boolean;
begin
  for i : slot_t do
    e[i] := settled(i);
  end;
  for s : stream_t do for k : 0..1 do for b : burst_t do
    if stream[s].open then
      owned := exists i : slot_t do live(e[i]) & e[i].stream = s & e[i].parity = k & e[i].burst = b end;
      if owned != stream[s].pending[k][b] then
        return false;
      end;
    end;
  end; end; end;
  return true;
end;

function bursts_unique(): boolean;
var e: array [slot_t] of slot_entry_t;
begin
  for i : slot_t do
    e[i] := settled(i);
  end;
  return forall i : slot_t do forall j : slot_t do
    (i != j & e[i].owner != FREE & e[j].owner != FREE & e[i].owner != READOUT & e[j].owner != READOUT
     & !e[i].discard & !e[j].discard)
    -> (e[i].stream != e[j].stream | e[i].parity != e[j].parity | e[i].burst != e[j].burst)
  end end;
end;

function received_kept(): boolean;
var e: array [slot_t] of slot_entry_t;
begin
  for i : slot_t do
    e[i] := settled(i);
  end;
  return forall s : stream_t do forall k : 0..1 do forall b : burst_t do
    (stream[s].open & stream[s].received[k][b]) ->
    exists i : slot_t do
      (e[i].owner = FRAME | e[i].owner = WAIT_OK) & !e[i].discard
      & e[i].stream = s & e[i].parity = k & e[i].burst = b
    end
  end end end;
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

invariant "job queue holds CCM slots once"
  sampled | forall j : 0..SLOTS-1 do
    j < job_count ->
      (owner_of(job_queue[j]) = CCM
       & forall m : 0..SLOTS-1 do (m < job_count & m != j) -> job_queue[m] != job_queue[j] end)
  end;

invariant "oldest frame never waits complete"
  forall s : stream_t do
    stream[s].open -> !complete(s, stream[s].base % 2)
  end;

invariant "CCM slot is owned by the CCM"
  sampled | (ccm_busy -> owner_of(ccm_slot) = CCM);
