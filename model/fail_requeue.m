-- Monohull-PVR fail-to-requeue pipeline, cycle by cycle

const
  NumChannels : 2;
  NumTags : 3;
  TagsOnFirst : 2;
  HostBlocks : 2;
  BlocksPerChannel : 8;
  BitsPerWord : 2;
  WordsPerChannel : 4;
  PagesPerBlock : 2;
  FreeDepth : 4;
  StatusDepth : 2;
  ReissueDepth : 1;
  RetryLimit : 2;
  FirstChoices : 2 * TagsOnFirst;
  SecondChoices : 2 * (NumTags - TagsOnFirst);

type
  channel_t : 0..NumChannels - 1;
  tag_t : 0..NumTags - 1;
  block_t : 0..BlocksPerChannel - 1;
  word_t : 0..WordsPerChannel - 1;
  bit_t : 0..BitsPerWord - 1;
  page_t : 0..PagesPerBlock - 1;
  next_page_t : 0..PagesPerBlock;
  retry_t : 0..RetryLimit;
  choice_t : 0..FirstChoices;

  tag_state_t : enum { T_FLIGHT, T_STATUS, T_PIPE, T_PARKED, T_QUEUED, T_DONE };

  tag_rec : record
    state : tag_state_t;
    block : block_t;
    page : page_t;
    retry : retry_t;
  end;

  status_entry : record
    tag : tag_t;
    fail : boolean;
    clean : boolean;
  end;

  status_buffer_t : record
    len : 0..StatusDepth;
    item : array[0..StatusDepth - 1] of status_entry;
  end;

  -- OP_FAIL marks and relocates, OP_LIMIT only marks, OP_RELOCATE only relocates
  op_t : enum { OP_FAIL, OP_LIMIT, OP_RELOCATE };

  stage_rec : record
    valid : boolean;
    op : op_t;
    tag : tag_t;
    channel : channel_t;
    failed : block_t;
    block : block_t;
    page : page_t;
    clean : boolean;
  end;

  free_list_t : record
    len : 0..FreeDepth;
    item : array[0..FreeDepth - 1] of block_t;
  end;

  alloc_rec : record
    current : block_t;
    next_page : next_page_t;
    spare : block_t;
    free : free_list_t;
  end;

  check_rec : record
    valid : boolean;
    channel : channel_t;
    block : block_t;
    good : boolean;
  end;

  reissue_queue_t : record
    len : 0..ReissueDepth;
    item : array[0..ReissueDepth - 1] of tag_t;
  end;

var
  tags : array[tag_t] of tag_rec;
  status : array[channel_t] of status_buffer_t;
  round_robin : channel_t;
  s2 : stage_rec;
  s3 : stage_rec;
  s4 : stage_rec;
  s5 : stage_rec;
  alloc : array[channel_t] of alloc_rec;
  check : check_rec;
  map : array[channel_t] of array[word_t] of array[bit_t] of boolean;
  reissue : array[channel_t] of reissue_queue_t;

  -- checks only
  marked : array[channel_t] of array[block_t] of boolean;
  used : array[channel_t] of array[block_t] of array[page_t] of boolean;

-- Tables

function TagChannel(t : tag_t) : channel_t;
begin
  return (t < TagsOnFirst) ? 0 : 1;
end;

function Word(b : block_t) : word_t;
begin
  return b / BitsPerWord;
end;

function Bit(b : block_t) : bit_t;
begin
  return b % BitsPerWord;
end;

function IsBad(c : channel_t; b : block_t) : boolean;
begin
  return map[c][Word(b)][Bit(b)];
end;

procedure PopStatus(c : channel_t);
begin
  for i : 0..StatusDepth - 1 do
    if i + 1 < status[c].len then
      status[c].item[i] := status[c].item[i + 1];
    end;
  end;
  undefine status[c].item[status[c].len - 1];
  status[c].len := status[c].len - 1;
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

procedure PopFree(c : channel_t);
begin
  for i : 0..FreeDepth - 1 do
    if i + 1 < alloc[c].free.len then
      alloc[c].free.item[i] := alloc[c].free.item[i + 1];
    end;
  end;
  undefine alloc[c].free.item[alloc[c].free.len - 1];
  alloc[c].free.len := alloc[c].free.len - 1;
end;

procedure ClearStage(var s : stage_rec);
begin
  undefine s;
  s.valid := false;
end;

