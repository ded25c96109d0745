-- Tapir-ROB bank pipeline model

const
  ENTRIES: 3;
  WAITING: 4;

  -- 1 checks that the bank always drains; make model runs this at ENTRIES 2
  DRAIN: 0;

  -- 0 is the design; 1 to 5 each put back an earlier rule
  VARIANT: 0;

type
  Entry: scalarset(ENTRIES);
  Rank: 0..ENTRIES-1;
  Stream: scalarset(2);
  Hash: scalarset(2);
  XState: enum {X_QUEUED, X_OUT, X_OK, X_FAULT};
  PState: enum {P_WAIT, P_NONE, P_HIT};
  DState: enum {D_WAIT, D_WRITTEN};
  CState: enum {C_IDLE, C_READ, C_SENT};
  Succ: enum {S_NONE, S_OWN, S_EXT};
  Command: enum {CMD_NONE, CMD_RELEASE, CMD_DROP};
  Event: enum {EV_XLAT_OK, EV_XLAT_FAULT, EV_B, EV_RELEASE};

  -- stream, row, pred and data are cleared once they no longer matter
  EntryState: record
    valid: boolean;
    stream: Stream;
    hash: Hash;
    xs: XState;
    row: array[Entry] of boolean;
    tail: boolean;
    succ: Succ;
    succ_entry: Entry;
    pred: PState;
    dropped: boolean;
    data: DState;
    cs: CState;
    -- predecessor held in another bank, for the environment only
    ext_pred: boolean;
  end;

  PredSlot: record
    valid: boolean;
    entry: Entry;
    hit: boolean;
  end;

  ReleaseSlot: record
    valid: boolean;
    entry: Entry;
  end;

  BufferLine: record
    entry: Entry;
    written: 0..1;
  end;

var
  -- match array, dependency rows and age matrix
  entries: array[Entry] of EntryState;
  own_tail: array[Hash] of boolean;
  older: array[Entry] of array[Entry] of boolean;
  rank: array[Entry] of Rank;

  -- fault record
  fault_valid: boolean;
  fault_stream: Stream;

  -- commit handshake and read sequence
  commit_req: boolean;
  pick: Entry;
  read_phase: 0..2;
  read_entry: Entry;

  -- input buffer
  buffer: array[0..1] of BufferLine;
  buffer_count: 0..2;
  credit_pulse: boolean;

  -- top: waiting lines, bus, buffer credits, registered pulses
  waiting: array[0..WAITING-1] of Entry;
  waiting_count: 0..WAITING;
  bus_busy: boolean;
  buffer_credits: 0..2;
  grant_now: boolean;
  pred_pipe: array[0..1] of PredSlot;
  release_pipe: array[0..1] of ReleaseSlot;

  -- inputs of the current cycle, undefined between cycles
  pending: boolean;
  in_alloc: boolean;
  in_entry: Entry;
  in_broadcast: boolean;
  in_stream: Stream;
  in_hash: Hash;
  in_ext_hit: boolean;
  in_xrsp_entry: Entry;
  in_xrsp_fault: boolean;
  in_bdone_entry: Entry;
  in_release_entry: Entry;
  in_cmd: Command;
  in_grant: boolean;

-- Entry state

function Idle(e: Entry): boolean;
begin
  return entries[e].valid & !entries[e].dropped & entries[e].cs = C_IDLE;
end;

function Ready(e: Entry): boolean;
begin
  if !Idle(e) then
    return false;
  end;
  alias n: entries[e] do
    if n.xs != X_OK | n.data != D_WRITTEN | n.pred != P_NONE then
      return false;
    end;
    return forall f: Entry do !n.row[f] end;
  end;
end;

-- a dropped entry that may be freed and release its successor
function DropDone(e: Entry): boolean;
begin
  alias n: entries[e] do
    if !n.valid then
      return false;
    end;
    if !n.dropped then
      return false;
    end;
    if n.pred != P_NONE then
      return false;
    end;
    if VARIANT != 3 & (n.xs = X_QUEUED | n.xs = X_OUT) then
      return false;
    end;
    return VARIANT = 2 | n.data = D_WRITTEN;
  end;
