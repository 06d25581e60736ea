-- Monohull-PVR page protocol at message level

const
  NumChannels : 2;
  NumEntries : 5;
  NumAccs : 2;
  NumSeqs : 2;
  DataSlots : 2;
  ReissueDepth : 1;
  RetryLimit : 1;
  MaxFailing : 2;

type
  channel_t : 0..NumChannels - 1;
  entry_t : scalarset(NumEntries);
  acc_t : 0..NumAccs - 1;
  seq_t : 0..NumSeqs - 1;
  slot_t : 0..DataSlots - 1;
  used_t : 0..DataSlots;
  retry_t : 0..RetryLimit;
  tried_t : 0..NumChannels;
  bit_t : 0..1;
  location_t : 0..NumChannels * (RetryLimit + 1) - 1;

  entry_state_t : enum {
    E_FREE, E_NEW, E_QUEUED, E_PENDING, E_ISSUED, E_READBACK, E_VERIFIED,
    E_REMOVING, E_LOST
  };
  kind_t : enum { K_DATA, K_PARITY };

  -- data is the page's buffer contents under its handle
  entry_rec : record
    state : entry_state_t;
    kind : kind_t;
    data : bit_t;
    seq : seq_t;
    slot : slot_t;
    channel : channel_t;
    retry : retry_t;
    tried : tried_t;
    waits_pass : boolean;
  end;

  stripe_state_t : enum { S_FREE, S_OPEN, S_CLOSED, S_DRAINING, S_PARITY, S_DONE };

  stripe_rec : record
    state : stripe_state_t;
    acc : acc_t;
    used : used_t;
    member : array[slot_t] of entry_t;
    parity : entry_t;
  end;

  acc_rec : record
    owner : seq_t;
    value : bit_t;
  end;

  pass_rec : record
    entry : entry_t;
    source : seq_t;
  end;

  reissue_queue_t : record
    len : 0..ReissueDepth;
    item : array[0..ReissueDepth - 1] of entry_t;
  end;

  pass_queue_t : record
    len : 0..NumEntries;
    item : array[0..NumEntries - 1] of pass_rec;
  end;

  seq_queue_t : record
    len : 0..NumSeqs;
    item : array[0..NumSeqs - 1] of seq_t;
  end;

  channel_state_t : enum { C_IDLE, C_PARITY, C_READBACK };

  channel_rec : record
    state : channel_state_t;
    tag : entry_t;
    flipped : boolean;
  end;

  status_rec : record
    full : boolean;
    tag : entry_t;
    fail : boolean;
  end;

var
  -- block
  entries : array[entry_t] of entry_rec;
  stripes : array[seq_t] of stripe_rec;
  accs : array[acc_t] of acc_rec;
  open_seq : seq_t;
  next_seq : seq_t;
  closed : seq_queue_t;
  new_slot : array[channel_t] of entry_t;
  reissue : array[channel_t] of reissue_queue_t;
  passes : pass_queue_t;
  completions : seq_queue_t;
  table : array[seq_t] of array[slot_t] of location_t;
  table_parity : array[seq_t] of location_t;

  -- channel data-path block and firmware
  chan : array[channel_t] of channel_rec;
  status : array[channel_t] of status_rec;

-- Queues

procedure PushSeq(var q : seq_queue_t; s : seq_t);
begin
  q.item[q.len] := s;
  q.len := q.len + 1;
end;

procedure PopSeq(var q : seq_queue_t);
begin
  for i : 0..NumSeqs - 1 do
    if i + 1 < q.len then
      q.item[i] := q.item[i + 1];
    end;
  end;
  undefine q.item[q.len - 1];
  q.len := q.len - 1;
end;

procedure PushReissue(c : channel_t; t : entry_t);
begin
  reissue[c].item[reissue[c].len] := t;
  reissue[c].len := reissue[c].len + 1;
end;

procedure PopReissue(c : channel_t);
begin
  for i : 0..ReissueDepth - 1 do
    if i + 1 < reissue[c].len then
      reissue[c].item[i] := reissue[c].item[i + 1];
    end;
  end;
  undefine reissue[c].item[reissue[c].len - 1];
  reissue[c].len := reissue[c].len - 1;
end;

