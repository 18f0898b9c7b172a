-- SIZES
const
  SEQ_SPACE: 4;
  WINDOW: SEQ_SPACE - 1;
  VC_COUNT: 2;
  RESERVED: 1;
  POOL: 1;
  BUFFER_SLOTS: VC_COUNT * RESERVED + POOL + VC_COUNT;  -- credited slots plus one truncated tail per VC
  FIFO_DEPTH: 1;
  CHANNEL_DEPTH: 1;
  RESET_BUDGET: 2;
  LIVE_FLITS: 4;                                        -- scoreboard ids per VC
  EPOCHS: 4 + 4 * CHANNEL_DEPTH + 1;                    -- every epoch in use, plus a free one
  CLEAR_RECORD: true;                                   -- a zero word clears the partner epoch on record
  REPEAT_ANY_TIME: true;                                -- a power-up may keep its epoch in any state
  ZERO_RESETS_LOADED: true;                             -- a zero word resets an end in DONE_ACK or RUN

-- LEFT OUT
-- These cuts keep the run under five minutes on four threads:
--  * Flits travel from A to B only. B returns credits, and both ends send
--    acks, idle words and control words.
--  * VC 0 carries two-flit packets and VC 1 one-flit packets, so only VC 0
--    can be truncated.
--  * A word waits for room in a channel of one word, and the rx FIFO holds
--    one flit. An idle word is sent only when both channels are empty.
--  * At most RESET_BUDGET resets are taken in one run, at any step.
--  * The retry timer expires only when both channels are empty, that is,
--    the timeout is longer than the round trip.
--  * A credit-only word is sent only when no word is outstanding, and owed
--    credits go out lowest VC first.
--  * Epochs never wrap (see EPOCHS). A power-up may keep its epoch at any
--    time, since the counter has no reset value.
--  * The pair is checked for credits and the ack window only when neither
--    end is in a doomed session (see Doomed).
--  * A reset end sends one zero word, which is never lost. It stands for
--    the run of zero words sent during a reset, of which one gets through.

type
  Side: enum {A, B};
  Vc: 0..VC_COUNT - 1;
  Seq: 0..SEQ_SPACE - 1;
  Slots: 0..BUFFER_SLOTS;
  FlitId: -1..LIVE_FLITS - 1;
  Epoch: 0..EPOCHS - 1;
  EpochCount: 0..EPOCHS;
  EpochMap: array[Epoch] of Epoch;
  Snapshot: array[Vc] of Slots;
  LinkState: enum {INIT, DONE, DONE_ACK, RUN};
  WordKind: enum {IDLE_WORD, INIT_WORD, DONE_WORD, DONE_ACK_WORD, SEQ_WORD, ZERO_WORD};

  Flit: record
    vc: Vc;
    head: boolean;
    tail: boolean;
    id: FlitId;          -- flits ahead of it still due at the receiver, -1 once accepted
  end;

  Sideband: record
    has_flit: boolean;
    flit: Flit;
    has_credit: boolean;
    credit_vc: Vc;
  end;

  Word: record
    kind: WordKind;
    seq: Seq;
    ack: Seq;
    body: Sideband;
    epoch: Epoch;
    echo: Epoch;
    snapshot: Snapshot;
  end;

  FifoEntry: record
    vc: Vc;
    head: boolean;
    tail: boolean;
    after_gap: boolean;  -- a flit of this VC was lost just before it
  end;

  Entry: record
    head: boolean;
    tail: boolean;
    truncated: boolean;
  end;

  Port: record
    state: LinkState;
    epoch: Epoch;
    partner_epoch: Epoch;
    recorded: boolean;   -- partner_epoch is on record
    zero_due: boolean;   -- reset, and its zero word not sent yet
    reset_due: boolean;  -- a zero word came after a load
    snapshot: Snapshot;

    next_seq: Seq;
    oldest: Seq;
    resend: Seq;
    replay: array[Seq] of Sideband;
    used: array[Vc] of Slots;
    owed: array[Vc] of Slots;

    expected: Seq;
    fifo: array[0..FIFO_DEPTH - 1] of FifoEntry;
    fifo_count: 0..FIFO_DEPTH;
    buffer: array[Vc] of array[0..BUFFER_SLOTS - 1] of Entry;
    count: array[Vc] of Slots;
    open: array[Vc] of boolean;

    source_open: array[Vc] of boolean;
    issued: array[Vc] of 0..LIVE_FLITS;
    gap: array[Vc] of boolean;
    sink_open: array[Vc] of boolean;
  end;

  Channel: record
    words: array[0..CHANNEL_DEPTH - 1] of Word;
    count: 0..CHANNEL_DEPTH;
  end;