function Relocating(s : stage_rec; c : channel_t) : boolean;
begin
  return s.valid & s.channel = c & s.op != OP_LIMIT & !isundefined(s.block);
end;

function HasLocation(c : channel_t) : boolean;
begin
  return (!isundefined(alloc[c].current) & alloc[c].next_page < PagesPerBlock)
    | !isundefined(alloc[c].spare);
end;

function LocationFor(c : channel_t; failed : block_t) : boolean;
begin
  if !isundefined(alloc[c].current) then
    if alloc[c].current != failed & alloc[c].next_page < PagesPerBlock then
      return true;
    end;
  end;
  return !isundefined(alloc[c].spare);
end;

function FailUnderWay() : boolean;
begin
  return s2.valid | s3.valid | s4.valid | s5.valid
    | exists t : tag_t do
        tags[t].state = T_PARKED
        | (tags[t].state = T_STATUS
           & exists i : 0..StatusDepth - 1 do
               i < status[TagChannel(t)].len
               & status[TagChannel(t)].item[i].tag = t
               & status[TagChannel(t)].item[i].fail
             end)
      end;
end;

-- Choice x on channel c: 0 is no handshake, then pass and fail of each
-- of the channel's tags in turn.
function ChoiceTag(c : channel_t; x : choice_t) : tag_t;
begin
  return ((c = 0) ? 0 : TagsOnFirst) + (x - 1) / 2;
end;

function ChoiceValid(c : channel_t; x : choice_t) : boolean;
begin
  if x = 0 then
    return true;
  end;
  return tags[ChoiceTag(c, x)].state = T_FLIGHT & status[c].len < StatusDepth;
end;

-- A bad block at the head of channel 0's free list is one of the two starts.
ruleset spare_bad : boolean do
  startstate "reset"
  begin
    for t : tag_t do
      undefine tags[t];
      tags[t].state := T_FLIGHT;
      tags[t].block := t % TagsOnFirst;
      tags[t].page := 0;
      tags[t].retry := 0;
    end;
    undefine status;
    for c : channel_t do
      status[c].len := 0;
    end;
    round_robin := 0;
    ClearStage(s2);
    ClearStage(s3);
    ClearStage(s4);
    ClearStage(s5);

    -- blocks from HostBlocks up are for relocation, the first one current
    undefine alloc;
    for c : channel_t do
      alloc[c].current := HostBlocks;
      alloc[c].next_page := 0;
      alloc[c].free.len := 0;
    end;
    for i : 0..FreeDepth - 1 do
      alloc[0].free.item[i] := HostBlocks + 1 + i;
    end;
    alloc[0].free.len := FreeDepth;
    alloc[1].free.item[0] := HostBlocks + 1;
    alloc[1].free.len := 1;
    undefine check;
    check.valid := false;

    for c : channel_t do
      for w : word_t do
        for b : bit_t do
          map[c][w][b] := false;
        end;
      end;
    end;
    if spare_bad then
      map[0][Word(HostBlocks + 1)][Bit(HostBlocks + 1)] := true;
    end;
    undefine reissue;
    for c : channel_t do
      reissue[c].len := 0;
    end;

    for c : channel_t do
      for b : block_t do
        marked[c][b] := false;
        for p : page_t do
          used[c][b][p] := false;
        end;
      end;
    end;
    for t : tag_t do
      used[TagChannel(t)][tags[t].block][0] := true;
    end;
  end;
end;

