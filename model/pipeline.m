-- SIZE
-- Two inputs with two VCs and three slots each, at the smallest credit and
-- age counts. Exhaustive checking of this takes about three minutes on four
-- threads (5.8 million states), so the model leaves out:
-- * the second output (with OUTPUTS: 2 the check was stopped after 25
--   minutes and 37 million states, with no error),
-- * a third input, which a reservation handed between two inputs past a
--   third needs (with three inputs the check had not finished after 10
--   minutes and 12.9 million states),
-- * more than FLITS flits in the two input buffers together, so both
--   buffers are never full and the reserved share of each VC is not put
--   to the test,
-- * gaps inside a packet, because upstream sends the tail of an open
--   packet as soon as its credit rule allows and before anything else,
-- * body flits (a packet is a header alone or a header and a tail),
-- * credits above one per output VC, ages above one, and a credit coming
--   back in a cycle in which a flit arrives,
-- * replay space, link up and down, resets, the route lookup and the data
--   path behind the grant.
const
  INPUTS: 2;
  OUTPUTS: 1;
  VCS: 2;
  SLOTS: 3;
  RESERVED: 1;          -- slots per VC that the upstream credit rule keeps free
  CREDITS: 1;           -- downstream slots per output VC
  AGE_MAX: 1;           -- a header ages by one every cycle at its VC head
  FLITS: 3;
  WAIT_LIMIT: 14;
  DRAIN_LIMIT: 64;
  NONE: SLOTS;          -- empty slot pointer
  NOBODY: INPUTS;       -- output VC without owner

type
  Input: 0..INPUTS-1;
  Owner: 0..INPUTS;
  Output: 0..OUTPUTS-1;
  Vc: 0..VCS-1;
  Slot: 0..SLOTS-1;
  Pointer: 0..SLOTS;
  Count: 0..SLOTS;
  Position: 0..SLOTS-1;
  Age: 0..AGE_MAX;
  Credit: 0..CREDITS;
  Wait: 0..WAIT_LIMIT;
  Kind: 0..2*OUTPUTS-1;
  Arrival: 0..VCS*2*OUTPUTS;    -- none, or VC, output and length
  CreditReturn: 0..OUTPUTS*VCS;

  Flit: record
    vc: Vc;
    head: boolean;
    tail: boolean;
    output: Output;
    age: Age;           -- headers only
    position: Position; -- flits ahead of it in its VC, checker only
  end;

  Request: record
    valid: boolean;
    vc: Vc;
    output: Output;
    head: boolean;
    tail: boolean;
    age: Age;
    epoch: boolean;
    slot: Slot;         -- checker only
  end;

  Answer: record
    valid: boolean;
    granted: boolean;
    vc: Vc;
    epoch: boolean;
    slot: Slot;         -- checker only
  end;

  Buffer: record
    free: array [Slot] of boolean;
    count: array [Vc] of Count;
    flit: array [Slot] of Flit;
    next: array [Slot] of Pointer;
    head: array [Vc] of Pointer;
    tail: array [Vc] of Pointer;
    request_pointer: array [Vc] of Pointer;
    epoch: array [Vc] of boolean;
    appended: boolean;
    appended_vc: Vc;
    appended_slot: Slot;
    turn: Vc;
    request: Request;   -- request register to the allocator
    answer: Answer;     -- grant input register
  end;

  Upstream: record
    open: array [Vc] of boolean;
    output: array [Vc] of Output;
    room: array [Vc] of boolean;   -- credit to send on the VC
  end;

  Allocator: record
    answer: array [Input] of Answer;   -- grant register
    owner: array [Output] of array [Vc] of Owner;
    reserved: array [Output] of array [Vc] of Owner;
    kept: array [Output] of array [Vc] of Age;     -- age kept with a reservation
    credit: array [Output] of array [Vc] of Credit;
    blocked: array [Input] of array [Vc] of boolean;
    blocked_epoch: array [Input] of array [Vc] of boolean;
    turn: array [Output] of Input;
  end;