procedure PushPass(t : entry_t; source : seq_t);
begin
  passes.item[passes.len].entry := t;
  passes.item[passes.len].source := source;
  passes.len := passes.len + 1;
end;

procedure PopPass();
begin
  for i : 0..NumEntries - 1 do
    if i + 1 < passes.len then
      passes.item[i] := passes.item[i + 1];
    end;
  end;
  undefine passes.item[passes.len - 1];
  passes.len := passes.len - 1;
end;

-- Entries and stripes

function Location(t : entry_t) : location_t;
begin
  return entries[t].channel * (RetryLimit + 1) + entries[t].retry;
end;

-- parity channel rotates with the sequence number
function ParityChannel(s : seq_t) : channel_t;
begin
  return s % NumChannels;
end;

function HasAcc(s : seq_t) : boolean;
begin
  return stripes[s].state = S_OPEN | stripes[s].state = S_CLOSED;
end;

-- Page data is one bit, and at most one live page carries a 1. Control
-- never depends on data and parity is linear, so any wrong parity shows
-- in the run that marks one of the pages involved.
function Marked() : boolean;
begin
  return exists t : entry_t do entries[t].state != E_FREE & !isundefined(entries[t].data) & entries[t].data = 1 end
    | exists a : acc_t do accs[a].value = 1 end;
end;

function ReissueReady(c : channel_t) : boolean;
begin
  return reissue[c].len > 0 & !entries[reissue[c].item[0]].waits_pass;
end;

function HasCommand(c : channel_t) : boolean;
begin
  return ReissueReady(c) | !isundefined(new_slot[c]);
end;

function NextCommand(c : channel_t) : entry_t;
begin
  if ReissueReady(c) then
    return reissue[c].item[0];
  end;
  return new_slot[c];
end;

procedure TakeCommand(c : channel_t);
begin
  if ReissueReady(c) then
    PopReissue(c);
  else
    undefine new_slot[c];
  end;
end;

procedure FreeEntry(t : entry_t);
begin
  undefine entries[t];
  entries[t].state := E_FREE;
end;

procedure TryOpen();
begin
  if !isundefined(open_seq) | stripes[next_seq].state != S_FREE then
    return;
  end;
  for a : acc_t do
    if isundefined(accs[a].owner) then
      assert accs[a].value = 0 "accumulator not clear when its stripe opens";
      accs[a].owner := next_seq;
      stripes[next_seq].state := S_OPEN;
      stripes[next_seq].acc := a;
      stripes[next_seq].used := 0;
      open_seq := next_seq;
      next_seq := (next_seq + 1) % NumSeqs;
      return;
    end;
  end;
end;

procedure Close(s : seq_t);
begin
  stripes[s].state := S_CLOSED;
  undefine open_seq;
  PushSeq(closed, s);
  TryOpen();
end;

procedure TakeSlot(t : entry_t; s : seq_t);
var slot : slot_t;
begin
  slot := stripes[s].used;
  stripes[s].member[slot] := t;
  stripes[s].used := stripes[s].used + 1;
  entries[t].seq := s;
  entries[t].slot := slot;
  table[s][slot] := Location(t);
end;

-- Relocation

-- A data page leaves a stripe that is not open by reserving the open
-- stripe's next slot now, so the stripe cannot close without it.
procedure Place(t : entry_t);
var source : seq_t;
begin
  if entries[t].kind = K_PARITY then
    table_parity[entries[t].seq] := Location(t);
  elsif !isundefined(open_seq) & open_seq != entries[t].seq then
    source := entries[t].seq;
    undefine stripes[source].member[entries[t].slot];
    undefine table[source][entries[t].slot];
    TakeSlot(t, open_seq);
    entries[t].waits_pass := true;
    PushPass(t, source);
    if stripes[entries[t].seq].used = DataSlots then
      Close(entries[t].seq);
    end;
  else
    table[entries[t].seq][entries[t].slot] := Location(t);
  end;
  PushReissue(entries[t].channel, t);
  entries[t].state := E_QUEUED;
end;

procedure Relocate(t : entry_t);
begin
  if reissue[entries[t].channel].len < ReissueDepth then
    Place(t);
  else
    entries[t].state := E_PENDING;
  end;
end;