var
  port: array[Side] of Port;
  channel: array[Side] of Channel;     -- indexed by the sending end
  resets_left: 0..RESET_BUDGET;

-- HELPERS

function Partner(e: Side): Side;
begin
  if e = A then
    return B;
  endif;
  return A;
end;

function Distance(first: Seq; last: Seq): Seq;
begin
  return (last - first + SEQ_SPACE) % SEQ_SPACE;
end;

function Next(s: Seq): Seq;
begin
  return (s + 1) % SEQ_SPACE;
end;

function Occupancy(e: Side): 0..VC_COUNT * BUFFER_SLOTS;
var total: 0..VC_COUNT * BUFFER_SLOTS;
begin
  total := 0;
  for v: Vc do
    total := total + port[e].count[v];
  endfor;
  return total;
end;

function MaySend(e: Side; v: Vc): boolean;
var excess: 0..VC_COUNT * BUFFER_SLOTS;
begin
  if port[e].used[v] < RESERVED then
    return true;
  endif;
  excess := 0;
  for w: Vc do
    if port[e].used[w] > RESERVED then
      excess := excess + port[e].used[w] - RESERVED;
    endif;
  endfor;
  return excess < POOL;
end;

function IsControl(k: WordKind): boolean;
begin
  return k = INIT_WORD | k = DONE_WORD | k = DONE_ACK_WORD;
end;

function SamePartner(e: Side; r: Epoch): boolean;
begin
  if !port[e].recorded then
    return false;
  endif;
  return r = port[e].partner_epoch;
end;

-- SCOREBOARD
-- Flit ids count from the receiver's next expected flit, so that the ids
-- of a long run collapse to a few values.

function Outstanding(e: Side; s: Seq): boolean;
begin
  return port[e].state = RUN & Distance(port[e].oldest, s) < Distance(port[e].oldest, port[e].next_seq);
end;

function HasCopy(e: Side; v: Vc): boolean;
begin
  for s: Seq do
    if Outstanding(e, s) then
      if port[e].replay[s].has_flit then
        if port[e].replay[s].flit.vc = v & port[e].replay[s].flit.id = 0 then
          return true;
        endif;
      endif;
    endif;
  endfor;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[e].count then
      if channel[e].words[i].kind = SEQ_WORD then
        if channel[e].words[i].body.has_flit then
          if channel[e].words[i].body.flit.vc = v & channel[e].words[i].body.flit.id = 0 then
            return true;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Shift(e: Side; v: Vc);
begin
  for s: Seq do
    if Outstanding(e, s) then
      if port[e].replay[s].has_flit then
        if port[e].replay[s].flit.vc = v & port[e].replay[s].flit.id >= 0 then
          port[e].replay[s].flit.id := port[e].replay[s].flit.id - 1;
        endif;
      endif;
    endif;
  endfor;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[e].count then
      if channel[e].words[i].kind = SEQ_WORD then
        if channel[e].words[i].body.has_flit then
          if channel[e].words[i].body.flit.vc = v & channel[e].words[i].body.flit.id >= 0 then
            channel[e].words[i].body.flit.id := channel[e].words[i].body.flit.id - 1;
          endif;
        endif;
      endif;
    endif;
  endfor;
  port[e].issued[v] := port[e].issued[v] - 1;
end;

-- A flit with no copy left in the replay store or on the wire was lost at a
-- reset. The receiver stops waiting for it and notes the gap.
procedure Settle();
begin
  for e: Side do
    for v: Vc do
      while port[e].issued[v] > 0 & !HasCopy(e, v) do
        cover "flit lost at a reset" true;
        Shift(e, v);
        port[Partner(e)].gap[v] := true;
      end;
    endfor;
  endfor;
end;

-- EPOCHS
-- Epochs are only compared, so they are renumbered in order of appearance
-- after every step. A link reset takes a value that no end and no word
-- holds, which stands for a counter that never wraps while an old value is
-- still held.