var
  buffer: array [Input] of Buffer;
  upstream: array [Input] of Upstream;
  allocator: Allocator;
  sending: array [Output] of array [Vc] of Owner;
  wait: Wait;
  flits: 0..INPUTS*SLOTS;

-- UPSTREAM

function admitted(i: Input; v: Vc): boolean;
var
  shared: Count;
begin
  if buffer[i].count[v] < RESERVED then
    return true;
  end;
  shared := 0;
  for w: Vc do
    if buffer[i].count[w] > RESERVED then
      shared := shared + buffer[i].count[w] - RESERVED;
    end;
  end;
  return shared < SLOTS - VCS * RESERVED;
end;

function arrival_vc(a: Arrival): Vc;
begin
  return (a - 1) / (2 * OUTPUTS);
end;

function arrival_kind(a: Arrival): Kind;
begin
  return (a - 1) % (2 * OUTPUTS);
end;

-- Upstream sends the tail of an open packet as soon as its credit rule
-- allows, and only then anything else.
function accepts(i: Input; a: Arrival; used: 0..INPUTS*SLOTS): boolean;
var
  tail_due: boolean;
begin
  if a != 0 & used >= FLITS then
    return false;
  end;
  tail_due := false;
  for v: Vc do
    if upstream[i].open[v] & upstream[i].room[v] & used < FLITS then
      tail_due := true;
    end;
  end;
  if a = 0 then
    return !tail_due;
  end;
  if tail_due then
    return upstream[i].open[arrival_vc(a)] & upstream[i].room[arrival_vc(a)] & arrival_kind(a) = 0;
  end;
  return upstream[i].room[arrival_vc(a)] & (!upstream[i].open[arrival_vc(a)] | arrival_kind(a) = 0);
end;

function returnable(r: CreditReturn): boolean;
begin
  if r = 0 then
    return true;
  end;
  return allocator.credit[(r - 1) / VCS][(r - 1) % VCS] < CREDITS;
end;

-- LISTS

function first(i: Input; v: Vc): Pointer;
begin
  if buffer[i].head[v] != NONE then
    return buffer[i].head[v];
  end;
  if buffer[i].appended then
    if buffer[i].appended_vc = v then
      return buffer[i].appended_slot;
    end;
  end;
  return NONE;
end;

function next_to_request(i: Input; v: Vc): Pointer;
begin
  if buffer[i].request_pointer[v] != NONE then
    return buffer[i].request_pointer[v];
  end;
  if buffer[i].appended then
    if buffer[i].appended_vc = v then
      return buffer[i].appended_slot;
    end;
  end;
  return NONE;
end;

-- ALLOCATION

function eligible(i: Input): boolean;
var
  r: Request;
begin
  r := buffer[i].request;
  if allocator.blocked[i][r.vc] then
    if allocator.blocked_epoch[i][r.vc] = r.epoch then
      return false;
    end;
  end;
  if allocator.credit[r.output][r.vc] = 0 then
    return false;
  end;
  if r.head then
    return allocator.owner[r.output][r.vc] = NOBODY
         & (allocator.reserved[r.output][r.vc] = NOBODY | allocator.reserved[r.output][r.vc] = i);
  end;
  return allocator.owner[r.output][r.vc] = i;
end;

function beats(i: Input; j: Input; o: Output): boolean;
begin
  return buffer[i].request.age > buffer[j].request.age
       | (buffer[i].request.age = buffer[j].request.age & allocator.turn[o] = i);
end;

function grantable(i: Input; v: Vc): boolean;
var
  f: Flit;
begin
  f := buffer[i].flit[buffer[i].head[v]];
  if allocator.credit[f.output][v] = 0 then
    return false;
  end;
  if f.head then
    return allocator.owner[f.output][v] = NOBODY
         & (allocator.reserved[f.output][v] = NOBODY | allocator.reserved[f.output][v] = i);
  end;
  return allocator.owner[f.output][v] = i;