procedure Fail(t : entry_t);
begin
  if entries[t].kind = K_DATA then
    if entries[t].retry = RetryLimit then
      entries[t].state := E_REMOVING;
      PushPass(t, entries[t].seq);
      return;
    end;
    entries[t].retry := entries[t].retry + 1;
  elsif entries[t].retry < RetryLimit then
    entries[t].retry := entries[t].retry + 1;
  else
    entries[t].tried := entries[t].tried + 1;
    if entries[t].tried = NumChannels then
      entries[t].state := E_LOST;
      return;
    end;
    entries[t].channel := (entries[t].channel + 1) % NumChannels;
    entries[t].retry := 0;
  end;
  Relocate(t);
end;

-- Parity page

function Drainable(s : seq_t) : boolean;
begin
  for slot : slot_t do
    if !isundefined(stripes[s].member[slot]) then
      if entries[stripes[s].member[slot]].state != E_VERIFIED then
        return false;
      end;
    end;
  end;
  for i : 0..NumEntries - 1 do
    if i < passes.len then
      if passes.item[i].source = s | entries[passes.item[i].entry].seq = s then
        return false;
      end;
    end;
  end;
  for other : seq_t do
    if stripes[other].state = S_DRAINING then
      return false;
    end;
  end;
  return true;
end;

-- Program and status, channel side

procedure Program(c : channel_t; t : entry_t; fail : boolean; flipped : boolean);
begin
  status[c].full := true;
  status[c].tag := t;
  status[c].fail := fail;
  if fail then
    undefine chan[c];
    chan[c].state := C_IDLE;
  else
    chan[c].state := C_READBACK;
    chan[c].tag := t;
    chan[c].flipped := flipped;
  end;
end;

-- At most MaxFailing pages carry a failure at once, though one page can
-- fail any number of times.
function Failing(t : entry_t) : boolean;
begin
  return entries[t].state != E_FREE
    & (entries[t].retry > 0 | (entries[t].kind = K_PARITY & entries[t].tried > 0));
end;

function MayFail(t : entry_t) : boolean;
var n : 0..NumEntries;
begin
  if Failing(t) then
    return true;
  end;
  n := 0;
  for u : entry_t do
    if Failing(u) then
      n := n + 1;
    end;
  end;
  return n < MaxFailing;
end;

function Outcome(t : entry_t; fail : boolean; flipped : boolean) : boolean;
begin
  return !(fail & flipped) & (!(fail | flipped) | MayFail(t));
end;

startstate
begin
  for t : entry_t do
    FreeEntry(t);
  end;
  for s : seq_t do
    undefine stripes[s];
    stripes[s].state := S_FREE;
  end;
  for a : acc_t do
    undefine accs[a].owner;
    accs[a].value := 0;
  end;
  undefine open_seq;
  next_seq := 0;
  undefine closed;
  closed.len := 0;
  undefine new_slot;
  for c : channel_t do
    undefine reissue[c];
    reissue[c].len := 0;
    undefine chan[c];
    chan[c].state := C_IDLE;
    undefine status[c];
    status[c].full := false;
  end;
  undefine passes;
  passes.len := 0;
  undefine completions;
  completions.len := 0;
  undefine table;
  undefine table_parity;
  TryOpen();
end;

-- Admission

-- Host pages spread over the channels by slot, as firmware stripes them.
function HostChannel() : channel_t;
begin
  return stripes[open_seq].used % NumChannels;
end;

ruleset t : entry_t; d : bit_t; early : boolean do
  rule "admission"
    entries[t].state = E_FREE & !isundefined(open_seq)
    & isundefined(new_slot[HostChannel()]) & passes.len = 0 & (d = 0 | !Marked())
  ==>
  var s : seq_t;
      c : channel_t;
  begin
    c := HostChannel();
    s := open_seq;
    undefine entries[t];
    entries[t].kind := K_DATA;
    entries[t].data := d;
    entries[t].channel := c;
    entries[t].retry := 0;
    entries[t].waits_pass := false;
    TakeSlot(t, s);
    accs[stripes[s].acc].value := accs[stripes[s].acc].value ^ d;

    -- an early wr_last leaves d in the accumulator until its removal pass
    if early then
      entries[t].state := E_REMOVING;
      PushPass(t, s);
    else
      entries[t].state := E_NEW;
      new_slot[c] := t;
    end;

    if stripes[s].used = DataSlots then
      Close(s);
    end;
  end;