procedure Name(var x: Epoch; var map: EpochMap; var labels: EpochCount);
begin
  if isundefined(map[x]) then
    map[x] := labels;
    labels := labels + 1;
  endif;
  x := map[x];
end;

procedure Relabel();
var map: EpochMap; labels: EpochCount;
begin
  undefine map;
  labels := 0;
  for e: Side do
    if !isundefined(port[e].epoch) then
      Name(port[e].epoch, map, labels);
    endif;
    if !isundefined(port[e].partner_epoch) then
      Name(port[e].partner_epoch, map, labels);
    endif;
  endfor;
  for e: Side do
    for i := 0 to CHANNEL_DEPTH - 1 do
      if i < channel[e].count then
        if IsControl(channel[e].words[i].kind) then
          Name(channel[e].words[i].epoch, map, labels);
          if channel[e].words[i].kind != INIT_WORD then
            Name(channel[e].words[i].echo, map, labels);
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

function EpochOnLink(r: Epoch): boolean;
begin
  for e: Side do
    for i := 0 to CHANNEL_DEPTH - 1 do
      if i < channel[e].count then
        if IsControl(channel[e].words[i].kind) then
          if channel[e].words[i].epoch = r then
            return true;
          endif;
          if channel[e].words[i].kind != INIT_WORD then
            if channel[e].words[i].echo = r then
              return true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function EpochInUse(r: Epoch): boolean;
begin
  if EpochOnLink(r) then
    return true;
  endif;
  for e: Side do
    if !isundefined(port[e].epoch) then
      if port[e].epoch = r then
        return true;
      endif;
    endif;
    if !isundefined(port[e].partner_epoch) then
      if port[e].partner_epoch = r then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function FreshEpoch(): Epoch;
begin
  for r: Epoch do
    if !EpochInUse(r) then
      return r;
    endif;
  endfor;
  error "no free epoch";
  return 0;
end;

-- CHANNEL

procedure Send(e: Side; w: Word);
begin
  assert channel[e].count < CHANNEL_DEPTH "channel full";
  channel[e].words[channel[e].count] := w;
  channel[e].count := channel[e].count + 1;
end;

procedure Pop(e: Side);
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[e].words[i] := channel[e].words[i + 1];
    endif;
  endfor;
  undefine channel[e].words[CHANNEL_DEPTH - 1];
  channel[e].count := channel[e].count - 1;
end;

function ZeroToward(e: Side): boolean;
var p: Side;
begin
  p := Partner(e);
  if port[p].zero_due then
    return true;
  endif;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel[p].count then
      if channel[p].words[i].kind = ZERO_WORD then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- An end that powers up with its old epoch can take the partner's old
-- answers and reach RUN before its zero word has reset the partner. Such
-- a session is doomed, because the end in RUN resets after the partner's
-- own zero word. Until then it can take old credits and acks.
function Resetting(e: Side): boolean;
begin
  if port[e].state != RUN & port[e].state != DONE_ACK then
    return false;
  endif;
  return port[e].reset_due | ZeroToward(e);
end;

function Doomed(e: Side): boolean;
begin
  return port[e].state = RUN & (Resetting(e) | Resetting(Partner(e)));
end;

-- A reset end sends its zero word as soon as its channel has room, since
-- the word leaves during the reset itself.
procedure SendZero();
var w: Word;
begin
  for e: Side do
    if port[e].zero_due & channel[e].count < CHANNEL_DEPTH then
      undefine w;
      w.kind := ZERO_WORD;
      Send(e, w);
      port[e].zero_due := false;
    endif;
  endfor;
end;

procedure Tidy();
begin
  SendZero();
  Settle();
  Relabel();
end;

procedure SendControl(e: Side; k: WordKind);
var w: Word;
begin
  undefine w;
  w.kind := k;
  if k = IDLE_WORD then
    w.ack := port[e].expected;
  else
    w.ack := 0;
    w.epoch := port[e].epoch;
  endif;
  if k = DONE_WORD | k = DONE_ACK_WORD then
    w.echo := port[e].partner_epoch;
    w.snapshot := port[e].snapshot;
  endif;
  Send(e, w);
end;

procedure SendSequenced(e: Side; s: Seq);
var w: Word;
begin
  undefine w;
  w.kind := SEQ_WORD;
  w.seq := s;
  w.ack := port[e].expected;
  w.body := port[e].replay[s];
  Send(e, w);