end;

-- CANONICAL SLOT NUMBERS

-- Free slots hold no state and the free list takes any of them, so slots
-- are renumbered in list order after every cycle. This removes states that
-- differ only in slot numbers.
function renumbered(map: array [Slot] of Pointer; p: Pointer): Pointer;
begin
  if p = NONE then
    return NONE;
  end;
  return map[p];
end;

procedure renumber(var b: Buffer; var granted: Answer);
var
  map: array [Slot] of Pointer;
  old: Buffer;
  n: Count;
  s: Pointer;
  steps: Count;
begin
  for x: Slot do
    map[x] := NONE;
  end;
  n := 0;
  for v: Vc do
    s := b.head[v];
    if s = NONE & b.appended then
      if b.appended_vc = v then
        s := b.appended_slot;
      end;
    end;
    steps := 0;
    while s != NONE do
      if map[s] != NONE | steps = SLOTS then
        return;
      end;
      map[s] := n;
      n := n + 1;
      steps := steps + 1;
      if s = b.tail[v] | b.free[s] then
        s := NONE;
      else
        s := b.next[s];
      end;
    end;
  end;
  for x: Slot do
    if map[x] = NONE then
      map[x] := n;
      n := n + 1;
    end;
  end;
  if forall x: Slot do map[x] = x end then
    return;
  end;

  old := b;
  for x: Slot do
    b.free[map[x]] := old.free[x];
    b.flit[map[x]] := old.flit[x];
    if old.free[x] then
      undefine b.next[map[x]];
    else
      b.next[map[x]] := renumbered(map, old.next[x]);
    end;
  end;
  for v: Vc do
    b.head[v] := renumbered(map, old.head[v]);
    b.tail[v] := renumbered(map, old.tail[v]);
    b.request_pointer[v] := renumbered(map, old.request_pointer[v]);
  end;
  if b.appended then
    b.appended_slot := map[old.appended_slot];
  end;
  if b.request.valid then
    b.request.slot := map[old.request.slot];
  end;
  if b.answer.valid then
    if !isundefined(b.answer.slot) then
      b.answer.slot := map[old.answer.slot];
    end;
  end;
  if granted.valid then
    if !isundefined(granted.slot) then
      granted.slot := map[granted.slot];
    end;
  end;
end;

-- CANONICAL OUTPUT NUMBERS

-- The two outputs are alike, so they are swapped when the first flit in
-- slot order, or failing that the first open packet, names output 1.
function outputs_swapped(): boolean;
begin
  for i: Input do
    for x: Slot do
      if !buffer[i].free[x] then
        return buffer[i].flit[x].output = 1;
      end;
    end;
  end;
  for i: Input do
    for v: Vc do
      if upstream[i].open[v] then
        return upstream[i].output[v] = 1;
      end;
    end;
  end;
  return false;
end;

procedure swap_outputs();
var
  row_owner: array [Vc] of Owner;
  row_reserved: array [Vc] of Owner;
  row_kept: array [Vc] of Age;
  row_credit: array [Vc] of Credit;
  row_sending: array [Vc] of Owner;
  row_turn: Input;