end;

-- Command

ruleset c : channel_t; fail : boolean; flipped : boolean do
  rule "data command"
    chan[c].state = C_IDLE & !status[c].full & HasCommand(c)
    & entries[NextCommand(c)].kind = K_DATA & Outcome(NextCommand(c), fail, flipped)
  ==>
  var t : entry_t;
  begin
    t := NextCommand(c);
    TakeCommand(c);
    assert !entries[t].waits_pass "command issued before its pass";
    entries[t].state := E_ISSUED;
    Program(c, t, fail, flipped);
  end;
end;

ruleset c : channel_t do
  rule "parity command"
    chan[c].state = C_IDLE & HasCommand(c) & entries[NextCommand(c)].kind = K_PARITY
  ==>
  var t : entry_t;
  begin
    t := NextCommand(c);
    TakeCommand(c);
    entries[t].state := E_ISSUED;
    chan[c].state := C_PARITY;
    chan[c].tag := t;
  end;
end;

-- The data-path block programs a parity page only once its stream is
-- stored under the parity handle.
ruleset c : channel_t; fail : boolean; flipped : boolean do
  rule "parity program"
    chan[c].state = C_PARITY & !status[c].full
    & !isundefined(entries[chan[c].tag].data) & Outcome(chan[c].tag, fail, flipped)
  ==>
  begin
    Program(c, chan[c].tag, fail, flipped);
  end;
end;

-- Status

ruleset c : channel_t do
  rule "status"
    status[c].full
  ==>
  var t : entry_t;
  begin
    t := status[c].tag;
    if entries[t].state != E_ISSUED | entries[t].channel != c then
      error "status for a page that awaits none";
    end;
    if status[c].fail then
      Fail(t);
    else
      entries[t].state := E_READBACK;
    end;
    undefine status[c];
    status[c].full := false;
  end;
end;

-- Read check

-- A read-back can start before its own pass status has left the status
-- buffer, so it waits for that status instead of being dropped.
ruleset c : channel_t do
  rule "read check"
    chan[c].state = C_READBACK & !(status[c].full & status[c].tag = chan[c].tag)
  ==>
  var t : entry_t;
  begin
    t := chan[c].tag;
    if entries[t].state != E_READBACK | entries[t].channel != c then
      error "read-back for a page that awaits none";
    end;
    if isundefined(entries[t].data) then
      error "read check without buffer data";
    end;
    if chan[c].flipped then
      Fail(t);
    else
      entries[t].state := E_VERIFIED;
    end;
    undefine chan[c];
    chan[c].state := C_IDLE;
  end;
end;

-- Relocation of a parked page

ruleset t : entry_t do
  rule "relocation"
    entries[t].state = E_PENDING & reissue[entries[t].channel].len < ReissueDepth
  ==>
  begin
    Place(t);
  end;
end;

-- Page pass

rule "pass"
  passes.len > 0
==>
var t : entry_t;
    source : seq_t;
begin
  t := passes.item[0].entry;
  source := passes.item[0].source;
  if entries[t].state = E_FREE then
    error "pass reads a handle that was already released";
  end;

  if !HasAcc(source) then
    error "pass out of a stripe that has no accumulator";
  end;
  accs[stripes[source].acc].value := accs[stripes[source].acc].value ^ entries[t].data;

  if entries[t].state = E_REMOVING then
    undefine stripes[source].member[entries[t].slot];
    undefine table[source][entries[t].slot];
    FreeEntry(t);
  else
    if !HasAcc(entries[t].seq) then
      error "pass into a stripe that has no accumulator";
    end;
    accs[stripes[entries[t].seq].acc].value :=
      accs[stripes[entries[t].seq].acc].value ^ entries[t].data;
    entries[t].waits_pass := false;
  end;
  PopPass();
end;

-- Close

-- A page that waits for its removal pass is not a member for a flush.
rule "flush"
  !isundefined(open_seq)
  & exists slot : slot_t do
      !isundefined(stripes[open_seq].member[slot])
      & entries[stripes[open_seq].member[slot]].state != E_REMOVING
    end
==>
begin
  Close(open_seq);
end;

-- Parity page and drain

