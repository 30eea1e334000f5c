-- Combine buffer operations: ingest, issue, banks, release and reorder buffer as messages

const
  WINDOW: 4;
  FORCE_MARGIN: 1;    -- forced release once the newest index is this close to the window's end
  LOOKAHEAD: 2;
  DEPTH: 1;           -- channel depth

type
  Index: 0..15;
  Distance: 0..15;
  Slot: 0..3;
  Bank: 0..1;
  Epoch: 0..3;
  Ahead: 0..1;
  Count: 0..2;        -- saturates at the largest factor, as the 3-bit count does at 7
  Factor: 1..2;
  Carrier: scalarset(2);
  Fill: 0..DEPTH;
  Position: 0..DEPTH-1;

  Copy: record
    valid: boolean;
    index: Index;
  end;

  Kind: enum { Accumulate, ReleaseRead, SlotClear, AccumulateDone, ReadData, ClearDone };

  Message: record
    kind: Kind;
    index: Index;
    forced: boolean;
    count: Count;
  end;

  Channel: record
    fill: Fill;
    slot: array [Position] of Message;
  end;

  Word: record
    count: Count;
    epoch: Epoch;
  end;

  Status: enum { Open, Polled, Reading, Closed, Clearing, Cleared };

  Entry: record
    status: Status;
    index: Index;
    forced: boolean;
  end;

var
  -- issue queues
  queue: array [Carrier] of Copy;

  -- combiner
  in_flight: array [Slot] of 0..DEPTH;

  -- banks and channels
  sram: array [Slot] of Word;
  request: array [Bank] of Channel;   -- from the combiner
  release_request: array [Bank] of Channel;

  -- release
  ptr_set: boolean;
  ptr: Index;
  newest: Copy;
  idle: Copy;
  rob: array [Ahead] of Entry;

  -- configuration
  sf: Factor;
  commit_pending: boolean;
  sf_next: Factor;
  activation: Index;

  -- ghost: copies admitted to each symbol and not yet released
  admitted: array [Index] of Count;

function SlotOf(i: Index): Slot; begin return i % 4; end;
function BankOf(i: Index): Bank; begin return i % 2; end;
function EpochOf(i: Index): Epoch; begin return i / 4; end;
function Dist(i: Index): Distance; begin return (i + 16 - ptr) % 16; end;
function Add(i: Index; n: Distance): Index; begin return (i + n) % 16; end;
function Saturate(n: 0..7): Count; begin if n > 2 then return 2; end; return n; end;

-- spreading factor of the symbol's own index
function SfAt(i: Index): Factor;
begin
  if commit_pending then
    if Dist(i) >= Dist(activation) then return sf_next; end;
  end;
  return sf;
end;

-- channels
procedure Push(var ch: Channel; m: Message);
begin
  assert ch.fill < DEPTH "channel overflow";
  ch.slot[ch.fill] := m;
  ch.fill := ch.fill + 1;
end;

procedure Pop(var ch: Channel);
begin
  for p: Position do
    if p + 1 < ch.fill then ch.slot[p] := ch.slot[p + 1]; end;
  end;
  ch.fill := ch.fill - 1;
  undefine ch.slot[ch.fill];
end;

function Room(ch: Channel): boolean; begin return ch.fill < DEPTH; end;

procedure Send(var ch: Channel; k: Kind; i: Index; f: boolean; n: Count);
var m: Message;
begin
  undefine m;
  m.kind := k;
  m.index := i;
  if k = ReleaseRead | k = ReadData then m.forced := f; end;
  if k = ReadData then m.count := n; end;
  Push(ch, m);
end;

procedure ResetEntry(var e: Entry);
begin
  undefine e;
  e.status := Open;
end;

-- window and forcing
function Admitted(i: Index): boolean;
begin
  return ptr_set & Dist(i) < WINDOW;
end;

function Forced(k: Ahead): boolean;
begin
  if newest.valid then
    if Dist(newest.index) >= WINDOW - FORCE_MARGIN + k then return true; end;
  end;
  if idle.valid then
    if Dist(idle.index) >= k then return true; end;
  end;
  -- A copy parked past the window forces release until it fits, even past the
  -- newest admitted index, or the input would stall after an index jump.
  for c: Carrier do
    if queue[c].valid then
      if Dist(queue[c].index) >= WINDOW & Dist(queue[c].index) < 2 * WINDOW then
        if Dist(queue[c].index) >= WINDOW + k then return true; end;
      end;
    end;
  end;
  return false;