begin
  for i: Input do
    for x: Slot do
      if !buffer[i].free[x] then
        buffer[i].flit[x].output := OUTPUTS - 1 - buffer[i].flit[x].output;
      end;
    end;
    if buffer[i].request.valid then
      buffer[i].request.output := OUTPUTS - 1 - buffer[i].request.output;
    end;
    for v: Vc do
      if upstream[i].open[v] then
        upstream[i].output[v] := OUTPUTS - 1 - upstream[i].output[v];
      end;
    end;
  end;
  row_owner := allocator.owner[0];
  row_reserved := allocator.reserved[0];
  row_kept := allocator.kept[0];
  row_credit := allocator.credit[0];
  row_sending := sending[0];
  row_turn := allocator.turn[0];
  allocator.owner[0] := allocator.owner[OUTPUTS - 1];
  allocator.reserved[0] := allocator.reserved[OUTPUTS - 1];
  allocator.kept[0] := allocator.kept[OUTPUTS - 1];
  allocator.credit[0] := allocator.credit[OUTPUTS - 1];
  sending[0] := sending[OUTPUTS - 1];
  allocator.turn[0] := allocator.turn[OUTPUTS - 1];
  allocator.owner[OUTPUTS - 1] := row_owner;
  allocator.reserved[OUTPUTS - 1] := row_reserved;
  allocator.kept[OUTPUTS - 1] := row_kept;
  allocator.credit[OUTPUTS - 1] := row_credit;
  sending[OUTPUTS - 1] := row_sending;
  allocator.turn[OUTPUTS - 1] := row_turn;
end;

-- ONE CORE CYCLE

procedure cycle(arrival0: Arrival; arrival1: Arrival; credit_return: CreditReturn; drain: boolean);
var
  new_buffer: array [Input] of Buffer;
  new_upstream: array [Input] of Upstream;
  new_allocator: Allocator;
  winner: array [Output] of Owner;
  tie: array [Output] of boolean;
  candidate: Owner;
  busy: array [Output] of boolean;
  r: Request;
  a: Answer;
  f: Flit;
  arrival: Arrival;
  v: Vc;
  h: Pointer;
  s: Pointer;
  chosen: Pointer;
  chosen_vc: Vc;