end;

-- waiting for a release from another bank
function AwaitsOtherBank(e: Entry): boolean;
begin
  alias n: entries[e] do
    if !n.valid then
      return false;
    end;
    if n.cs != C_IDLE then
      return false;
    end;
    return n.ext_pred & n.pred = P_HIT;
  end;
end;

function SameHashOlder(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & entries[f].valid & entries[f].hash = entries[e].hash & rank[f] < rank[e]
  end;
end;

-- this bank holds a line of the hash, so the other banks' lines of it are younger
function HashHeld(h: Hash): boolean;
begin
  return exists e: Entry do entries[e].valid & entries[e].hash = h end;
end;

function OwnTail(h: Hash): boolean;
begin
  return exists e: Entry do entries[e].valid & entries[e].hash = h & entries[e].tail end;
end;

function ValidCount(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- keep the tail flag of each hash, which only speeds up the guards
procedure Summarise();
begin
  for h: Hash do
    own_tail[h] := OwnTail(h);
  end;
end;

-- Inputs allowed in a cycle

function Allowed(c: Command; grant: boolean): boolean;
begin
  if c != CMD_NONE & !fault_valid then
    return false;
  end;
  return !grant | (commit_req & (!grant_now | VARIANT = 4));
end;

function EventAllowed(ev: Event; e: Entry): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  switch ev
  case EV_XLAT_OK, EV_XLAT_FAULT:
    return entries[e].xs = X_OUT;
  case EV_B:
    return entries[e].cs = C_SENT;
  end;
  return AwaitsOtherBank(e) & !SameHashOlder(e);
end;

procedure SetEvent(ev: Event; e: Entry);
begin
  switch ev
  case EV_XLAT_OK:
    in_xrsp_entry := e;
    in_xrsp_fault := false;
  case EV_XLAT_FAULT:
    in_xrsp_entry := e;
    in_xrsp_fault := true;
  case EV_B:
    in_bdone_entry := e;
  case EV_RELEASE:
    in_release_entry := e;
  end;
end;

-- Bank updates

procedure ClearColumn(e: Entry);
begin
  for f: Entry do
    if Idle(f) then
      entries[f].row[e] := false;
    end;
  end;
end;

procedure Free(e: Entry);
begin
  if entries[e].cs = C_IDLE then
    assert entries[e].xs != X_QUEUED & entries[e].xs != X_OUT "entry freed with its translation outstanding";
    assert entries[e].data = D_WRITTEN "entry freed with its line still to be written";
  end;
  assert !(read_phase != 0 & read_entry = e) "entry freed during its commit reads";
  for i: 0..1 do
    if pred_pipe[i].valid then
      assert pred_pipe[i].entry != e "entry freed with its pred result in flight";
    end;
    if release_pipe[i].valid then
      assert release_pipe[i].entry != e "entry freed with a release in flight";
    end;
  end;

  ClearColumn(e);
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
    if f != e & entries[f].valid then
      if rank[f] > rank[e] then
        rank[f] := rank[f] - 1;
      end;
    end;
  end;
  undefine rank[e];
  undefine entries[e];
  entries[e].valid := false;
end;

-- release the successor, then free the entry
procedure Complete(e: Entry; var release: ReleaseSlot);
begin
  if entries[e].succ = S_OWN then
    release.valid := true;
    release.entry := entries[e].succ_entry;
  end;
  Free(e);
end;

procedure NextRecord();
var
  found: boolean;
  best: Entry;
begin
  found := false;
  for e: Entry do
    if Idle(e) then
      if entries[e].xs = X_FAULT then
        if !found then
          found := true;
          best := e;
        elsif older[e][best] then
          best := e;
        end;
      end;
    end;
  end;
  fault_valid := found;
  if found then
    fault_stream := entries[best].stream;
  else
    undefine fault_stream;
  end;
end;

procedure ApplyCommand(c: Command);
var
  mark: array[Entry] of boolean;
begin
  assert exists e: Entry do
    Idle(e) & entries[e].xs = X_FAULT & entries[e].stream = fault_stream
  end "fault record without a faulted write";

  -- faulted writes of the stream and those waiting behind one
  for e: Entry do
    mark[e] := false;
    if Idle(e) & !isundefined(entries[e].stream) then
      if entries[e].stream = fault_stream then
        if entries[e].xs = X_FAULT then
          mark[e] := true;
        end;
        for f: Entry do
          if entries[e].row[f] then
            if entries[f].xs = X_FAULT then
              mark[e] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  for e: Entry do
    if mark[e] then
      if c = CMD_DROP then
        entries[e].dropped := true;
        undefine entries[e].stream;
        undefine entries[e].row;
        ClearColumn(e);
      elsif entries[e].xs = X_FAULT then
        entries[e].xs := X_QUEUED;
      end;
    end;
  end;
  NextRecord();
end;

-- Order checks at the grant

procedure CheckGrant(e: Entry);
begin
  assert Idle(e) "grant of a free, dropped or committed entry";
  assert entries[e].xs = X_OK & entries[e].data = D_WRITTEN "grant before translation or data";
  assert entries[e].pred = P_NONE & !AwaitsOtherBank(e) "grant before the hash predecessor completed";
  for f: Entry do
    if f != e & entries[f].valid then
      if rank[f] < rank[e] & !entries[f].dropped then
        assert entries[f].hash != entries[e].hash "grant before an older write of the hash completed";
      end;
    end;
  end;
end;

-- One clock edge

procedure Clock();
var
  early_row: array[Entry] of boolean;
  early_tail: array[Entry] of boolean;
  new_entry: Entry;
  granted: boolean;
  granted_entry: Entry;
  pick_found: boolean;
  pick_entry: Entry;
  oracle_found: boolean;
  oracle_entry: Entry;
  request_found: boolean;
  request_entry: Entry;
  done_found: boolean;
  done_entry: Entry;
  line_done: boolean;
  line_entry: Entry;
  new_pred: PredSlot;
  new_release: ReleaseSlot;
  hit: boolean;
  external: boolean;
  start_tail: boolean;
  start_held: boolean;
  send: boolean;
  next_req: boolean;
begin
  if in_alloc then
    new_entry := in_entry;
    start_tail := OwnTail(in_hash);
    start_held := HashHeld(in_hash);

    -- the earlier rules compared the tails and built the row before this cycle's clears
    if VARIANT = 1 | VARIANT = 5 then
      for f: Entry do
        early_tail[f] := entries[f].valid & entries[f].tail & entries[f].hash = in_hash;
        early_row[f] := false;
        if Idle(f) then
          if entries[f].xs != X_OK then
            early_row[f] := entries[f].stream = in_stream;
          end;
        end;
      end;
    end;
  end;

  -- take the grant
  granted := grant_now;
  if granted then
    assert commit_req "grant without a commit request";
    assert read_phase = 0 "grant during commit reads";
    granted_entry := pick;
    assert Ready(granted_entry) "granted entry is not ready";
    CheckGrant(granted_entry);
  end;

  -- pick the oldest ready entry, the granted one removed
  pick_found := false;
  oracle_found := false;
  for f: Entry do
    if Ready(f) & !(granted & f = granted_entry) then
      if forall g: Entry do !(Ready(g) & !(granted & g = granted_entry) & older[g][f]) end then
        assert !pick_found "two oldest ready entries";
        pick_found := true;
        pick_entry := f;
      end;
      if !oracle_found then
        oracle_found := true;
        oracle_entry := f;
      elsif rank[f] < rank[oracle_entry] then
        oracle_entry := f;
      end;
    end;
  end;
  assert pick_found = oracle_found "picker missed a ready entry";
  if pick_found then
    assert pick_entry = oracle_entry "picker did not take the oldest ready entry";
  end;

  -- choose the translation request, oldest first
  request_found := false;
  for f: Entry do
    if entries[f].valid then
      if entries[f].xs = X_QUEUED then
        if !request_found then
          request_found := true;
          request_entry := f;
        elsif older[f][request_entry] then
          request_entry := f;
        end;
      end;
    end;
  end;

  -- choose a dropped entry to complete, only in a cycle without a B response
  done_found := false;
  if isundefined(in_bdone_entry) then
    for f: Entry do
      if DropDone(f) then
        if !done_found then
          done_found := true;
          done_entry := f;
        elsif older[f][done_entry] then
          done_entry := f;
        end;
      end;
    end;
  end;

  -- translation response
  if !isundefined(in_xrsp_entry) then
    alias n: entries[in_xrsp_entry] do
      assert n.valid & n.xs = X_OUT "translation response not expected";
      if in_xrsp_fault then
        n.xs := X_FAULT;
        if !n.dropped & !fault_valid then
          fault_valid := true;
          fault_stream := n.stream;
        end;
      else
        n.xs := X_OK;
        ClearColumn(in_xrsp_entry);
      end;
    end;
  end;

  -- release or drop, after the response
  if !isundefined(in_cmd) then
    ApplyCommand(in_cmd);
  end;

  -- hash chain releases
  if release_pipe[1].valid then
    alias n: entries[release_pipe[1].entry] do
      assert n.valid & n.cs = C_IDLE "release not expected";
      assert n.pred = P_HIT & !n.ext_pred "release not expected";
      n.pred := P_NONE;
    end;
  end;
  if !isundefined(in_release_entry) then
    assert AwaitsOtherBank(in_release_entry) "release not expected";
    entries[in_release_entry].pred := P_NONE;
    entries[in_release_entry].ext_pred := false;
  end;

  -- pred result
  if pred_pipe[1].valid then
    alias n: entries[pred_pipe[1].entry] do
      assert n.valid & n.cs = C_IDLE "pred result not expected";
      assert n.pred = P_WAIT "pred result not expected";
      if pred_pipe[1].hit then
        n.pred := P_HIT;
      else
        n.pred := P_NONE;
        n.ext_pred := false;
      end;
    end;
  end;

  -- completions
  undefine new_release;
  new_release.valid := false;
  if !isundefined(in_bdone_entry) then
    assert entries[in_bdone_entry].valid & entries[in_bdone_entry].cs = C_SENT "B response not expected";
    Complete(in_bdone_entry, new_release);
  elsif done_found then
    Complete(done_entry, new_release);
  end;

  -- grant starts the commit reads
  if granted then
    alias n: entries[granted_entry] do
      n.cs := C_READ;
      undefine n.stream;
      undefine n.row;
      undefine n.pred;
      undefine n.data;
      undefine n.ext_pred;
    end;
  end;

  -- SRAM port: commit reads first, then one buffered word
  line_done := false;
  if read_phase = 1 then
    read_phase := 2;
  elsif read_phase = 2 then
    entries[read_entry].cs := C_SENT;
    read_phase := 0;
    undefine read_entry;
  elsif buffer_count > 0 then
    if buffer[0].written = 0 then
      buffer[0].written := 1;
    else
      line_done := true;
      line_entry := buffer[0].entry;
      if buffer_count = 2 then
        buffer[0] := buffer[1];
      else
        undefine buffer[0];
      end;
      undefine buffer[1];
      buffer_count := buffer_count - 1;
    end;
  end;
  if granted then
    read_phase := 1;
    read_entry := granted_entry;
  end;
  if line_done then
    entries[line_entry].data := D_WRITTEN;
  end;

  -- translation request
  if request_found then
    entries[request_entry].xs := X_OUT;
  end;

  -- allocation and hash broadcast, from the state after this cycle's clears
  undefine new_pred;
  new_pred.valid := false;
  if in_alloc then
    hit := false;
    for f: Entry do
      if VARIANT = 1 then
        if early_tail[f] then
          hit := true;
          if entries[f].valid then
            entries[f].tail := false;
            entries[f].succ := S_OWN;
            entries[f].succ_entry := new_entry;
          end;
        end;
      elsif entries[f].valid then
        if entries[f].tail & entries[f].hash = in_hash then
          hit := true;
          entries[f].tail := false;
          entries[f].succ := S_OWN;
          entries[f].succ_entry := new_entry;
        end;
      end;
    end;

    -- a tail in another bank completes only after this bank's older lines of the hash
    if start_tail then
      external := false;
    elsif start_held then
      assert !hit "chain tail in two banks";
      external := true;
    else
      external := in_ext_hit;
    end;

    alias n: entries[new_entry] do
      n.valid := true;
      n.stream := in_stream;
      n.hash := in_hash;
      n.xs := X_QUEUED;
      for f: Entry do
        n.row[f] := false;
        if VARIANT = 5 then
          n.row[f] := early_row[f];
        elsif f != new_entry & Idle(f) then
          if entries[f].xs != X_OK then
            n.row[f] := entries[f].stream = in_stream;
          end;
        end;
      end;
      n.tail := true;
      n.succ := S_NONE;
      n.pred := P_WAIT;
      n.dropped := false;
      n.data := D_WAIT;
      n.cs := C_IDLE;
      n.ext_pred := external;
    end;
    for f: Entry do
      older[new_entry][f] := false;
      older[f][new_entry] := f != new_entry & entries[f].valid;
    end;
    rank[new_entry] := ValidCount() - 1;

    new_pred.valid := true;
    new_pred.entry := new_entry;
    new_pred.hit := hit | external;

    assert waiting_count < WAITING "waiting lines overflow";
    waiting[waiting_count] := new_entry;
    waiting_count := waiting_count + 1;
  end;

  if in_broadcast then
    for f: Entry do
      if entries[f].valid then
        if entries[f].tail & entries[f].hash = in_hash then
          entries[f].tail := false;
          entries[f].succ := S_EXT;
        end;
      end;
    end;
  end;

  -- line from the top into the input buffer, as soon as the bus and a credit allow
  send := waiting_count > 0 & !bus_busy & buffer_credits > 0;
  if send then
    assert buffer_count < 2 "input buffer overflow";
    buffer[buffer_count].entry := waiting[0];
    buffer[buffer_count].written := 0;
    buffer_count := buffer_count + 1;
    for i: 0..WAITING-2 do
      if i + 1 < waiting_count then
        waiting[i] := waiting[i + 1];
      else
        undefine waiting[i];
      end;
    end;
    undefine waiting[WAITING-1];
    waiting_count := waiting_count - 1;
    buffer_credits := buffer_credits - 1;
  end;
  bus_busy := send;

  -- buffer credit back to the top
  if credit_pulse then
    buffer_credits := buffer_credits + 1;
  end;
  credit_pulse := line_done;

  -- registered chain pulses
  pred_pipe[1] := pred_pipe[0];
  pred_pipe[0] := new_pred;
  release_pipe[1] := release_pipe[0];
  release_pipe[0] := new_release;

  -- commit request, low in the two cycles after a grant
  next_req := pick_found & !granted & read_phase != 2;
  if commit_req & !granted then
    assert next_req "commit request dropped without a grant";
  end;
  commit_req := next_req;
  if next_req then
    pick := pick_entry;
  else
    undefine pick;
  end;

  grant_now := in_grant;

  -- check stream order as the row clears, then forget the stream
  for f: Entry do
    if Idle(f) then
      if !isundefined(entries[f].stream) & entries[f].xs = X_OK & forall g: Entry do !entries[f].row[g] end then
        for g: Entry do
          if g != f & Idle(g) then
            if entries[g].xs != X_OK & rank[g] < rank[f] then
              assert entries[g].stream != entries[f].stream "ready before an older write of the stream translated";
            end;
          end;
        end;
        undefine entries[f].stream;
      end;
    end;
  end;
  Summarise();
end;

procedure ClearInputs();
begin
  undefine in_entry;
  undefine in_stream;
  undefine in_hash;
  undefine in_ext_hit;
  undefine in_xrsp_entry;
  undefine in_xrsp_fault;
  undefine in_bdone_entry;
  undefine in_release_entry;
  undefine in_cmd;
  in_alloc := false;
  in_broadcast := false;
  in_grant := false;
  pending := false;
end;

-- Start

startstate "reset"
begin
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
    undefine rank[e];
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  fault_valid := false;
  undefine fault_stream;
  commit_req := false;
  undefine pick;
  read_phase := 0;
  undefine read_entry;
  undefine buffer;
  buffer_count := 0;
  credit_pulse := false;
  undefine waiting;
  waiting_count := 0;
  bus_busy := false;
  buffer_credits := 2;
  grant_now := false;
  for i: 0..1 do
    undefine pred_pipe[i];
    pred_pipe[i].valid := false;
    undefine release_pipe[i];
    release_pipe[i].valid := false;
  end;
  ClearInputs();
  Summarise();
endstartstate;

-- Inputs of a cycle: first any command, grant, response or release, then the ingress event

ruleset c: Command; grant: boolean do
  rule "command or grant"
    !pending & (c != CMD_NONE | grant) & Allowed(c, grant)
  ==>
  begin
    if c != CMD_NONE then
      in_cmd := c;
    end;
    in_grant := grant;
    pending := true;
  end;

  ruleset ev: Event; e: Entry do
    rule "response or release"
      !pending & EventAllowed(ev, e) & Allowed(c, grant)
    ==>
    begin
      if c != CMD_NONE then
        in_cmd := c;
      end;
      in_grant := grant;
      SetEvent(ev, e);
      pending := true;
    end;
  endruleset;
endruleset;

rule "no line"
  true
==>
begin
  Clock();
  ClearInputs();
end;

ruleset n: Entry; s: Stream; h: Hash; x: boolean do
  rule "allocation"
    !entries[n].valid & waiting_count < WAITING & (x -> !HashHeld(h))
  ==>
  begin
    in_alloc := true;
    in_entry := n;
    in_stream := s;
    in_hash := h;
    in_ext_hit := x;
    Clock();
    ClearInputs();
  end;
endruleset;

-- another bank's allocation matters here only when this bank holds the tail
ruleset h: Hash do
  rule "allocation in another bank"
    own_tail[h]
  ==>
  begin
    in_broadcast := true;
    in_hash := h;
    Clock();
    ClearInputs();
  end;
endruleset;

-- Properties

invariant "rows hold the older untranslated writes of the stream"
  forall e: Entry do
    (Idle(e) & !isundefined(entries[e].stream)) -> forall f: Entry do
      entries[e].row[f] = (f != e & Idle(f) & entries[f].xs != X_OK & rank[f] < rank[e]
        & entries[f].stream = entries[e].stream)
    end
  end;

invariant "age matrix matches arrival order"
  forall e: Entry do forall f: Entry do
    (entries[e].valid & entries[f].valid) -> (older[e][f] = (rank[e] < rank[f]))
  end end;

invariant "one chain tail per hash"
  forall e: Entry do forall f: Entry do
    (entries[e].valid & entries[f].valid & e != f) ->
      !(entries[e].tail & entries[f].tail & entries[e].hash = entries[f].hash)
  end end;

invariant "commit request names a ready entry"
  commit_req -> Ready(pick);

invariant "commit request low during the commit reads"
  read_phase != 0 -> !commit_req;

invariant "every waiting entry has a pending wake-up"
  forall e: Entry do
    entries[e].valid -> (
      (entries[e].cs = C_IDLE & entries[e].pred = P_WAIT ->
        exists i: 0..1 do pred_pipe[i].valid & pred_pipe[i].entry = e end)
      & (entries[e].cs = C_IDLE & entries[e].pred = P_HIT & !entries[e].ext_pred ->
        (exists f: Entry do entries[f].valid & entries[f].succ = S_OWN & entries[f].succ_entry = e end)
        | (exists i: 0..1 do release_pipe[i].valid & release_pipe[i].entry = e end))
      & (entries[e].cs = C_IDLE & entries[e].data = D_WAIT ->
        (exists i: 0..WAITING-1 do i < waiting_count & waiting[i] = e end)
        | (exists i: 0..1 do i < buffer_count & buffer[i].entry = e end))
      & (Idle(e) & entries[e].xs = X_FAULT -> fault_valid)
      & (entries[e].cs = C_READ -> (read_phase != 0 & read_entry = e)))
  end;

liveness "bank drains" DRAIN = 0 | forall e: Entry do !entries[e].valid end;