ruleset p : entry_t do
  rule "parity page"
    closed.len > 0 & entries[p].state = E_FREE
    & isundefined(new_slot[ParityChannel(closed.item[0])]) & Drainable(closed.item[0])
  ==>
  var s : seq_t;
  begin
    s := closed.item[0];
    PopSeq(closed);
    undefine entries[p];
    entries[p].state := E_NEW;
    entries[p].kind := K_PARITY;
    entries[p].seq := s;
    entries[p].channel := ParityChannel(s);
    entries[p].retry := 0;
    entries[p].tried := 0;
    entries[p].waits_pass := false;
    table_parity[s] := Location(p);
    stripes[s].state := S_DRAINING;
    stripes[s].parity := p;
    new_slot[ParityChannel(s)] := p;
  end;
end;

-- The stream waits for the parity command's handshake because the
-- data-path block files the stream under the handle of that command.
ruleset s : seq_t do
  rule "drain"
    stripes[s].state = S_DRAINING & entries[stripes[s].parity].state != E_NEW
  ==>
  var a : acc_t;
      p : entry_t;
  begin
    a := stripes[s].acc;
    p := stripes[s].parity;
    if chan[entries[p].channel].state != C_PARITY | chan[entries[p].channel].tag != p then
      error "parity stream for a page whose command was not taken";
    end;
    entries[p].data := accs[a].value;
    accs[a].value := 0;
    undefine accs[a].owner;
    undefine stripes[s].acc;
    stripes[s].state := S_PARITY;
    TryOpen();
  end;
end;

-- Completion and release

ruleset s : seq_t do
  rule "completion"
    stripes[s].state = S_PARITY & entries[stripes[s].parity].state = E_VERIFIED
  ==>
  var parity : bit_t;
      p : entry_t;
      m : entry_t;
  begin
    parity := 0;
    for slot : slot_t do
      if !isundefined(stripes[s].member[slot]) then
        m := stripes[s].member[slot];
        if entries[m].state != E_VERIFIED then
          error "stripe completes with a member not verified";
        end;
        if table[s][slot] != Location(m) then
          error "member table row is not the member's last location";
        end;
        parity := parity ^ entries[m].data;
      end;
    end;
    p := stripes[s].parity;
    if table_parity[s] != Location(p) then
      error "member table parity row is not the parity page's location";
    end;
    if entries[p].data != parity then
      error "parity page differs from the XOR of its members";
    end;
    PushSeq(completions, s);

    -- handles are released with their entries
    for slot : slot_t do
      if !isundefined(stripes[s].member[slot]) then
        FreeEntry(stripes[s].member[slot]);
      end;
    end;
    FreeEntry(p);
    undefine stripes[s];
    stripes[s].state := S_DONE;
  end;
end;

-- Firmware

rule "completion ack"
  completions.len > 0
==>
var s : seq_t;
begin
  s := completions.item[0];
  undefine table[s];
  undefine table_parity[s];
  PopSeq(completions);
  stripes[s].state := S_FREE;
  TryOpen();
end;

ruleset t : entry_t do
  rule "parity restart"
    entries[t].state = E_LOST
  ==>
  begin
    entries[t].channel := (entries[t].channel + 1) % NumChannels;
    entries[t].retry := 0;
    entries[t].tried := 0;
    Relocate(t);
  end;
end;

-- Ownership

invariant "one open stripe"
  forall s : seq_t do
    stripes[s].state = S_OPEN -> (!isundefined(open_seq) & open_seq = s)
  end
  & (!isundefined(open_seq) -> stripes[open_seq].state = S_OPEN);

invariant "accumulator owned by its stripe"
  forall a : acc_t do
    !isundefined(accs[a].owner) ->
      ((HasAcc(accs[a].owner) | stripes[accs[a].owner].state = S_DRAINING)
       & stripes[accs[a].owner].acc = a)
  end
  & forall s : seq_t do
    (HasAcc(s) | stripes[s].state = S_DRAINING) -> accs[stripes[s].acc].owner = s
  end;

invariant "free accumulator is clear"
  forall a : acc_t do
    isundefined(accs[a].owner) -> accs[a].value = 0
  end;

invariant "slot holds its own entry"
  forall s : seq_t do
    forall slot : slot_t do
      !isundefined(stripes[s].member[slot]) ->
        (entries[stripes[s].member[slot]].state != E_FREE
         & entries[stripes[s].member[slot]].kind = K_DATA
         & entries[stripes[s].member[slot]].seq = s
         & entries[stripes[s].member[slot]].slot = slot)
    end
  end;