begin
  new_buffer := buffer;
  new_upstream := upstream;
  new_allocator := allocator;

  -- ALLOCATOR
  for o: Output do
    winner[o] := NOBODY;
    tie[o] := false;
    for i: Input do
      if buffer[i].request.valid then
        if buffer[i].request.output = o & eligible(i) then
          if winner[o] = NOBODY then
            winner[o] := i;
          else
            tie[o] := buffer[i].request.age = buffer[winner[o]].request.age;
            if beats(i, winner[o], o) then
              winner[o] := i;
            end;
          end;
        end;
      end;
    end;
  end;

  for i: Input do
    r := buffer[i].request;
    undefine new_allocator.answer[i];
    new_allocator.answer[i].valid := r.valid;
    if r.valid then
      if !(allocator.blocked[i][r.vc] & allocator.blocked_epoch[i][r.vc] = r.epoch) then
        if r.head then
          assert allocator.owner[r.output][r.vc] != i "header while its input VC owns the output VC";
        else
          assert allocator.owner[r.output][r.vc] = i "body flit without its output VC";
        end;
      end;
      new_allocator.answer[i].granted := winner[r.output] = i;
      new_allocator.answer[i].vc := r.vc;
      new_allocator.answer[i].epoch := r.epoch;
      new_allocator.answer[i].slot := r.slot;
      if winner[r.output] = i then
        new_allocator.credit[r.output][r.vc] := allocator.credit[r.output][r.vc] - 1;
        if r.tail then
          new_allocator.owner[r.output][r.vc] := NOBODY;
        elsif r.head then
          new_allocator.owner[r.output][r.vc] := i;
        end;
        if allocator.reserved[r.output][r.vc] = i then
          new_allocator.reserved[r.output][r.vc] := NOBODY;
        end;
        if tie[r.output] then
          new_allocator.turn[r.output] := INPUTS - 1 - i;
        end;
        new_allocator.blocked[i][r.vc] := false;
        undefine new_allocator.blocked_epoch[i][r.vc];
      else
        new_allocator.blocked[i][r.vc] := true;
        new_allocator.blocked_epoch[i][r.vc] := r.epoch;
      end;
    end;
  end;

  -- RESERVATION
  -- A header refused in its current epoch reserves its output VC, whatever
  -- the reason, unless another input holds the reservation with a header at
  -- least as old. A refused VC asks again only every four cycles and could
  -- otherwise miss every cycle in which the output VC is free. The oldest of
  -- several refused headers takes it. The reservation keeps the age of its
  -- holder's last refused request, and only a strictly older refused header
  -- of another input takes it over, also in the cycle in which the holder
  -- is granted.
  for o: Output do
    for w: Vc do
      candidate := NOBODY;
      for i: Input do
        r := buffer[i].request;
        if r.valid then
          if r.head & r.output = o & r.vc = w & winner[o] != i
             & !(allocator.blocked[i][w] & allocator.blocked_epoch[i][w] = r.epoch) then
            if candidate = NOBODY then
              candidate := i;
            elsif beats(i, candidate, o) then
              candidate := i;
            end;
            if i = allocator.reserved[o][w] then
              new_allocator.kept[o][w] := r.age;
            end;
          end;
        end;
      end;
      if candidate != NOBODY then
        if allocator.reserved[o][w] = NOBODY then
          new_allocator.reserved[o][w] := candidate;
          new_allocator.kept[o][w] := buffer[candidate].request.age;
        elsif candidate != allocator.reserved[o][w]
              & buffer[candidate].request.age > new_allocator.kept[o][w] then
          new_allocator.reserved[o][w] := candidate;
          new_allocator.kept[o][w] := buffer[candidate].request.age;
        end;
      end;
      if new_allocator.reserved[o][w] = NOBODY then
        undefine new_allocator.kept[o][w];
      end;
    end;
  end;

  -- CREDITS BACK
  if credit_return != 0 then
    new_allocator.credit[(credit_return - 1) / VCS][(credit_return - 1) % VCS]
      := new_allocator.credit[(credit_return - 1) / VCS][(credit_return - 1) % VCS] + 1;
  end;
  if drain then
    for o: Output do
      for w: Vc do
        if allocator.credit[o][w] < CREDITS then
          new_allocator.credit[o][w] := new_allocator.credit[o][w] + 1;
        end;
      end;
    end;
  end;

  -- STARVATION WATCH
  -- Counts the cycles in which the head flit of input 0 VC 0 could have
  -- been granted and was not. The other input VCs behave alike.
  if buffer[0].head[0] = NONE then
    wait := 0;
  elsif buffer[0].answer.valid & buffer[0].answer.granted & buffer[0].answer.vc = 0 then
    wait := 0;
  elsif grantable(0, 0) & wait < WAIT_LIMIT then
    wait := wait + 1;
  end;

  -- INPUT BUFFERS
  for o: Output do
    busy[o] := false;
  end;

  for i: Input do
    if i = 0 then
      arrival := arrival0;
    else
      arrival := arrival1;
    end;
    a := buffer[i].answer;

    -- grant seen, head slot read and head advanced
    if a.valid & a.granted then
      v := a.vc;
      h := buffer[i].head[v];
      assert a.epoch = buffer[i].epoch[v] "grant of a request of an old epoch";
      assert h != NONE "grant for a VC without head";
      assert h = a.slot "granted flit is not the head of its VC";
      f := buffer[i].flit[h];
      assert f.position = 0 "flit leaves its VC out of order";
      assert buffer[i].request_pointer[v] != h "request pointer on a sent flit";

      assert !busy[f.output] "two flits at one output in a cycle";
      busy[f.output] := true;
      if f.head then
        assert sending[f.output][v] = NOBODY "header inside an open packet on an output VC";
      else
        assert sending[f.output][v] = i "packets interleave on an output VC";
      end;
      if f.tail then
        sending[f.output][v] := NOBODY;
      else
        sending[f.output][v] := i;
      end;

      new_buffer[i].head[v] := buffer[i].next[h];
      new_buffer[i].free[h] := true;
      new_buffer[i].count[v] := buffer[i].count[v] - 1;
      if buffer[i].tail[v] = h then
        new_buffer[i].tail[v] := NONE;
      end;
    end;

    -- request register
    chosen := NONE;
    if next_to_request(i, buffer[i].turn) != NONE then
      chosen_vc := buffer[i].turn;
      chosen := next_to_request(i, chosen_vc);
    elsif next_to_request(i, VCS - 1 - buffer[i].turn) != NONE then
      chosen_vc := VCS - 1 - buffer[i].turn;
      chosen := next_to_request(i, chosen_vc);
    end;
    undefine new_buffer[i].request;
    new_buffer[i].request.valid := chosen != NONE;
    if chosen != NONE then
      f := buffer[i].flit[chosen];
      new_buffer[i].request.vc := chosen_vc;
      new_buffer[i].request.output := f.output;
      new_buffer[i].request.head := f.head;
      new_buffer[i].request.tail := f.tail;
      if f.head then
        new_buffer[i].request.age := f.age;
      else
        new_buffer[i].request.age := 0;
      end;
      new_buffer[i].request.epoch := buffer[i].epoch[chosen_vc];
      new_buffer[i].request.slot := chosen;
      new_buffer[i].request_pointer[chosen_vc] := buffer[i].next[chosen];
      if chosen_vc = buffer[i].turn & next_to_request(i, VCS - 1 - chosen_vc) != NONE then
        new_buffer[i].turn := VCS - 1 - chosen_vc;
      end;
    end;
    for w: Vc do
      if buffer[i].request_pointer[w] = NONE & next_to_request(i, w) != NONE then
        if !(chosen != NONE & chosen_vc = w) then
          new_buffer[i].request_pointer[w] := next_to_request(i, w);
        end;
      end;
    end;

    -- append
    new_buffer[i].appended := arrival != 0;
    undefine new_buffer[i].appended_vc;
    undefine new_buffer[i].appended_slot;
    if arrival != 0 then
      v := arrival_vc(arrival);
      s := NONE;
      for x: Slot do
        if s = NONE & buffer[i].free[x] then
          s := x;
        end;
      end;
      assert s != NONE "flit admitted without a free slot";
      undefine f;
      f.vc := v;
      if upstream[i].open[v] then
        f.head := false;
        f.tail := true;
        f.output := upstream[i].output[v];
      else
        f.head := true;
        f.tail := arrival_kind(arrival) % 2 = 1;
        f.output := arrival_kind(arrival) / 2;
        f.age := 0;
      end;
      f.position := buffer[i].count[v];
      new_buffer[i].flit[s] := f;
      new_buffer[i].free[s] := false;
      new_buffer[i].count[v] := new_buffer[i].count[v] + 1;
      new_buffer[i].next[s] := NONE;
      if buffer[i].tail[v] != NONE then
        new_buffer[i].next[buffer[i].tail[v]] := s;
      end;
      new_buffer[i].tail[v] := s;
      if chosen != NONE & chosen_vc = v & chosen = buffer[i].tail[v] then
        new_buffer[i].request_pointer[v] := s;
      end;
      new_buffer[i].appended_vc := v;
      new_buffer[i].appended_slot := s;
      new_upstream[i].open[v] := !f.tail;
      if f.tail then
        undefine new_upstream[i].output[v];
      else
        new_upstream[i].output[v] := f.output;
      end;
    end;

    -- empty head loads the flit appended the cycle before
    for w: Vc do
      if buffer[i].head[w] = NONE & buffer[i].appended then
        if buffer[i].appended_vc = w then
          new_buffer[i].head[w] := buffer[i].appended_slot;
        end;
      end;
    end;

    -- refusal seen, rewind to the head and change epoch
    if a.valid & !a.granted then
      if a.epoch = buffer[i].epoch[a.vc] then
        assert a.slot = buffer[i].head[a.vc] "refused flit is not the head of its VC";
        new_buffer[i].request_pointer[a.vc] := buffer[i].head[a.vc];
        new_buffer[i].epoch[a.vc] := !buffer[i].epoch[a.vc];
      end;
    end;

    -- ageing at the VC head
    for w: Vc do
      h := buffer[i].head[w];
      if h != NONE then
        if !new_buffer[i].free[h] then
          if buffer[i].flit[h].head & buffer[i].flit[h].age < AGE_MAX then
            new_buffer[i].flit[h].age := buffer[i].flit[h].age + 1;
          end;
        end;
      end;
    end;

    -- checker positions move up behind a sent flit
    if a.valid & a.granted then
      for x: Slot do
        if !new_buffer[i].free[x] then
          if new_buffer[i].flit[x].vc = a.vc then
            new_buffer[i].flit[x].position := new_buffer[i].flit[x].position - 1;
          end;
        end;
      end;
    end;

    new_buffer[i].answer := allocator.answer[i];

    for x: Slot do
      if new_buffer[i].free[x] then
        undefine new_buffer[i].flit[x];
        undefine new_buffer[i].next[x];
      end;
    end;
  end;

  -- COMMIT
  buffer := new_buffer;
  upstream := new_upstream;
  allocator := new_allocator;
  flits := 0;
  for i: Input do
    for w: Vc do
      upstream[i].room[w] := admitted(i, w);
      flits := flits + buffer[i].count[w];
    end;
  end;

  -- The epoch bits of an input VC are only compared with each other, so
  -- they are stored relative to the VC's own epoch to halve its states.
  for i: Input do
    for w: Vc do
      if buffer[i].epoch[w] then
        buffer[i].epoch[w] := false;
        if allocator.blocked[i][w] then
          allocator.blocked_epoch[i][w] := !allocator.blocked_epoch[i][w];
        end;
        if buffer[i].request.valid then
          if buffer[i].request.vc = w then
            buffer[i].request.epoch := !buffer[i].request.epoch;
          end;
        end;
        if allocator.answer[i].valid then
          if allocator.answer[i].vc = w then
            allocator.answer[i].epoch := !allocator.answer[i].epoch;
          end;
        end;
        if buffer[i].answer.valid then
          if buffer[i].answer.vc = w then
            buffer[i].answer.epoch := !buffer[i].answer.epoch;
          end;
        end;
      end;
    end;
  end;

  -- Refusals of an old epoch are dropped by the partition unread.
  for i: Input do
    if buffer[i].answer.valid then
      if !buffer[i].answer.granted & buffer[i].answer.epoch then
        undefine buffer[i].answer.slot;
      end;
    end;
    if allocator.answer[i].valid then
      if !allocator.answer[i].granted & allocator.answer[i].epoch then
        undefine allocator.answer[i].slot;
      end;
    end;
    renumber(buffer[i], allocator.answer[i]);
  end;

  -- A refusal state of an old epoch with no request of that epoch left
  -- in the request register can never match again, so it is cleared.
  for i: Input do
    for w: Vc do
      if allocator.blocked[i][w] then
        if allocator.blocked_epoch[i][w] != buffer[i].epoch[w] then
          if !(buffer[i].request.valid & buffer[i].request.vc = w) then
            allocator.blocked[i][w] := false;
            undefine allocator.blocked_epoch[i][w];
          elsif buffer[i].request.epoch != allocator.blocked_epoch[i][w] then
            allocator.blocked[i][w] := false;
            undefine allocator.blocked_epoch[i][w];
          end;
        end;
      end;
    end;
  end;

  if OUTPUTS = 2 & outputs_swapped() then
    swap_outputs();
  end;
