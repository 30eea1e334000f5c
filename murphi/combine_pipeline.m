-- Combine buffer pipeline, cycle by cycle: ISS, FLY, RD, ACC, WB and the release reads

const
  HISTORY: true;      -- false forwards from the WB stage only
  SF: 2;
  WINDOW: 4;
  LOOKAHEAD: 2;

type
  Index: 0..7;
  Distance: 0..7;
  Slot: 0..3;
  Bank: 0..1;
  Epoch: 0..1;
  Lane: 0..1;
  Carrier: 0..1;
  Age: 1..3;
  Ahead: 0..1;
  Count: 0..7;
  Weight: 0..7;

  Op: record
    valid: boolean;
    index: Index;
    skip: boolean;
    count: Count;
    weight: Weight;
    data_count: Count;
    data_weight: Weight;
    data_epoch: Epoch;
    expect_count: Count;
    expect_weight: Weight;
  end;

  Sum: record
    valid: boolean;
    index: Index;
    count: Count;
    weight: Weight;
    expect_count: Count;
    expect_weight: Weight;
  end;

  Word: record
    count: Count;
    weight: Weight;
    epoch: Epoch;
  end;

  Status: enum { Open, Reading, Closed, Clearing, Cleared };

  Entry: record
    status: Status;
    count: Count;
    weight: Weight;
  end;

  Access: enum { Free, WriteUse, ReadUse, ReleaseUse, ClearUse };

  ReleaseOp: record
    valid: boolean;
    index: Index;
    count: Count;
    weight: Weight;
  end;

var
  -- input copies at ISS
  next: array [Carrier] of Index;
  have: array [Carrier] of boolean;

  -- combiner stages, two lanes each
  fly: array [Lane] of Op;
  rd: array [Lane] of Op;
  acc: array [Lane] of Op;
  history: array [Age] of array [Lane] of Sum;

  sram: array [Slot] of Word;

  -- release
  ptr: 0..4;
  rob: array [Ahead] of Entry;
  release_fly: ReleaseOp;
  release_rd: ReleaseOp;
  clear_fly: ReleaseOp;

  -- ghost totals per symbol
  issued_count: array [Index] of Count;
  issued_weight: array [Index] of Weight;

function SlotOf(i: Index): Slot; begin return i % 4; end;
function BankOf(i: Index): Bank; begin return i % 2; end;
function EpochOf(i: Index): Epoch; begin return i / 4; end;
function Dist(i: Index): Distance; begin return (i + 8 - ptr) % 8; end;
function WeightOf(c: Carrier): Weight; begin return c + 1; end;

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

procedure ClearSum(var s: Sum);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearRelease(var r: ReleaseOp);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.status := Open;
end;

-- ops issued and not yet written, as seen at ISS
function InFlight(s: Slot): boolean;
begin
  for l: Lane do
    if fly[l].valid then if SlotOf(fly[l].index) = s then return true; end; end;
    if rd[l].valid then if SlotOf(rd[l].index) = s then return true; end; end;
    if acc[l].valid then if SlotOf(acc[l].index) = s then return true; end; end;
  end;
  return false;
end;

function ReadPending(i: Index): boolean;
begin
  if Dist(i) < LOOKAHEAD then
    return rob[Dist(i)].status = Reading;
  end;
  return false;
end;

function IsClosed(i: Index): boolean;
var k: Distance;
begin
  k := Dist(i);
  if k < LOOKAHEAD then
    return rob[k].status = Closed | rob[k].status = Clearing | rob[k].status = Cleared;
  end;
  return false;
end;

function Back(i: Index): Index; begin return (i + 4) % 8; end;

-- The model is the same under a shift of every index by one window, so we
-- keep the pointer in 0..3 and flip the stored epochs instead.
procedure Normalize();
var count: array [Index] of Count;
    weight: array [Index] of Weight;