end;

-- INPUT BUFFER

procedure Append(e: Side; v: Vc; head: boolean; tail: boolean; truncated: boolean);
begin
  assert Occupancy(e) < BUFFER_SLOTS "input buffer overflow";
  port[e].buffer[v][port[e].count[v]].head := head;
  port[e].buffer[v][port[e].count[v]].tail := tail;
  port[e].buffer[v][port[e].count[v]].truncated := truncated;
  port[e].count[v] := port[e].count[v] + 1;
  port[e].open[v] := !tail;
end;

-- Credits for slots freed before the snapshot are in the snapshot already.
procedure Owe(e: Side; v: Vc);
begin
  if port[e].state != INIT then
    assert port[e].owed[v] < BUFFER_SLOTS "owed credit count overflow";
    port[e].owed[v] := port[e].owed[v] + 1;
  endif;
end;

-- LINK LAYER

procedure LinkReset(e: Side);
begin
  port[e].state := INIT;
  undefine port[e].epoch;
  port[e].epoch := FreshEpoch();
  undefine port[e].partner_epoch;
  port[e].recorded := false;
  port[e].zero_due := true;
  port[e].reset_due := false;
  undefine port[e].snapshot;
  undefine port[e].next_seq;
  undefine port[e].oldest;
  undefine port[e].resend;
  undefine port[e].replay;
  undefine port[e].used;
  undefine port[e].owed;
  undefine port[e].expected;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < port[e].fifo_count then
      port[e].gap[port[e].fifo[i].vc] := true;
    endif;
  endfor;
  undefine port[e].fifo;
  port[e].fifo_count := 0;
end;

procedure TakeSnapshot(e: Side);
begin
  for v: Vc do
    if port[e].open[v] then
      cover "packet truncated" true;
      cover "truncated tail beyond the credited slots" Occupancy(e) >= BUFFER_SLOTS - VC_COUNT;
      Append(e, v, false, true, true);
    endif;
    port[e].snapshot[v] := port[e].count[v];
    port[e].owed[v] := 0;
    port[e].gap[v] := false;
  endfor;
  port[e].state := DONE;
end;

procedure Load(e: Side; snapshot: Snapshot);
begin
  port[e].used := snapshot;
  port[e].state := DONE_ACK;
end;

procedure EnterRun(e: Side);
begin
  port[e].state := RUN;
  port[e].next_seq := 0;
  port[e].oldest := 0;
  port[e].resend := 0;
  port[e].expected := 0;
  undefine port[e].snapshot;
end;

procedure TakeAck(e: Side; a: Seq);
var p: Side;
begin
  if Distance(port[e].oldest, a) > Distance(port[e].oldest, port[e].next_seq) then
    return;
  endif;
  p := Partner(e);
  if port[p].state = RUN then
    assert Distance(port[e].oldest, a) <= Distance(port[e].oldest, port[p].expected) | Doomed(e)
      "ack beyond what the partner received";
  endif;
  while port[e].oldest != a do
    if port[e].replay[port[e].oldest].has_flit then
      assert port[e].replay[port[e].oldest].flit.id = -1 | Doomed(e) "ack releases a flit the partner never accepted";
    endif;
    undefine port[e].replay[port[e].oldest];
    if port[e].resend = port[e].oldest then
      port[e].resend := Next(port[e].oldest);
    endif;
    port[e].oldest := Next(port[e].oldest);
  end;
end;

procedure Accept(e: Side; w: Word);
var f: FifoEntry; v: Vc;
begin
  if w.seq != port[e].expected | w.body.has_flit & port[e].fifo_count = FIFO_DEPTH then
    cover "rx fifo full" w.seq = port[e].expected;
    return;
  endif;
  port[e].expected := Next(port[e].expected);
  if w.body.has_flit then
    v := w.body.flit.vc;
    assert w.body.flit.id != -1 "flit accepted twice";
    assert w.body.flit.id = 0 "flit accepted ahead of an older one";
    Shift(Partner(e), v);
    f.vc := v;
    f.head := w.body.flit.head;
    f.tail := w.body.flit.tail;
    f.after_gap := port[e].gap[v];
    port[e].gap[v] := false;
    port[e].fifo[port[e].fifo_count] := f;
    port[e].fifo_count := port[e].fifo_count + 1;
  endif;
  if w.body.has_credit then
    if port[e].used[w.body.credit_vc] = 0 then
      assert Doomed(e) "credit count underflow";
      cover "old credit taken in a doomed session" true;
    else
      port[e].used[w.body.credit_vc] := port[e].used[w.body.credit_vc] - 1;
    endif;
  endif;