end;

-- DRAIN

function quiet(): boolean;
begin
  for i: Input do
    for v: Vc do
      if buffer[i].tail[v] != NONE | upstream[i].open[v] then
        return false;
      end;
    end;
  end;
  return true;
end;

function drain_arrival(i: Input): Arrival;
begin
  for v: Vc do
    if upstream[i].open[v] & admitted(i, v) then
      return v * 2 * OUTPUTS + 1;
    end;
  end;
  return 0;
end;

-- RULES

ruleset arrival0: Arrival; arrival1: Arrival; credit_return: CreditReturn do
rule "cycle"
  (credit_return = 0 | arrival0 = 0 & arrival1 = 0)   -- see SIZE
  & accepts(0, arrival0, flits) & accepts(1, arrival1, flits + (arrival0 = 0 ? 0 : 1))
  & returnable(credit_return)
==>
begin
  cycle(arrival0, arrival1, credit_return, false);
end;
end;

-- Upstream now sends only the tails of open packets and every credit comes
-- back each cycle, and the buffers must empty within DRAIN_LIMIT cycles.
-- This stands in for a liveness property, which rumur checks far more
-- slowly. A state that cannot drain holds a packet whose tail waits for
-- buffer space, and leads to a state with no flit appended in the last
-- cycle and every credit home, so the check starts only from those.
rule "drain"
  !buffer[0].appended & !buffer[1].appended
  & (exists i: Input do exists v: Vc do upstream[i].open[v] end end)
  & forall o: Output do forall v: Vc do allocator.credit[o][v] = CREDITS end end
