-- Tapir-ROB message model

const
  BANKS: 2;
  ENTRIES: 2;
  WRITES: 4;
  RESETS: 2;

  -- 0 is the design; 1 to 5 each put back one earlier rule
  VARIANT: 0;

type
  Bank: 0..BANKS-1;
  Entry: 0..ENTRIES-1;
  Stream: 0..1;
  Epoch: 0..1;
  Age: 0..WRITES-1;
  Count: 0..2*BANKS*ENTRIES;
  Layout: enum {L_SPLIT, L_SHARED};
  XState: enum {X_QUEUED, X_OUT, X_OK, X_FAULT};
  PState: enum {P_WAIT, P_NONE, P_HIT};
  HitMessage: enum {H_IDLE, H_MISS, H_HIT};

  EntryState: record
    valid: boolean;
    age: Age;
    stream: Stream;
    xs: XState;
    pred: PState;
    released: boolean;
    dropped: boolean;
    committed: boolean;
    tail: boolean;
    has_succ: boolean;
    succ_bank: Bank;
    succ_entry: Entry;
  end;

  FaultRecord: record
    valid: boolean;
    stream: Stream;
  end;

  BankState: record
    entry: array[Entry] of EntryState;
    fault: FaultRecord;
  end;

  Write: record
    valid: boolean;
    age: Age;
  end;

  Stage: record
    valid: boolean;
    epoch: Epoch;
    bank: Bank;
    entry: Entry;
    age: Age;
  end;

var
  layout: Layout;
  bank: array[Bank] of BankState;

  -- messages between the banks, through the top
  hit_msg: array[Bank] of array[Entry] of HitMessage;
  release_msg: array[Bank] of array[Entry] of boolean;

  -- translation unit and fabric
  xlat: array[Epoch] of array[Bank] of array[Entry] of boolean;
  fabric: array[Epoch] of array[Bank] of array[Entry] of Write;
  memory: Age;

  -- protocol guard
  stage: Stage;
  epoch: Epoch;
  xcount: array[Epoch] of Count;
  wcount: array[Epoch] of Count;
  ingress_open: boolean;

  -- round bookkeeping
  arrived: 0..WRITES;
  newest_sent: Age;
  resets_left: 0..RESETS;

-- Helpers

function BankOf(s: Stream): Bank;
begin
  if layout = L_SHARED then
    return 0;
  end;
  return s;
end;

function Drained(): boolean;
begin
  if VARIANT = 3 then
    return xcount[epoch] = 0 & wcount[epoch] = 0;
  end;
  return xcount[0] = 0 & xcount[1] = 0 & wcount[0] = 0 & wcount[1] = 0;
end;

procedure Reopen();
begin
  if !ingress_open & Drained() then
    ingress_open := true;
  end;
end;

-- route a response only while ingress is open, so nothing from before a reset reaches a bank
function Routed(ep: Epoch): boolean;
begin
  if VARIANT = 5 then
    return ep = epoch;
  end;
  return ep = epoch & ingress_open;
end;

function HasFree(b: Bank): boolean;
begin
  return exists e: Entry do !bank[b].entry[e].valid end;
end;