begin
  ptr := ptr - 4;
  for c: Carrier do next[c] := Back(next[c]); end;
  for l: Lane do
    if fly[l].valid then fly[l].index := Back(fly[l].index); end;
    if rd[l].valid then
      rd[l].index := Back(rd[l].index);
      if !rd[l].skip & rd[l].data_count > 0 then rd[l].data_epoch := 1 - rd[l].data_epoch; end;
    end;
    if acc[l].valid then
      acc[l].index := Back(acc[l].index);
      if !acc[l].skip & acc[l].data_count > 0 then acc[l].data_epoch := 1 - acc[l].data_epoch; end;
    end;
    for a: Age do
      if history[a][l].valid then history[a][l].index := Back(history[a][l].index); end;
    end;
  end;
  for s: Slot do
    if sram[s].count > 0 then sram[s].epoch := 1 - sram[s].epoch; end;
  end;
  if release_fly.valid then release_fly.index := Back(release_fly.index); end;
  if release_rd.valid then release_rd.index := Back(release_rd.index); end;
  if clear_fly.valid then clear_fly.index := Back(clear_fly.index); end;
  for i: Index do
    count[i] := issued_count[Back(i)];
    weight[i] := issued_weight[Back(i)];
  end;
  issued_count := count;
  issued_weight := weight;
end;

procedure Cycle(offer0: boolean; offer1: boolean; pick: 0..2);
var
  issue: array [Lane] of Op;
  bank_next: array [Bank] of Access;   -- bank use in the next cycle
  bank_write: array [Bank] of boolean; -- writes four cycles on
  bank_now: array [Bank] of Access;
  merged: boolean;
  i: Index;
  c: Carrier;
  j: Index;
  k: Distance;
  s: Slot;
  busy: boolean;
  found: boolean;
  base_count: Count;
  base_weight: Weight;
  sums: array [Lane] of Sum;
  sampled: array [Lane] of Word;
  release_sample: Word;
  fresh_rd: ReleaseOp;
  release_issue: ReleaseOp;
  clear_issue: ReleaseOp;