end;

-- An init word is current when it echoes this end's own epoch and carries
-- the partner epoch on record. A DONE_ACK that echoes it in INIT is left
-- over from before a power-up that kept the epoch, so it is ignored. In
-- DONE and DONE_ACK an init word of any kind
-- with a new partner epoch means that the partner was reset again, so the
-- end records it, drops any loaded counts and goes back to DONE. Taking the
-- new epoch from INIT alone deadlocks when a reset partner leaves INIT on an
-- INIT of ours sent before its reset, and so never sends one of its own.
procedure Control(e: Side; w: Word);
var echoed: boolean;
begin
  echoed := w.kind != INIT_WORD & w.echo = port[e].epoch;
  cover "answer to an older epoch" w.kind != INIT_WORD & !echoed;

  switch port[e].state
  case RUN:
    if w.kind = INIT_WORD & !SamePartner(e, w.epoch) then
      LinkReset(e);
      port[e].partner_epoch := w.epoch;
      port[e].recorded := true;
      TakeSnapshot(e);
    elsif w.kind != INIT_WORD then
      TakeAck(e, w.ack);
    endif;

  case INIT:
    cover "old DONE_ACK ignored in INIT" echoed & w.kind = DONE_ACK_WORD;
    if w.kind = INIT_WORD | echoed & w.kind = DONE_WORD then
      port[e].partner_epoch := w.epoch;
      port[e].recorded := true;
      TakeSnapshot(e);
      if echoed then
        Load(e, w.snapshot);
      endif;
    endif;

  else
    if !SamePartner(e, w.epoch) then
      cover "partner reset during link init" true;
      port[e].partner_epoch := w.epoch;
      port[e].recorded := true;
      port[e].state := DONE;
      undefine port[e].used;
    endif;
    if echoed then
      if port[e].state = DONE then
        Load(e, w.snapshot);
      endif;
      if w.kind = DONE_ACK_WORD then
        EnterRun(e);
      endif;
    endif;
  endswitch;
end;

procedure Receive(e: Side; w: Word);
begin
  if w.kind = ZERO_WORD then
    if ZERO_RESETS_LOADED & (port[e].state = RUN | port[e].state = DONE_ACK) then
      cover "zero word in RUN" port[e].state = RUN;
      cover "zero word in DONE_ACK" port[e].state = DONE_ACK;
      port[e].reset_due := true;
    endif;
    if CLEAR_RECORD then
      cover "record cleared" port[e].recorded;
      port[e].recorded := false;
    endif;
    return;
  endif;

  -- A loaded end may hold a session that the partner left before its
  -- power-up, so it resets and takes a new epoch at the partner's first
  -- word after the zero word.
  if port[e].reset_due then
    LinkReset(e);
    return;
  endif;
  if IsControl(w.kind) then
    Control(e, w);
    return;
  endif;
  if port[e].state = DONE_ACK then
    EnterRun(e);
  endif;
  if port[e].state = RUN then
    TakeAck(e, w.ack);
    if w.kind = SEQ_WORD then
      Accept(e, w);
    endif;
  endif;
end;

-- START

startstate
begin
  undefine port;
  undefine channel;
  for e: Side do
    channel[e].count := 0;
  endfor;
  for e: Side do
    port[e].fifo_count := 0;
    LinkReset(e);
    port[e].zero_due := false;
    for v: Vc do
      port[e].count[v] := 0;
      port[e].open[v] := false;
      port[e].source_open[v] := false;
      port[e].issued[v] := 0;
      port[e].gap[v] := false;
      port[e].sink_open[v] := false;
    endfor;
  endfor;
  Relabel();
  resets_left := RESET_BUDGET;
end;

-- RULES