invariant "data entry sits in its slot"
  forall t : entry_t do
    (entries[t].state != E_FREE & entries[t].kind = K_DATA) ->
      (!isundefined(stripes[entries[t].seq].member[entries[t].slot])
       & stripes[entries[t].seq].member[entries[t].slot] = t)
  end;

invariant "parity entry belongs to its stripe"
  forall t : entry_t do
    (entries[t].state != E_FREE & entries[t].kind = K_PARITY) ->
      ((stripes[entries[t].seq].state = S_DRAINING | stripes[entries[t].seq].state = S_PARITY)
       & stripes[entries[t].seq].parity = t)
  end;

-- Firmware reads a completed stripe's rows until it acknowledges the
-- record, so no stripe may reopen with that number before then.
invariant "sequence number held until acknowledged"
  forall s : seq_t do
    stripes[s].state = S_DONE ->
      exists i : 0..NumSeqs - 1 do i < completions.len & completions.item[i] = s end
  end
  & forall i : 0..NumSeqs - 1 do
    i < completions.len -> stripes[completions.item[i]].state = S_DONE
  end;

invariant "command slot holds a new command"
  forall c : channel_t do
    !isundefined(new_slot[c]) ->
      (entries[new_slot[c]].state = E_NEW & entries[new_slot[c]].channel = c)
  end;

-- Deadlock

liveness "block can drain to idle"
  forall t : entry_t do entries[t].state = E_FREE end & completions.len = 0;

-- Collisions reached

cover "pass waits to run into a stripe closed by a later page"
  exists i : 0..NumEntries - 1 do
    i < passes.len & entries[passes.item[i].entry].state != E_REMOVING
    & stripes[entries[passes.item[i].entry].seq].state = S_CLOSED
    & entries[passes.item[i].entry].slot = 0
    & stripes[entries[passes.item[i].entry].seq].used = 2
  end;

cover "pass waits to run into a stripe closed by a flush"
  exists i : 0..NumEntries - 1 do
    i < passes.len & entries[passes.item[i].entry].state != E_REMOVING
    & stripes[entries[passes.item[i].entry].seq].state = S_CLOSED
    & stripes[entries[passes.item[i].entry].seq].used = 1
  end;

cover "relocation parked on a full reissue queue"
  exists t : entry_t do entries[t].state = E_PENDING end;

cover "relocation keeps its slot in a closed stripe"
  exists t : entry_t do
    entries[t].state = E_QUEUED & entries[t].kind = K_DATA & !entries[t].waits_pass
    & stripes[entries[t].seq].state = S_CLOSED
  end;

cover "page removed at the retry limit"
  exists t : entry_t do entries[t].state = E_REMOVING & entries[t].retry = RetryLimit end;

cover "page removed after an early wr_last"
  exists t : entry_t do entries[t].state = E_REMOVING & entries[t].retry = 0 end;

cover "parity page moved to the next channel"
  exists t : entry_t do
    entries[t].state = E_ISSUED & entries[t].kind = K_PARITY & entries[t].tried > 0
  end;

cover "parity page lost on every channel"
  exists t : entry_t do entries[t].state = E_LOST end;

cover "read-back waits for its own status"
  exists c : channel_t do
    chan[c].state = C_READBACK & status[c].full & status[c].tag = chan[c].tag
  end;

cover "parity command waits behind a host command"
  closed.len > 0 & Drainable(closed.item[0])
  & !isundefined(new_slot[ParityChannel(closed.item[0])])
  & entries[new_slot[ParityChannel(closed.item[0])]].kind = K_DATA;

cover "stripe waits for an acknowledged sequence number"
  isundefined(open_seq) & stripes[next_seq].state = S_DONE
  & exists a : acc_t do isundefined(accs[a].owner) end;

cover "two closed stripes wait to drain"
  closed.len = 2;

cover "stripe drains with no member left"
  exists s : seq_t do
    stripes[s].state = S_DRAINING
    & forall slot : slot_t do isundefined(stripes[s].member[slot]) end
  end;

cover "tracker full"
  forall t : entry_t do entries[t].state != E_FREE end;