begin
  ClearRelease(release_issue);
  ClearRelease(clear_issue);
  for l: Lane do ClearOp(issue[l]); end;
  for b: Bank do
    bank_next[b] := Free;
    bank_write[b] := false;
  end;

  -- scheduled writes take the next cycle first
  for l: Lane do
    if acc[l].valid then bank_next[BankOf(acc[l].index)] := WriteUse; end;
  end;

  -- ISS
  merged := have[0] & have[1] & next[0] = next[1];
  for l: Lane do
    c := l;
    if have[c] & !(merged & c = 1) then
      i := next[c];
      if Dist(i) >= WINDOW then
        -- window full
      elsif IsClosed(i) then
        error "copy to a closed symbol";
      elsif ReadPending(i) then
        -- release read outstanding
      elsif bank_write[BankOf(i)] then
        -- both copies on one bank
      else
        busy := InFlight(SlotOf(i));
        if busy | bank_next[BankOf(i)] = Free then
          issue[l].valid := true;
          issue[l].index := i;
          issue[l].skip := busy;
          if merged then
            issue[l].count := 2;
            issue[l].weight := WeightOf(0) + WeightOf(1);
          else
            issue[l].count := 1;
            issue[l].weight := WeightOf(c);
          end;
          issued_count[i] := issued_count[i] + issue[l].count;
          issued_weight[i] := issued_weight[i] + issue[l].weight;
          issue[l].expect_count := issued_count[i];
          issue[l].expect_weight := issued_weight[i];
          if !busy then bank_next[BankOf(i)] := ReadUse; end;
          bank_write[BankOf(i)] := true;
          have[c] := false;
          next[c] := (i + 1) % 8;
          if merged then
            have[1] := false;
            next[1] := (i + 1) % 8;
          end;
        end;
      end;
    end;
  end;

  -- release read, after the combiner
  if pick > 0 then
    k := pick - 1;
    j := (ptr + k) % 8;
    busy := InFlight(SlotOf(j));
    for l: Lane do
      if issue[l].valid then if SlotOf(issue[l].index) = SlotOf(j) then busy := true; end; end;
    end;
    if rob[k].status = Open & !busy & bank_next[BankOf(j)] = Free then
      rob[k].status := Reading;
      bank_next[BankOf(j)] := ReleaseUse;
      release_issue.valid := true;
      release_issue.index := j;
    end;
  end;

  -- clear, lowest priority
  for a: Ahead do
    j := (ptr + a) % 8;
    busy := InFlight(SlotOf(j));
    for l: Lane do
      if issue[l].valid then if SlotOf(issue[l].index) = SlotOf(j) then busy := true; end; end;
    end;
    if rob[a].status = Closed & !busy & bank_next[BankOf(j)] = Free & !clear_issue.valid then
      rob[a].status := Clearing;
      bank_next[BankOf(j)] := ClearUse;
      clear_issue.valid := true;
      clear_issue.index := j;
    end;
  end;

  -- bank use in this cycle
  for b: Bank do bank_now[b] := Free; end;
  for l: Lane do
    if history[1][l].valid then
      assert bank_now[BankOf(history[1][l].index)] = Free "bank collision";
      bank_now[BankOf(history[1][l].index)] := WriteUse;
    end;
    if fly[l].valid then if !fly[l].skip then
      assert bank_now[BankOf(fly[l].index)] = Free "bank collision";
      bank_now[BankOf(fly[l].index)] := ReadUse;
    end; end;
  end;

  -- SRAM samples at the end of FLY
  for l: Lane do
    undefine sampled[l];
    if fly[l].valid then if !fly[l].skip then
      sampled[l] := sram[SlotOf(fly[l].index)];
    end; end;
  end;

  -- release data back at RD
  if release_rd.valid then
    j := release_rd.index;
    k := Dist(j);
    assert k < LOOKAHEAD "release data outside the look-ahead";
    if rob[k].status != Reading then error "release data not expected"; end;
    if release_rd.count >= SF then
      rob[k].status := Closed;
      rob[k].count := release_rd.count;
      rob[k].weight := release_rd.weight;
    else
      ClearEntry(rob[k]);
    end;
  end;
  ClearRelease(fresh_rd);
  if release_fly.valid then
    j := release_fly.index;
    s := SlotOf(j);
    assert bank_now[BankOf(j)] = Free "bank collision";
    bank_now[BankOf(j)] := ReleaseUse;
    for l: Lane do
      if fly[l].valid then assert SlotOf(fly[l].index) != s "release read with an op in flight"; end;
      if rd[l].valid then assert SlotOf(rd[l].index) != s "release read with an op in flight"; end;
      if acc[l].valid then assert SlotOf(acc[l].index) != s "release read with an op in flight"; end;
      if issue[l].valid then assert SlotOf(issue[l].index) != s "release read with an op in flight"; end;
      if history[1][l].valid then assert SlotOf(history[1][l].index) != s "release read with an op in flight"; end;
    end;
    fresh_rd.valid := true;
    fresh_rd.index := j;
    if sram[s].count > 0 then
      if sram[s].epoch = EpochOf(j) then
        fresh_rd.count := sram[s].count;
        fresh_rd.weight := sram[s].weight;
      else
        fresh_rd.count := 0;
        fresh_rd.weight := 0;
      end;
    else
      fresh_rd.count := 0;
      fresh_rd.weight := 0;
    end;
  end;

  -- slot clear
  if clear_fly.valid then
    j := clear_fly.index;
    s := SlotOf(j);
    assert bank_now[BankOf(j)] = Free "bank collision";
    bank_now[BankOf(j)] := ClearUse;
    for l: Lane do
      if fly[l].valid then assert SlotOf(fly[l].index) != s "clear with an op in flight"; end;
      if rd[l].valid then assert SlotOf(rd[l].index) != s "clear with an op in flight"; end;
      if acc[l].valid then assert SlotOf(acc[l].index) != s "clear with an op in flight"; end;
      if history[1][l].valid then assert SlotOf(history[1][l].index) != s "clear with an op in flight"; end;
    end;
    undefine sram[s];
    sram[s].count := 0;
    sram[s].weight := 0;
    k := Dist(j);
    if rob[k].status != Clearing then error "clear done not expected"; end;
    rob[k].status := Cleared;
  end;

  -- WB
  for l: Lane do
    if history[1][l].valid then
      i := history[1][l].index;
      assert history[1][l].count = history[1][l].expect_count "copy lost or doubled";
      assert history[1][l].weight = history[1][l].expect_weight "sum differs from the copies issued";
      sram[SlotOf(i)].count := history[1][l].count;
      sram[SlotOf(i)].weight := history[1][l].weight;
      sram[SlotOf(i)].epoch := EpochOf(i);
    end;
  end;

  -- ACC
  for l: Lane do
    ClearSum(sums[l]);
    if acc[l].valid then
      i := acc[l].index;
      base_count := 0;
      base_weight := 0;
      if acc[l].skip then
        -- newest matching sum, slot and epoch
        found := false;
        for a: Age do
          if !found & (HISTORY | a = 1) then
            for m: Lane do
              if history[a][m].valid & !found then
                if history[a][m].index = i then
                  found := true;
                  base_count := history[a][m].count;
                  base_weight := history[a][m].weight;
                end;
              end;
            end;
          end;
        end;
      else
        if acc[l].data_count > 0 then
          if acc[l].data_epoch = EpochOf(i) then
            base_count := acc[l].data_count;
            base_weight := acc[l].data_weight;
          end;
        end;
      end;
      sums[l].valid := true;
      sums[l].index := i;
      sums[l].count := base_count + acc[l].count;
      sums[l].weight := base_weight + acc[l].weight;
      sums[l].expect_count := acc[l].expect_count;
      sums[l].expect_weight := acc[l].expect_weight;
    end;
  end;

  -- shift
  history[3] := history[2];
  history[2] := history[1];
  history[1] := sums;
  acc := rd;
  for l: Lane do
    rd[l] := fly[l];
    if fly[l].valid then if !fly[l].skip then
      rd[l].data_count := sampled[l].count;
      rd[l].data_weight := sampled[l].weight;
      if sampled[l].count > 0 then rd[l].data_epoch := sampled[l].epoch; end;
    end; end;
  end;
  fly := issue;
  release_rd := fresh_rd;
  release_fly := release_issue;
  clear_fly := clear_issue;

  -- hand-off in order, once the slot is empty
  while rob[0].status = Cleared do
    assert rob[0].count = issued_count[ptr] "released count differs from the copies issued";
    assert rob[0].weight = issued_weight[ptr] "released sum differs from the copies issued";
    issued_count[ptr] := 0;
    issued_weight[ptr] := 0;
    ptr := ptr + 1;
    rob[0] := rob[1];
    ClearEntry(rob[1]);
    if ptr = 4 then Normalize(); end;
  end;

  -- new copies
  if !have[0] then have[0] := offer0; end;
  if !have[1] then have[1] := offer1; end;