ruleset e: Side do

  rule "reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    LinkReset(e);
    Tidy();
  end;

  -- The epoch counter has no reset value, so a power-up may keep the epoch
  -- that it had, beside the fresh one of the rule above.
  rule "power-up with the same epoch"
    resets_left > 0
    & (REPEAT_ANY_TIME | port[Partner(e)].state = RUN & !EpochOnLink(port[e].epoch))
  ==>
  var old: Epoch;
  begin
    resets_left := resets_left - 1;
    old := port[e].epoch;
    LinkReset(e);
    port[e].epoch := old;
    Tidy();
  end;

  rule "send control word"
    port[e].state != RUN & !port[e].zero_due & channel[e].count < CHANNEL_DEPTH
  ==>
  begin
    switch port[e].state
    case INIT:
      SendControl(e, INIT_WORD);
    case DONE:
      SendControl(e, DONE_WORD);
    case DONE_ACK:
      SendControl(e, DONE_ACK_WORD);
    endswitch;
  end;

  rule "send idle word"
    port[e].state = RUN & port[e].resend = port[e].next_seq & channel[A].count = 0 & channel[B].count = 0
  ==>
  begin
    SendControl(e, IDLE_WORD);
  end;

  rule "resend"
    port[e].state = RUN & port[e].resend != port[e].next_seq & channel[e].count < CHANNEL_DEPTH
  ==>
  begin
    SendSequenced(e, port[e].resend);
    port[e].resend := Next(port[e].resend);
  end;

  rule "retry timer expires"
    port[e].state = RUN & port[e].oldest != port[e].next_seq & port[e].resend != port[e].oldest
    & channel[A].count = 0 & channel[B].count = 0
  ==>
  begin
    port[e].resend := port[e].oldest;
  end;

  rule "send credit"
    port[e].state = RUN & port[e].resend = port[e].next_seq & channel[e].count < CHANNEL_DEPTH
    & port[e].oldest = port[e].next_seq
    & exists v: Vc do port[e].owed[v] > 0 endexists
  ==>
  var s: Seq; done: boolean;
  begin
    s := port[e].next_seq;
    undefine port[e].replay[s];
    port[e].replay[s].has_flit := false;
    port[e].replay[s].has_credit := true;
    done := false;
    for v: Vc do
      if !done & port[e].owed[v] > 0 then
        port[e].replay[s].credit_vc := v;
        port[e].owed[v] := port[e].owed[v] - 1;
        done := true;
      endif;
    endfor;
    port[e].next_seq := Next(s);
    port[e].resend := port[e].next_seq;
    SendSequenced(e, s);
  end;

  ruleset v: Vc; head: boolean; tail: boolean do
    rule "send flit"
      e = A & port[e].state = RUN & port[e].resend = port[e].next_seq & channel[e].count < CHANNEL_DEPTH
      & Distance(port[e].oldest, port[e].next_seq) < WINDOW
      & MaySend(e, v)
      & head = !port[e].source_open[v]
      & (v = 0 & tail = !head | v = 1 & head & tail)
    ==>
    var s: Seq; done: boolean;
    begin
      assert port[e].issued[v] < LIVE_FLITS "scoreboard ids exhausted";
      cover "window fills" Distance(port[e].oldest, port[e].next_seq) = WINDOW - 1;
      s := port[e].next_seq;
      undefine port[e].replay[s];
      port[e].replay[s].has_flit := true;
      port[e].replay[s].flit.vc := v;
      port[e].replay[s].flit.head := head;
      port[e].replay[s].flit.tail := tail;
      port[e].replay[s].flit.id := port[e].issued[v];
      port[e].issued[v] := port[e].issued[v] + 1;
      port[e].source_open[v] := !tail;
      port[e].used[v] := port[e].used[v] + 1;
      port[e].replay[s].has_credit := false;
      done := false;
      for c: Vc do
        if !done & port[e].owed[c] > 0 then
          port[e].replay[s].has_credit := true;
          port[e].replay[s].credit_vc := c;
          port[e].owed[c] := port[e].owed[c] - 1;
          done := true;
        endif;
      endfor;
      port[e].next_seq := Next(s);
      port[e].resend := port[e].next_seq;
      SendSequenced(e, s);
    end;
  endruleset;

  rule "lose word"
    channel[e].count > 0 & channel[e].words[0].kind != ZERO_WORD
  ==>
  begin
    Pop(e);
    Tidy();
  end;

  rule "receive word"
    channel[e].count > 0
  ==>
  var w: Word;
  begin
    w := channel[e].words[0];
    Pop(e);
    Receive(Partner(e), w);
    Tidy();
  end;

  rule "rx fifo to input buffer"
    port[e].fifo_count > 0
  ==>
  var f: FifoEntry;
  begin
    f := port[e].fifo[0];
    for i := 0 to FIFO_DEPTH - 1 do
      if i + 1 < FIFO_DEPTH then
        port[e].fifo[i] := port[e].fifo[i + 1];
      endif;
    endfor;
    undefine port[e].fifo[FIFO_DEPTH - 1];
    port[e].fifo_count := port[e].fifo_count - 1;

    if !f.head & !port[e].open[f.vc] then
      cover "headless flit dropped" true;
      Owe(e, f.vc);
    else
      assert !(f.head & port[e].open[f.vc]) "header on a VC with an open packet";
      assert !(f.after_gap & port[e].open[f.vc]) "packet continues across a lost flit";
      Append(e, f.vc, f.head, f.tail, false);
    endif;
  end;

  ruleset v: Vc do
    rule "input buffer drains"
      port[e].count[v] > 0
    ==>
    var x: Entry;
    begin
      x := port[e].buffer[v][0];
      if x.head then
        assert !port[e].sink_open[v] "two headers without a tail";
        port[e].sink_open[v] := !x.tail;
      else
        assert port[e].sink_open[v] "flit delivered without its header";
        port[e].sink_open[v] := !x.tail;
      endif;
      for i := 0 to BUFFER_SLOTS - 2 do
        port[e].buffer[v][i] := port[e].buffer[v][i + 1];
      endfor;
      undefine port[e].buffer[v][BUFFER_SLOTS - 1];
      port[e].count[v] := port[e].count[v] - 1;
      Owe(e, v);
    end;
  endruleset;