function LowestFree(b: Bank): Entry;
begin
  for e: Entry do
    if !bank[b].entry[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function Older(b: Bank; f: Entry; e: Entry): boolean;
begin
  return bank[b].entry[f].age < bank[b].entry[e].age;
end;

function StreamClear(b: Bank; e: Entry): boolean;
begin
  for f: Entry do
    if f != e & bank[b].entry[f].valid then
      if bank[b].entry[f].stream = bank[b].entry[e].stream & Older(b, f, e)
         & !bank[b].entry[f].dropped & bank[b].entry[f].xs != X_OK then
        return false;
      end;
    end;
  end;
  return true;
end;

function Ready(b: Bank; e: Entry): boolean;
begin
  alias s: bank[b].entry[e] do
    if !s.valid then
      return false;
    end;
    if s.dropped | s.committed | s.xs != X_OK | s.pred = P_WAIT then
      return false;
    end;
    if s.pred = P_HIT & !s.released then
      return false;
    end;
  end;
  return StreamClear(b, e);
end;

function Settled(b: Bank; e: Entry): boolean;
begin
  alias s: bank[b].entry[e] do
    if VARIANT != 2 & (s.xs = X_QUEUED | s.xs = X_OUT) then
      return false;
    end;
    return s.pred = P_NONE | (s.pred = P_HIT & s.released);
  end;
end;

procedure Free(b: Bank; e: Entry);
begin
  undefine bank[b].entry[e];
  bank[b].entry[e].valid := false;
end;

-- release the successor, then free the entry
procedure Complete(b: Bank; e: Entry);
begin
  alias s: bank[b].entry[e] do
    if s.has_succ then
      assert !release_msg[s.succ_bank][s.succ_entry] "two releases for one write";
      release_msg[s.succ_bank][s.succ_entry] := true;
    end;
  end;
  Free(b, e);
end;

procedure NextRecord(b: Bank);
var
  found: boolean;
  best: Entry;
begin
  found := false;
  for e: Entry do
    if bank[b].entry[e].valid then
      if bank[b].entry[e].xs = X_FAULT & !bank[b].entry[e].dropped then
        if !found then
          found := true;
          best := e;
        elsif Older(b, e, best) then
          best := e;
        end;
      end;
    end;
  end;
  undefine bank[b].fault;
  bank[b].fault.valid := found;
  if found then
    bank[b].fault.stream := bank[b].entry[best].stream;
  end;
end;

procedure ClearBanks();
begin
  for b: Bank do
    for e: Entry do
      Free(b, e);
      hit_msg[b][e] := H_IDLE;
      release_msg[b][e] := false;
    end;
    undefine bank[b].fault;
    bank[b].fault.valid := false;
  end;
end;

procedure ClearRound();
begin
  arrived := 0;
  undefine memory;
  undefine newest_sent;
  resets_left := RESETS;
end;

function RoundOver(): boolean;
begin
  if arrived != WRITES | stage.valid then
    return false;
  end;
  for b: Bank do
    for e: Entry do
      if bank[b].entry[e].valid then
        return false;
      end;
      for ep: Epoch do
        if xlat[ep][b][e] | fabric[ep][b][e].valid then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function Outstanding(ep: Epoch; writes: boolean): Count;
var
  n: Count;
begin
  n := 0;
  for b: Bank do
    for e: Entry do
      if writes then
        if fabric[ep][b][e].valid then
          n := n + 1;
        end;
      elsif xlat[ep][b][e] then
        n := n + 1;
      end;
    end;
  end;
  if writes & VARIANT != 4 & stage.valid then
    if stage.epoch = ep then
      n := n + 1;
    end;
  end;
  return n;
end;

function Tails(): Count;
var
  n: Count;
begin
  n := 0;
  for b: Bank do
    for e: Entry do
      if bank[b].entry[e].valid then
        if bank[b].entry[e].tail then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Start

ruleset l: Layout do
  startstate "power-on"
  begin
    layout := l;
    ClearBanks();
    for ep: Epoch do
      for b: Bank do
        for e: Entry do
          xlat[ep][b][e] := false;
          undefine fabric[ep][b][e];
          fabric[ep][b][e].valid := false;
        end;
      end;
      xcount[ep] := 0;
      wcount[ep] := 0;
    end;
    undefine stage;
    stage.valid := false;
    epoch := 0;
    ingress_open := true;
    ClearRound();
  endstartstate;
endruleset;

-- Link and allocation

ruleset s: Stream do
  rule "line accepted"
    arrived < WRITES & ingress_open & HasFree(BankOf(s))
  ==>
  var
    b: Bank;
    e: Entry;
    found: boolean;
    tail_bank: Bank;
    tail_entry: Entry;
  begin
    b := BankOf(s);
    e := LowestFree(b);

    -- check the entry is really free
    assert !xlat[epoch][b][e] "entry reused while its translation is outstanding";
    assert !fabric[epoch][b][e].valid "entry reused while its write is outstanding";
    assert !(stage.valid & stage.epoch = epoch & stage.bank = b & stage.entry = e)
      "entry reused while its write is presented";
    assert hit_msg[b][e] = H_IDLE & !release_msg[b][e] "entry reused with a chain message in flight";

    -- broadcast the hash
    found := false;
    for c: Bank do
      if VARIANT != 1 | c = b then
        for f: Entry do
          if bank[c].entry[f].valid then
            if bank[c].entry[f].tail then
              assert !found "two chain tails";
              found := true;
              tail_bank := c;
              tail_entry := f;
            end;
          end;
        end;
      end;
    end;
    if found then
      bank[tail_bank].entry[tail_entry].tail := false;
      bank[tail_bank].entry[tail_entry].has_succ := true;
      bank[tail_bank].entry[tail_entry].succ_bank := b;
      bank[tail_bank].entry[tail_entry].succ_entry := e;
      hit_msg[b][e] := H_HIT;
    else
      hit_msg[b][e] := H_MISS;
    end;

    -- fill the entry
    alias n: bank[b].entry[e] do
      n.valid := true;
      n.age := arrived;
      n.stream := s;
      n.xs := X_QUEUED;
      n.pred := P_WAIT;
      n.released := false;
      n.dropped := false;
      n.committed := false;
      n.tail := true;
      n.has_succ := false;
    end;
    arrived := arrived + 1;
  end;
endruleset;

-- Translation

ruleset b: Bank; e: Entry do
  rule "translation request"
    bank[b].entry[e].valid & bank[b].entry[e].xs = X_QUEUED
  ==>
  begin
    assert !xlat[epoch][b][e] "tag outstanding twice";
    xlat[epoch][b][e] := true;
    xcount[epoch] := xcount[epoch] + 1;
    bank[b].entry[e].xs := X_OUT;
  end;
endruleset;

ruleset ep: Epoch; b: Bank; e: Entry; fault: boolean do
  rule "translation response"
    xlat[ep][b][e]
  ==>
  begin
    xlat[ep][b][e] := false;
    xcount[ep] := xcount[ep] - 1;
    if Routed(ep) then
      alias s: bank[b].entry[e] do
        assert s.valid "translation response for a free entry";
        assert s.xs = X_OUT "translation response not expected";
        if fault then
          s.xs := X_FAULT;
          if !s.dropped & !bank[b].fault.valid then
            bank[b].fault.valid := true;
            bank[b].fault.stream := s.stream;
          end;
        else
          s.xs := X_OK;
        end;
      end;
    end;
    Reopen();
  end;
endruleset;

-- Hash chain messages

ruleset b: Bank; e: Entry do
  rule "pred result"
    hit_msg[b][e] != H_IDLE
  ==>
  begin
    alias s: bank[b].entry[e] do
      assert s.valid "pred result for a free entry";
      assert s.pred = P_WAIT "pred result not expected";
      if hit_msg[b][e] = H_HIT then
        s.pred := P_HIT;
      else
        assert !s.released "release for a write without a predecessor";
        s.pred := P_NONE;
      end;
    end;
    hit_msg[b][e] := H_IDLE;
  end;

  rule "chain release"
    release_msg[b][e]
  ==>
  begin
    alias s: bank[b].entry[e] do
      assert s.valid "release for a free entry";
      assert s.pred != P_NONE & !s.released "release not expected";
      s.released := true;
    end;
    release_msg[b][e] := false;
  end;
endruleset;

-- Commit, AXI and B

ruleset b: Bank; e: Entry do
  rule "commit"
    !stage.valid & Ready(b, e)
  ==>
  var
    age: Age;
  begin
    age := bank[b].entry[e].age;

    -- check hash order and stream order
    for c: Bank do
      for f: Entry do
        if bank[c].entry[f].valid & !(c = b & f = e) then
          if bank[c].entry[f].age < age & !bank[c].entry[f].dropped then
            error "write sent before an older write to its line completed";
          end;
        end;
        for ep: Epoch do
          if fabric[ep][c][f].valid then
            assert fabric[ep][c][f].age > age "write sent before an older write to its line completed";
          end;
        end;
      end;
    end;
    for f: Entry do
      if f != e & bank[b].entry[f].valid then
        if bank[b].entry[f].stream = bank[b].entry[e].stream & Older(b, f, e) & !bank[b].entry[f].dropped then
          assert bank[b].entry[f].xs = X_OK "write sent before an older write of its stream translated";
        end;
      end;
    end;
    assert !fabric[epoch][b][e].valid "AXI ID outstanding twice";

    stage.valid := true;
    stage.epoch := epoch;
    stage.bank := b;
    stage.entry := e;
    stage.age := age;
    if VARIANT != 4 then
      wcount[epoch] := wcount[epoch] + 1;
    end;
    bank[b].entry[e].committed := true;
    if isundefined(newest_sent) then
      newest_sent := age;
    elsif age > newest_sent then
      newest_sent := age;
    end;
  end;
endruleset;

rule "AW and W accepted"
  stage.valid
==>
begin
  alias w: fabric[stage.epoch][stage.bank][stage.entry] do
    assert !w.valid "AXI ID outstanding twice";
    w.valid := true;
    w.age := stage.age;
  end;
  if VARIANT = 4 then
    wcount[stage.epoch] := wcount[stage.epoch] + 1;
  end;
  undefine stage;
  stage.valid := false;
end;

ruleset ep: Epoch; b: Bank; e: Entry do
  rule "B response"
    fabric[ep][b][e].valid
  ==>
  begin
    if !isundefined(memory) then
      assert memory < fabric[ep][b][e].age "memory overwritten by an older write";
    end;
    memory := fabric[ep][b][e].age;
    undefine fabric[ep][b][e];
    fabric[ep][b][e].valid := false;
    wcount[ep] := wcount[ep] - 1;
    if Routed(ep) then
      assert bank[b].entry[e].valid "B response for a free entry";
      assert bank[b].entry[e].committed "B response not expected";
      Complete(b, e);
    end;
    Reopen();
  end;
endruleset;

-- Faults, release and drop

ruleset b: Bank; e: Entry do
  rule "dropped write completes"
    bank[b].entry[e].valid & bank[b].entry[e].dropped & Settled(b, e)
  ==>
  begin
    Complete(b, e);
  end;
endruleset;

ruleset b: Bank; drop: boolean do
  rule "software command"
    bank[b].fault.valid
  ==>
  var
    target: Stream;
    mark: array[Entry] of boolean;
  begin
    target := bank[b].fault.stream;
    assert exists e: Entry do
      bank[b].entry[e].valid & bank[b].entry[e].stream = target & bank[b].entry[e].xs = X_FAULT
    end "fault record without a faulted write";

    for e: Entry do
      mark[e] := false;
      if bank[b].entry[e].valid then
        if bank[b].entry[e].stream = target & !bank[b].entry[e].dropped then
          if bank[b].entry[e].xs = X_FAULT then
            mark[e] := true;
          end;
          for f: Entry do
            if f != e & bank[b].entry[f].valid then
              if bank[b].entry[f].stream = target & bank[b].entry[f].xs = X_FAULT
                 & !bank[b].entry[f].dropped & Older(b, f, e) then
                mark[e] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    for e: Entry do
      if mark[e] then
        if drop then
          assert !bank[b].entry[e].committed "drop of a committed write";
          bank[b].entry[e].dropped := true;
        elsif bank[b].entry[e].xs = X_FAULT then
          bank[b].entry[e].xs := X_QUEUED;
        end;
      end;
    end;
    NextRecord(b);
  end;
endruleset;

-- Core reset

rule "core reset"
  resets_left > 0
==>
begin
  ClearBanks();
  epoch := 1 - epoch;
  ingress_open := false;
  Reopen();
  resets_left := resets_left - 1;
end;

-- a path without further resets must still finish the round
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- Round end

ruleset l: Layout do
  rule "next round"
    RoundOver()
  ==>
  begin
    if !isundefined(newest_sent) then
      assert !isundefined(memory) & memory = newest_sent "memory does not hold the newest write";
    end;
    layout := l;
    ClearRound();
  end;
endruleset;

-- Properties

invariant "guard counts match"
  forall ep: Epoch do
    xcount[ep] = Outstanding(ep, false) & wcount[ep] = Outstanding(ep, true)
  end;

invariant "one chain tail"
  VARIANT = 1 | Tails() <= 1;

liveness "every write ends" RoundOver();