end;

function Quiet(): boolean;
begin
  for s: Slot do if in_flight[s] > 0 then return false; end; end;
  for b: Bank do
    if request[b].fill > 0 | release_request[b].fill > 0 then return false; end;
  end;

  for a: Ahead do if rob[a].status != Open & rob[a].status != Polled then return false; end; end;
  for i: Index do if admitted[i] > 0 then return false; end; end;
  return true;
end;

-- The model is the same under a shift of every index, banks and slots
-- included, so we rename indices to keep the pointer at 0. Every word with
-- copies must then belong to the window, which is where its epoch is checked.
procedure Normalize();
var shift: Distance;
    words: array [Slot] of Word;
    flight: array [Slot] of 0..DEPTH;
    requests: array [Bank] of Channel;
    releases: array [Bank] of Channel;
    copy: array [Index] of Count;
    o: Index;
begin
  shift := ptr;
  if shift = 0 then return; end;
  ptr := 0;
  for c: Carrier do
    if queue[c].valid then queue[c].index := Add(queue[c].index, 16 - shift); end;
  end;
  for s: Slot do
    o := Add(shift, s);
    words[s] := sram[SlotOf(o)];
    flight[s] := in_flight[SlotOf(o)];
    if words[s].count > 0 then
      if words[s].epoch != EpochOf(o) then error "slot held by another epoch"; end;
      words[s].epoch := 0;
    end;
  end;
  sram := words;
  in_flight := flight;
  for b: Bank do
    requests[b] := request[(b + shift) % 2];
    for p: Position do
      if p < requests[b].fill then requests[b].slot[p].index := Add(requests[b].slot[p].index, 16 - shift); end;
    end;
  end;
  request := requests;
  for b: Bank do
    releases[b] := release_request[(b + shift) % 2];
    for p: Position do
      if p < releases[b].fill then releases[b].slot[p].index := Add(releases[b].slot[p].index, 16 - shift); end;
    end;
  end;
  release_request := releases;
  if newest.valid then newest.index := Add(newest.index, 16 - shift); end;
  if idle.valid then idle.index := Add(idle.index, 16 - shift); end;
  for a: Ahead do
    if rob[a].status != Open & rob[a].status != Polled then rob[a].index := Add(rob[a].index, 16 - shift); end;
  end;
  if commit_pending then activation := Add(activation, 16 - shift); end;
  for i: Index do copy[i] := admitted[Add(i, shift)]; end;
  admitted := copy;
end;

-- pointer moves to a new index
procedure MovePointer(i: Index);
var step: Distance;
begin
  step := Dist(i);
  if commit_pending then
    if Dist(activation) <= step then
      sf := sf_next;
      commit_pending := false;
      undefine sf_next;
      undefine activation;
    end;
  end;
  if idle.valid then
    if Dist(idle.index) < step then undefine idle; idle.valid := false; end;
  end;
  if newest.valid then
    if Dist(newest.index) < step then undefine newest; newest.valid := false; end;
  end;
  ptr := i;
  Normalize();
end;

-- responses reach the combiner and the release in the bank's own step
procedure Deliver(m: Message);
var k: Distance;
begin
  switch m.kind
  case AccumulateDone:
    if in_flight[SlotOf(m.index)] = 0 then error "accumulate done not expected"; end;
    in_flight[SlotOf(m.index)] := in_flight[SlotOf(m.index)] - 1;
  case ReadData:
    k := Dist(m.index);
    if k >= LOOKAHEAD then error "read data outside the look-ahead"; end;
    if rob[k].status != Reading | rob[k].index != m.index then error "read data not expected"; end;
    if m.forced | m.count >= SfAt(m.index) then
      assert m.count = admitted[m.index] "closed with a copy lost or doubled";
      rob[k].status := Closed;
      undefine rob[k].forced;
    else
      undefine rob[k];
      rob[k].status := Polled;
    end;
  case ClearDone:
    k := Dist(m.index);
    if k >= LOOKAHEAD then error "clear done outside the look-ahead"; end;
    if rob[k].status != Clearing | rob[k].index != m.index then error "clear done not expected"; end;
    rob[k].status := Cleared;
  else
    error "release got a request";
  end;