-- One clock_core cycle. Inputs: a status handshake on each channel
-- (none, or one in-flight tag with pass or fail) and cmd_ready.
ruleset x0 : 0..FirstChoices; x1 : 0..SecondChoices; ready0 : boolean; ready1 : boolean do
  rule "cycle"
    ChoiceValid(0, x0) & ChoiceValid(1, x1)
    & (!ready0 | reissue[0].len > 0) & (!ready1 | reissue[1].len > 0)
  ==>
  var clean : array[channel_t] of boolean;
      busy : boolean;
      ready : array[channel_t] of boolean;
      choice : array[channel_t] of choice_t;
      fails_in : 0..NumChannels;
      credit : 0..ReissueDepth;
      c : channel_t;
      t : tag_t;
      picked : boolean;
      entry : status_entry;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    choice[0] := x0;
    choice[1] := x1;

    -- the uncontended case of the 7-cycle bound, judged at the handshake
    fails_in := 0;
    for k : channel_t do
      if choice[k] != 0 & (choice[k] - 1) % 2 = 1 then
        fails_in := fails_in + 1;
      end;
    end;
    for k : channel_t do
      clean[k] := fails_in = 1 & !FailUnderWay() & reissue[k].len = 0;
      if choice[k] != 0 then
        clean[k] := clean[k] & LocationFor(k, tags[ChoiceTag(k, choice[k])].block);
      end;
    end;

    -- command port
    for k : channel_t do
      if ready[k] & reissue[k].len > 0 then
        tags[reissue[k].item[0]].state := T_FLIGHT;
        PopReissue(k);
      end;
    end;

    -- cycle 5: queue write, or park as relocation pending
    if s5.valid then
      t := s5.tag;
      c := s5.channel;
      if s5.op = OP_FAIL then
        tags[t].retry := tags[t].retry + 1;
      end;
      if s5.op = OP_LIMIT then
        tags[t].state := T_DONE;
      elsif isundefined(s5.block) then
        tags[t].state := T_PARKED;
      else
        if reissue[c].len >= ReissueDepth then
          error "queue write into a full reissue queue";
        end;
        if s5.clean & reissue[c].len != 0 then
          error "uncontended relocation finds its queue occupied";
        end;
        reissue[c].item[reissue[c].len] := t;
        reissue[c].len := reissue[c].len + 1;
        tags[t].state := T_QUEUED;
        tags[t].block := s5.block;
        tags[t].page := s5.page;
      end;
    end;

    -- cycle 4: form the command
    s5 := s4;

    -- cycle 3: the mark-bad write sets one bit through the bit mask, so it
    -- needs no read of the old word
    s4 := s3;
    busy := false;
    if s3.valid & s3.op != OP_RELOCATE then
      c := s3.channel;
      map[c][Word(s3.failed)][Bit(s3.failed)] := true;
      marked[c][s3.failed] := true;
      busy := true;
      if !isundefined(alloc[c].spare) then
        if alloc[c].spare = s3.failed then
          undefine alloc[c].spare;
        end;
      end;
      if check.valid & check.channel = c & check.block = s3.failed then
        undefine check;
        check.valid := false;
      end;
    end;

    -- spare check result, read in the previous idle cycle
    if check.valid then
      c := check.channel;
      if check.good then
        alloc[c].spare := check.block;
      end;
      PopFree(c);
      undefine check;
      check.valid := false;
    end;

    -- spare check read in an idle map cycle
    if !busy then
      for k : channel_t do
        if !check.valid & isundefined(alloc[k].spare) & alloc[k].free.len > 0 then
          check.valid := true;
          check.channel := k;
          check.block := alloc[k].free.item[0];
          check.good := !IsBad(k, alloc[k].free.item[0]);
        end;
      end;
    end;

    -- cycle 2: map address, checked spare and the new location
    ClearStage(s3);
    if s2.valid then
      s3 := s2;
      c := s2.channel;
      undefine s3.block;
      undefine s3.page;
      if s2.op != OP_RELOCATE & !isundefined(alloc[c].current) then
        if alloc[c].current = s2.failed then
          undefine alloc[c].current;
          undefine alloc[c].next_page;
        end;
      end;
      if s2.op != OP_LIMIT then
        credit := ReissueDepth - reissue[c].len;
        if Relocating(s4, c) & credit > 0 then
          credit := credit - 1;
        end;
        if Relocating(s5, c) & credit > 0 then
          credit := credit - 1;
        end;
        if credit > 0 & !isundefined(alloc[c].current) then
          if alloc[c].next_page = PagesPerBlock then
            undefine alloc[c].current;
            undefine alloc[c].next_page;
          end;
        end;
        if credit > 0 & isundefined(alloc[c].current) & !isundefined(alloc[c].spare) then
          alloc[c].current := alloc[c].spare;
          alloc[c].next_page := 0;
          undefine alloc[c].spare;
        end;
        if credit > 0 & !isundefined(alloc[c].current) then
          s3.block := alloc[c].current;
          s3.page := alloc[c].next_page;
          alloc[c].next_page := alloc[c].next_page + 1;
          if used[c][s3.block][s3.page] then
            error "one location given twice";
          end;
          used[c][s3.block][s3.page] := true;
          if IsBad(c, s3.block) then
            error "relocation into a block marked bad";
          end;
        elsif s2.clean then
          error "uncontended fail parks";
        end;
      end;
    end;

    -- cycle 1: round-robin among channels with a fail at the head of
    -- their status buffer, and the tracker read. A pass leaves its buffer
    -- without the arbiter.
    ClearStage(s2);
    picked := false;
    for step : 1..NumChannels do
      c := (round_robin + step) % NumChannels;
      if status[c].len > 0 then
        entry := status[c].item[0];
        if !entry.fail then
          tags[entry.tag].state := T_DONE;
          PopStatus(c);
        elsif !picked then
          picked := true;
          round_robin := c;
          s2.valid := true;
          s2.op := (tags[entry.tag].retry = RetryLimit) ? OP_LIMIT : OP_FAIL;
          s2.tag := entry.tag;
          s2.channel := c;
          s2.failed := tags[entry.tag].block;
          s2.clean := entry.clean;
          tags[entry.tag].state := T_PIPE;
          PopStatus(c);
        end;
      end;
    end;
    for k : channel_t do
      for i : 0..StatusDepth - 1 do
        if i < status[k].len then
          if status[k].item[i].clean then
            error "uncontended fail waits at the arbiter";
          end;
        end;
      end;
    end;

    -- a parked page goes back in when its channel has room and a location
    if !picked then
      for u : tag_t do
        c := TagChannel(u);
        if !s2.valid & tags[u].state = T_PARKED
           & reissue[c].len + (Relocating(s4, c) ? 1 : 0) + (Relocating(s5, c) ? 1 : 0)
             + (Relocating(s3, c) ? 1 : 0) < ReissueDepth
           & HasLocation(c) then
          s2.valid := true;
          s2.op := OP_RELOCATE;
          s2.tag := u;
          s2.channel := c;
          s2.failed := tags[u].block;
          s2.clean := false;
          tags[u].state := T_PIPE;
        end;
      end;
    end;

    -- cycle 0: status handshakes into the status buffers
    for k : channel_t do
      if choice[k] != 0 then
        t := ChoiceTag(k, choice[k]);
        status[k].item[status[k].len].tag := t;
        status[k].item[status[k].len].fail := (choice[k] - 1) % 2 = 1;
        status[k].item[status[k].len].clean := (choice[k] - 1) % 2 = 1 & clean[k];
        status[k].len := status[k].len + 1;
        tags[t].state := T_STATUS;
      end;
    end;
  end;