end;

startstate "reset"
begin
  for c: Carrier do
    next[c] := 0;
    have[c] := false;
  end;
  for l: Lane do
    ClearOp(fly[l]);
    ClearOp(rd[l]);
    ClearOp(acc[l]);
    for a: Age do ClearSum(history[a][l]); end;
  end;
  for s: Slot do
    undefine sram[s];
    sram[s].count := 0;
    sram[s].weight := 0;
  end;
  ptr := 0;
  for a: Ahead do ClearEntry(rob[a]); end;
  ClearRelease(release_fly);
  ClearRelease(release_rd);
  ClearRelease(clear_fly);
  for i: Index do
    issued_count[i] := 0;
    issued_weight[i] := 0;
  end;
end;

ruleset offer0: boolean; offer1: boolean; pick: 0..2 do
  rule "cycle"
  begin
    Cycle(offer0, offer1, pick);
  end;
end;

-- copies of one symbol at every distance in cycles
cover "copies merged" exists l: Lane do fly[l].valid & fly[l].count = 2 end;
cover "copies 1 apart" exists l: Lane do exists m: Lane do
  fly[l].valid & rd[m].valid & (fly[l].valid -> rd[m].index = fly[l].index) end end;
cover "copies 2 apart" exists l: Lane do exists m: Lane do
  fly[l].valid & acc[m].valid & (fly[l].valid -> acc[m].index = fly[l].index) end end;
cover "copies 3 apart" exists l: Lane do exists m: Lane do
  fly[l].valid & history[1][m].valid & (fly[l].valid -> history[1][m].index = fly[l].index) end end;
cover "copies 4 apart" exists l: Lane do exists m: Lane do
  fly[l].valid & history[2][m].valid & (fly[l].valid -> history[2][m].index = fly[l].index) end end;
cover "copies 5 apart" exists l: Lane do exists m: Lane do
  fly[l].valid & history[3][m].valid & (fly[l].valid -> history[3][m].index = fly[l].index) end end;
cover "copy waits on a release read" exists c: Carrier do have[c] & ReadPending(next[c]) end;

-- every waiting copy can issue
liveness "input accepted" !have[0] & !have[1];