end;

procedure Respond(k: Kind; i: Index; f: boolean; n: Count);
var m: Message;
begin
  undefine m;
  m.kind := k;
  m.index := i;
  if k = ReadData then
    m.forced := f;
    m.count := n;
  end;
  Deliver(m);
end;

startstate "reset"
begin
  for c: Carrier do
    undefine queue[c];
    queue[c].valid := false;
  end;
  for s: Slot do
    in_flight[s] := 0;
    undefine sram[s];
    sram[s].count := 0;
  end;
  for b: Bank do
    undefine request[b];
    request[b].fill := 0;
    undefine release_request[b];
    release_request[b].fill := 0;
  end;

  ptr_set := false;
  undefine ptr;
  undefine newest;
  newest.valid := false;
  undefine idle;
  idle.valid := false;
  for a: Ahead do ResetEntry(rob[a]); end;
  sf := 2;
  commit_pending := false;
  undefine sf_next;
  undefine activation;
  for i: Index do admitted[i] := 0; end;
end;

-- issue: window check and accumulate
procedure Issue(c: Carrier);
var i: Index;
    d: Distance;
    take: boolean;
begin
  i := queue[c].index;
  take := false;

  if !ptr_set then
    -- first copy loads the pointer
    ptr_set := true;
    ptr := i;
    Normalize();
    i := queue[c].index;
    take := true;
  else
    d := Dist(i);
    if d < WINDOW then
      if d < LOOKAHEAD then
        if rob[d].status = Closed | rob[d].status = Clearing | rob[d].status = Cleared then
          -- late, symbol closed
          undefine queue[c];
          queue[c].valid := false;
        elsif rob[d].status = Open | rob[d].status = Polled then
          take := true;
        end;
      else
        take := true;
      end;
    elsif d < 2 * WINDOW then
      -- waits for forced release
    elsif d < 3 * WINDOW then
      -- early
      if Quiet() then
        for a: Ahead do ResetEntry(rob[a]); end;
        MovePointer(i);
      end;
      undefine queue[c];
      queue[c].valid := false;
    else
      -- late
      undefine queue[c];
      queue[c].valid := false;
    end;
  end;

  if take & Room(request[BankOf(i)]) & in_flight[SlotOf(i)] < DEPTH then
    Send(request[BankOf(i)], Accumulate, i, false, 0);
    if Dist(i) < LOOKAHEAD then ResetEntry(rob[Dist(i)]); end;
    in_flight[SlotOf(i)] := in_flight[SlotOf(i)] + 1;
    admitted[i] := Saturate(admitted[i] + 1);
    if !newest.valid then
      newest.valid := true;
      newest.index := i;
    elsif Dist(i) > Dist(newest.index) then
      newest.index := i;
    end;
    undefine queue[c];
    queue[c].valid := false;
  end;
end;

ruleset c: Carrier do
  rule "issue"
    queue[c].valid
  ==>
  begin
    Issue(c);
  end;
end;

-- carriers
-- A carrier's next copy is any index on the pointer's scale: in the window,
-- parked past it, early or late. Before the pointer is loaded every index
-- looks alike, so the first copy is index 0.
ruleset c: Carrier; d: Distance do
  rule "carrier sends"
    !queue[c].valid & (ptr_set | d = 0) & (d <= WINDOW | d = 2 * WINDOW | d = 15)
  ==>
  begin
    queue[c].valid := true;
    if ptr_set then
      queue[c].index := Add(ptr, d);
    else
      queue[c].index := d;
    end;
    Issue(c);
  end;
end;

-- configuration commit
ruleset f: Factor; offset: 1..1 do
  rule "commit"
    ptr_set & !commit_pending & f != sf
  ==>
  begin
    commit_pending := true;
    sf_next := f;
    activation := Add(ptr, offset);
  end;
end;

-- idle time-out
rule "idle time-out"
  ptr_set & newest.valid & !idle.valid &
  forall c: Carrier do !queue[c].valid end
==>
begin
  idle := newest;