endruleset;

-- Every state has a twin without further resets, so the liveness check
-- below cannot lean on a reset to leave a stuck state.
rule "resets stop"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- PROPERTIES

function Conserved(e: Side; p: Side): boolean;
var due: array[Vc] of Slots; flits: Seq; credits: Seq;
begin
  for v: Vc do
    due[v] := port[p].count[v] + port[p].owed[v];
  endfor;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < port[p].fifo_count then
      due[port[p].fifo[i].vc] := due[port[p].fifo[i].vc] + 1;
    endif;
  endfor;
  flits := Distance(port[p].expected, port[e].next_seq);
  credits := Distance(port[e].expected, port[p].next_seq);
  for s: Seq do
    if Distance(s, port[e].next_seq) <= flits & s != port[e].next_seq then
      if port[e].replay[s].has_flit then
        due[port[e].replay[s].flit.vc] := due[port[e].replay[s].flit.vc] + 1;
      endif;
    endif;
    if Distance(s, port[p].next_seq) <= credits & s != port[p].next_seq then
      if port[p].replay[s].has_credit then
        due[port[p].replay[s].credit_vc] := due[port[p].replay[s].credit_vc] + 1;
      endif;
    endif;
  endfor;
  return port[e].used = due;
end;

function OneSession(): boolean;
begin
  return port[A].state = RUN & port[B].state = RUN & !Doomed(A) & !Doomed(B);
end;

invariant "partner's expected seq lies in the window"
  OneSession() ->
    Distance(port[A].oldest, port[B].expected) <= Distance(port[A].oldest, port[A].next_seq)
    & Distance(port[B].oldest, port[A].expected) <= Distance(port[B].oldest, port[B].next_seq);

function UsedTotal(e: Side): 0..VC_COUNT * BUFFER_SLOTS;
var total: 0..VC_COUNT * BUFFER_SLOTS;
begin
  total := 0;
  for v: Vc do
    total := total + port[e].used[v];
  endfor;
  return total;
end;

invariant "credit counts fit the input buffer"
  forall e: Side do
    port[e].state = RUN | port[e].state = DONE_ACK -> UsedTotal(e) <= BUFFER_SLOTS
  endforall;

-- Flits and credits on their way count once: unaccepted flits in the
-- sender's replay store, unaccepted credits in the partner's.
invariant "credits conserved"
  OneSession() -> Conserved(A, B) & Conserved(B, A);

liveness "link returns to RUN and can take a new flit"
  port[A].state = RUN & port[B].state = RUN
  & Distance(port[A].oldest, port[A].next_seq) < WINDOW
  & exists v: Vc do MaySend(A, v) endexists;