==>
var
  cycles: 0..DRAIN_LIMIT;
begin
  cycles := 0;
  while !quiet() & cycles < DRAIN_LIMIT do
    cycle(drain_arrival(0), drain_arrival(1), 0, true);
    cycles := cycles + 1;
  end;
  assert quiet() "traffic does not drain";
end;

-- RESET

startstate
begin
  undefine buffer;
  undefine upstream;
  undefine allocator;
  for i: Input do
    for x: Slot do
      buffer[i].free[x] := true;
    end;
    for v: Vc do
      buffer[i].head[v] := NONE;
      buffer[i].tail[v] := NONE;
      buffer[i].request_pointer[v] := NONE;
      buffer[i].count[v] := 0;
      buffer[i].epoch[v] := false;
      upstream[i].open[v] := false;
      upstream[i].room[v] := true;
      allocator.blocked[i][v] := false;
    end;
    buffer[i].appended := false;
    buffer[i].turn := 0;
    buffer[i].request.valid := false;
    buffer[i].answer.valid := false;
    allocator.answer[i].valid := false;
  end;
  for o: Output do
    for v: Vc do
      allocator.owner[o][v] := NOBODY;
      allocator.reserved[o][v] := NOBODY;
      allocator.credit[o][v] := CREDITS;
      sending[o][v] := NOBODY;
    end;
    allocator.turn[o] := 0;
  end;
  wait := 0;
  flits := 0;