end;

-- Checks

invariant "marked block stays bad"
  forall c : channel_t do
    forall b : block_t do
      marked[c][b] -> IsBad(c, b)
    end
  end;

invariant "one relocation per fail"
  forall t : tag_t do
    (tags[t].state = T_PIPE) =
      ((s2.valid & s2.tag = t) | (s3.valid & s3.tag = t)
       | (s4.valid & s4.tag = t) | (s5.valid & s5.tag = t))
  end
  & forall t : tag_t do
    (tags[t].state = T_QUEUED) =
      exists i : 0..ReissueDepth - 1 do
        i < reissue[TagChannel(t)].len & reissue[TagChannel(t)].item[i] = t
      end
  end;

liveness "every fail reaches its queue"
  forall t : tag_t do
    tags[t].state = T_FLIGHT | tags[t].state = T_QUEUED | tags[t].state = T_DONE
  end;

-- Collisions reached

cover "two fails in one map word a cycle apart"
  s3.valid & s4.valid & s3.op != OP_RELOCATE & s4.op != OP_RELOCATE
  & s3.channel = s4.channel & Word(s3.failed) = Word(s4.failed)
  & s3.failed != s4.failed;

cover "fails on both channels at the arbiter"
  status[0].len > 0 & status[1].len > 0
  & status[0].item[0].fail & status[1].item[0].fail;

cover "relocation parked"
  exists t : tag_t do tags[t].state = T_PARKED end;

cover "parked page relocated"
  s2.valid & s2.op = OP_RELOCATE;

cover "bad spare dropped"
  check.valid & !check.good;

cover "relocated page fails in its new block"
  s3.valid & s3.op != OP_RELOCATE & s3.failed >= HostBlocks;

cover "page at the retry limit marks its block"
  s3.valid & s3.op = OP_LIMIT;

cover "uncontended fail reaches its queue"
  s5.valid & s5.clean;

cover "queued command points at a block marked bad since"
  exists t : tag_t do
    tags[t].state = T_QUEUED & IsBad(TagChannel(t), tags[t].block)
  end;