end;

-- release reads, in any order within the look-ahead
ruleset k: Ahead do
  rule "release read"
    ptr_set & (rob[k].status = Open | (rob[k].status = Polled & Forced(k))) & in_flight[SlotOf(Add(ptr, k))] = 0 &
    Room(release_request[BankOf(Add(ptr, k))])
  ==>
  var j: Index;
  begin
    j := Add(ptr, k);
    rob[k].status := Reading;
    rob[k].index := j;
    rob[k].forced := Forced(k);
    Send(release_request[BankOf(j)], ReleaseRead, j, rob[k].forced, 0);
  end;

  rule "slot clear"
    ptr_set & rob[k].status = Closed & in_flight[SlotOf(rob[k].index)] = 0 &
    Room(release_request[BankOf(rob[k].index)])
  ==>
  begin
    rob[k].status := Clearing;
    Send(release_request[BankOf(rob[k].index)], SlotClear, rob[k].index, false, 0);
  end;
end;

-- hand-off to the lanes, in order
rule "hand-off"
  ptr_set & rob[0].status = Cleared
==>
var j: Index;
begin
  j := ptr;
  assert rob[0].index = j "hand-off out of order";
  admitted[j] := 0;
  rob[0] := rob[1];
  ResetEntry(rob[1]);
  MovePointer(Add(j, 1));
end;

-- banks
-- The two channels of a bank are served in either order, so a release read
-- can pass an accumulate issued before it.
ruleset b: Bank; from_release: boolean do
  rule "bank"
    (from_release & release_request[b].fill > 0) | (!from_release & request[b].fill > 0)
  ==>
  var m: Message;
      s: Slot;
      n: Count;
      k: Distance;
  begin
    if from_release then
      m := release_request[b].slot[0];
      Pop(release_request[b]);
    else
      m := request[b].slot[0];
      Pop(request[b]);
    end;
    s := SlotOf(m.index);
    switch m.kind
    case Accumulate:
      k := Dist(m.index);
      if k < LOOKAHEAD then
        if rob[k].status = Closed | rob[k].status = Clearing | rob[k].status = Cleared then
          error "copy added after its symbol closed";
        end;
      end;
      if sram[s].count > 0 then
        if sram[s].epoch != EpochOf(m.index) then error "accumulate into a slot of another epoch"; end;
        sram[s].count := Saturate(sram[s].count + 1);
      else
        sram[s].count := 1;
        sram[s].epoch := EpochOf(m.index);
      end;
      Respond(AccumulateDone, m.index, false, 0);
    case ReleaseRead:
      if in_flight[s] > 0 then error "release read with an accumulate in flight"; end;
      n := 0;
      if sram[s].count > 0 then
        if sram[s].epoch != EpochOf(m.index) then error "release read of a slot of another epoch"; end;
        n := sram[s].count;
      end;
      Respond(ReadData, m.index, m.forced, n);
    case SlotClear:
      if in_flight[s] > 0 then error "clear with an accumulate in flight"; end;
      if sram[s].count != admitted[m.index] then error "copy lost or doubled at release"; end;
      undefine sram[s];
      sram[s].count := 0;
      Respond(ClearDone, m.index, false, 0);
    else
      error "bank got a response";
    end;
  end;
end;

-- every word with copies belongs to a symbol in the window
invariant "slot owned by its epoch"
  forall s: Slot do
    sram[s].count > 0 ->
      (ptr_set & Dist((sram[s].epoch * 4 + s) % 16) < WINDOW)
  end;

invariant "admitted copies are in the buffer"
  forall i: Index do
    admitted[i] > 0 -> (ptr_set & Dist(i) < WINDOW)
  end;

cover "forced read in flight" exists b: Bank do
  release_request[b].fill > 0 & release_request[b].slot[0].kind = ReleaseRead &
  release_request[b].slot[0].forced end;
cover "copy parked past the window" exists c: Carrier do
  queue[c].valid & ptr_set & Dist(queue[c].index) >= WINDOW & Dist(queue[c].index) < 2 * WINDOW end;
cover "look-ahead closes before the pointer" rob[0].status = Open & rob[1].status = Closed;
cover "commit pending" commit_pending & rob[1].status = Closed;