end;

-- CHECKS

function lists_hold(i: Input): boolean;
var
  seen: array [Slot] of boolean;
  s: Pointer;
  steps: Count;
  found: boolean;
begin
  for x: Slot do
    seen[x] := false;
  end;
  for v: Vc do
    s := first(i, v);
    if s = NONE & buffer[i].tail[v] != NONE then
      return false;
    end;
    found := next_to_request(i, v) = NONE;
    steps := 0;
    while s != NONE do
      if buffer[i].free[s] | seen[s] then
        return false;
      end;
      if buffer[i].flit[s].vc != v | buffer[i].flit[s].position != steps then
        return false;
      end;
      seen[s] := true;
      found := found | s = next_to_request(i, v);
      steps := steps + 1;
      if s = buffer[i].tail[v] then
        if buffer[i].next[s] != NONE then
          return false;
        end;
        s := NONE;
      else
        s := buffer[i].next[s];
        if s = NONE then
          return false;
        end;
      end;
    end;
    if !found | steps != buffer[i].count[v] then
      return false;
    end;
  end;
  for x: Slot do
    if seen[x] = buffer[i].free[x] then
      return false;
    end;
  end;
  return true;
end;

invariant "every slot is free or in exactly one VC list"
  forall i: Input do lists_hold(i) end;

invariant "a waiting flit is served within the bound"
  wait < WAIT_LIMIT;


