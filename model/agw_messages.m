-- Three tags, two keys in one bucket and one PRQ slot, a two-entry hub queue, a
-- one-entry learn queue and one deferred reply. The slice executes each
-- operation at its grant and returns the result two cycles later, instead of
-- the chip's eleven cycles. Parsing, the header buffer and the sideband
-- file take no cycles, and a reply or flood packet leaves in one transfer
-- instead of two beats, though a flood still takes two cycles of its stream. A
-- miss enters the PRQ in the cycle its flood leaves, one cycle earlier than in
-- the chip. A waiting miss is flagged by an install of its own key, since the
-- signature is the key here, and the PRQ's first-stage compare is left to the
-- testbench. Entries carry no data, configuration reads are left out because
-- they take the lookup path, and counters are not kept. A learn record arrives
-- in the same cycle as a trap request only when that request is a lookup.
--
-- The install log has one entry instead of 64, or two in a run without learn
-- records, so that a flag goes stale after one or two other flagging installs.
-- It is kept newest first instead of as a ring with a write pointer. An entry is
-- written in the cycle of its install's result and read as its request leaves,
-- so the read at head load, the held record and the forwarding from the
-- install's registers are left out. A second flag always carries the key of the
-- first here, so it needs no mark, and the second lookup after a record of
-- another key is not reached.

const
  TAGS : 3;
  KEYS : 2;
  HUB_SLOTS : 2;
  LEARN_SLOTS : 1;
  RESULT_DELAY : 2;
  LOG_SLOTS : 1;
  DEFERRED_SLOTS : 1;
  WRITE_SLOTS : 2;
  MISS_IDS : 4;

  -- cycles from the start of a slot read to its compare
  READ_CYCLES : 3;

  -- false for the four-tag runs, which leave the learn port idle
  LEARN_TRAFFIC : true;

  -- quiet cycles within which all work must drain
  DRAIN_CYCLES : 32;

  -- deliberate faults for the failing runs
  BUG_NO_CANCEL : false;
  BUG_NO_WRITE_MATCH : false;
  BUG_LOOKUP_PASSES_CONFIG : false;
  BUG_HOLD_WITHOUT_ROOM : false;
  BUG_NO_LOG_ANSWER : false;
  BUG_NO_STALE_LOOKUP : false;

type
  Tag : scalarset(TAGS);
  Key : scalarset(KEYS);
  MissId : scalarset(MISS_IDS);
  LogPlace : 0..LOG_SLOTS-1;
  Frame : 0..3;

  Request : enum { REQ_NONE, REQ_LOOKUP, REQ_WRITE, REQ_DELETE };
  TagState : enum { TAG_FREE, TAG_QUEUED, TAG_HUB, TAG_GRANTED, TAG_REPLY, TAG_FLOOD };
  Response : enum { RSP_NONE, RSP_LOOKUP, RSP_CONFIG, RSP_LEARN };

  TagEntry : record
    state : TagState;
    request : Request;
    key : Key;
    ahead : array[Tag] of boolean;
    expected : boolean;
    -- a miss that waits to leave
    flagged : boolean;
    place : LogPlace;
    stale : boolean;
    checking : boolean;
    answered : boolean;
    -- ghost: its key installed while it waited, flagging installs of other keys
    -- since then, and a delete of its key since then
    installed : boolean;
    age : 0..LOG_SLOTS;
    removed : boolean;
  end;

  TagQueue : record
    count : 0..TAGS;
    entry : array[0..TAGS-1] of Tag;
  end;

  HubQueue : record
    count : 0..HUB_SLOTS;
    entry : array[0..HUB_SLOTS-1] of Tag;
  end;

  LearnQueue : record
    count : 0..LEARN_SLOTS;
    entry : array[0..LEARN_SLOTS-1] of Key;
  end;

  -- results and notifications on their way from the slice to rsp
  Message : record
    kind : Response;
    tag : Tag;
    key : Key;
    hit : boolean;
    installs : boolean;
  end;

  Descriptor : record
    key : Key;
    id : MissId;
  end;

  WriteQueue : record
    count : 0..WRITE_SLOTS;
    entry : array[0..WRITE_SLOTS-1] of Descriptor;
  end;

  SlotRead : record
    active : boolean;
    cycle : 0..READ_CYCLES;
    key : Key;
    data : Descriptor;
    cancel : boolean;
    owner : MissId;
  end;

  Inputs : record
    request : Request;
    request_key : Key;
    learn : boolean;
    learn_key : Key;
    reply_ready : boolean;
    flood_ready : boolean;
  end;

  MissRecord : record
    key : Key;
    installed : boolean;
    answered : boolean;
  end;

var
  frame : Frame;
  quiet : 0..DRAIN_CYCLES;

  -- request partition
  tags : array[Tag] of TagEntry;
  outbound : TagQueue;
  trap_gap : boolean;
  replies : TagQueue;
  floods : TagQueue;
  flood_second : boolean;

  -- boundary registers
  link_valid : boolean;
  link_tag : Tag;
  hold_output : boolean;
  lkp_hold : boolean;
  learn_ready : boolean;
  learn_port_valid : boolean;
  learn_port_key : Key;

  -- hub and slice
  hub : HubQueue;
  learns : LearnQueue;
  present : array[Key] of boolean;
  results : array[0..RESULT_DELAY-1] of Message;

  -- pending-resolve queue, one slot
  slot_valid : boolean;
  slot_signature : Key;
  slot_macro : Descriptor;
  writes : WriteQueue;
  slot_read : SlotRead;
  deferred : 0..DEFERRED_SLOTS;

  -- install log, newest entry first
  log_key : array[LogPlace] of Key;

  -- ownership of the slot
  owner : MissId;
  misses : array[MissId] of MissRecord;

-- queue helpers

procedure push_tag(var q : TagQueue; t : Tag);
begin
  assert q.count < TAGS "tag queue overflow";
  q.entry[q.count] := t;
  q.count := q.count + 1;
end;

procedure pop_tag(var q : TagQueue);
begin
  for i : 0..TAGS-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure free_tag(t : Tag);
begin
  undefine tags[t];
  tags[t].state := TAG_FREE;
  for u : Tag do
    tags[t].ahead[u] := false;
  endfor;
  tags[t].flagged := false;
  tags[t].stale := false;
  tags[t].checking := false;
  tags[t].answered := false;
  tags[t].installed := false;
  tags[t].age := 0;
  tags[t].removed := false;
end;

procedure push_front(var q : TagQueue; t : Tag);
begin
  assert q.count < TAGS "tag queue overflow";
  for i : 0..TAGS-2 do
    if TAGS - 1 - i <= q.count & TAGS - 1 - i > 0 then
      q.entry[TAGS - 1 - i] := q.entry[TAGS - 2 - i];
    endif;
  endfor;
  q.entry[0] := t;
  q.count := q.count + 1;
end;

function is_config(t : Tag) : boolean;
begin
  return tags[t].request = REQ_WRITE | tags[t].request = REQ_DELETE;
end;

-- misses that an install can flag
function waiting(t : Tag) : boolean;
begin
  return (tags[t].state = TAG_FLOOD | tags[t].checking) & !tags[t].answered;
end;

function relook(t : Tag) : boolean;
begin
  return tags[t].flagged & tags[t].stale & !BUG_NO_STALE_LOOKUP;
end;

function referenced(i : MissId) : boolean;
begin
  if !isundefined(owner) then
    if owner = i then return true; endif;
  endif;
  if !isundefined(slot_macro.id) then
    if slot_macro.id = i then return true; endif;
  endif;
  for w : 0..WRITE_SLOTS-1 do
    if w < writes.count then
      if writes.entry[w].id = i then return true; endif;
    endif;
  endfor;
  if slot_read.active then
    if !isundefined(slot_read.data.id) then
      if slot_read.data.id = i then return true; endif;
    endif;
    if !isundefined(slot_read.owner) then
      if slot_read.owner = i then return true; endif;
    endif;
  endif;
  return false;
end;

-- lookups and configuration updates in trap-stream order

procedure grant_check(t : Tag);
begin
  for u : Tag do
    if tags[t].ahead[u] then
      assert tags[u].state = TAG_GRANTED | tags[u].state = TAG_REPLY | tags[u].state = TAG_FLOOD
        "operation granted ahead of an earlier one on the trap stream";
    endif;
  endfor;
  for u : Tag do
    tags[u].ahead[t] := false;
  endfor;
end;

procedure execute(kind : Response; k : Key; request : Request);
var m : Message;
begin
  undefine m;
  m.kind := kind;
  m.key := k;

  if request = REQ_LOOKUP then
    m.hit := present[k];
  else
    m.installs := request = REQ_WRITE;
    present[k] := request = REQ_WRITE;
  endif;

  assert results[0].kind = RSP_NONE "two grants in one cycle";
  results[0] := m;
end;

-- one clock cycle

procedure clock(input : Inputs);
var m : Message;
    t : Tag;
    head : Tag;
    miss_now : boolean;
    read_now : boolean;
    compare_now : boolean;
    match : boolean;
    cancel : boolean;
    id : MissId;
    miss_key : Key;
    found : boolean;
    logged : boolean;
    replied : boolean;
    flagging : boolean;
    hub_free : 0..HUB_SLOTS;
    learn_free : 0..LEARN_SLOTS;
    accepted : boolean;
begin
  -- response at the request partition
  m := results[RESULT_DELAY - 1];
  for s : 0..RESULT_DELAY-1 do
    if s > 0 then
      results[RESULT_DELAY - s] := results[RESULT_DELAY - s - 1];
    endif;
  endfor;
  undefine results[0];
  results[0].kind := RSP_NONE;

  -- a stale head looks its key up again, ahead of the operation queue
  if floods.count > 0 then
    t := floods.entry[0];
    if tags[t].state = TAG_FLOOD & relook(t) then
      cover "stale miss looks its key up again" true;
      tags[t].flagged := false;
      undefine tags[t].place;
      tags[t].stale := false;
      tags[t].checking := true;
      tags[t].state := TAG_QUEUED;
      for u : Tag do
        tags[t].ahead[u] := false;
      endfor;
      push_front(outbound, t);
    endif;
  endif;

  -- flood stream, a packet in two cycles
  miss_now := false;
  if flood_second then
    flood_second := false;
  elsif input.flood_ready & floods.count > 0 then
    t := floods.entry[0];
    if tags[t].state = TAG_FLOOD & !relook(t) then
      logged := false;
      if tags[t].flagged & !tags[t].stale & !BUG_NO_LOG_ANSWER then
        logged := log_key[tags[t].place] = tags[t].key;
      endif;
      replied := logged | tags[t].answered;

      -- A delete after the install keeps the reply from the log. A stale miss looks
      -- its key up again, so only a key still installed owes it a reply.
      if tags[t].installed & tags[t].age < LOG_SLOTS then
        assert replied "a miss whose key was installed while it waited leaves without its deferred reply";
      endif;
      if tags[t].installed & !tags[t].removed then
        assert replied "a miss whose key stayed installed while it waited leaves without its deferred reply";
      endif;
      assert !replied | tags[t].installed "deferred reply for a miss whose key was not installed while it waited";

      -- reply from the log or the second lookup, else into the PRQ
      flood_second := true;
      if replied then
        cover "deferred reply from the install log" logged;
        cover "deferred reply from the install log after a delete of its key" logged & tags[t].removed;
        cover "deferred reply from a second lookup" tags[t].answered;
        cover "deferred reply from a second lookup dropped on a full queue" tags[t].answered & deferred = DEFERRED_SLOTS;
        if deferred < DEFERRED_SLOTS then
          deferred := deferred + 1;
        endif;
      else
        miss_now := true;
        miss_key := tags[t].key;
      endif;
      free_tag(t);
      pop_tag(floods);
    endif;
  endif;

  read_now := false;
  if m.kind = RSP_LOOKUP then
    t := m.tag;
    if tags[t].state != TAG_GRANTED | tags[t].request != REQ_LOOKUP then
      error "lookup result for a tag that is not waiting for one";
    endif;
    assert m.hit = tags[t].expected "lookup result differs from the updates granted before it";
    if tags[t].checking then
      -- second lookup: the miss is still at the head of the flood queue
      tags[t].checking := false;
      tags[t].state := TAG_FLOOD;
      tags[t].answered := m.hit;
      cover "second lookup misses" !m.hit;
      -- three tags without learn records have no tag left for the install and delete
      cover "second lookup misses a key installed on its way"
        !m.hit & tags[t].flagged | TAGS = 3 & !LEARN_TRAFFIC;

      -- Every install whose result came before this one executed before the
      -- lookup, so the lookup decides for them and the flag is cleared.
      tags[t].flagged := false;
      undefine tags[t].place;
      tags[t].stale := false;
      if !m.hit then
        tags[t].installed := false;
        tags[t].age := 0;
        tags[t].removed := false;
      endif;
    elsif m.hit then
      tags[t].state := TAG_REPLY;
      push_tag(replies, t);
    else
      tags[t].state := TAG_FLOOD;
      push_tag(floods, t);
    endif;
  elsif m.kind = RSP_CONFIG then
    t := m.tag;
    if tags[t].state != TAG_GRANTED | !is_config(t) then
      error "configuration result for a tag that is not waiting for one";
    endif;
    tags[t].state := TAG_REPLY;
    push_tag(replies, t);
  endif;

  -- miss: valid and signature now, descriptor write queued
  if miss_now then
    found := false;
    for i : MissId do
      if !found & !referenced(i) then
        found := true;
        id := i;
      endif;
    endfor;
    assert found "no free miss identifier";
    cover "miss evicts a valid slot" slot_valid;
    misses[id].key := miss_key;
    misses[id].installed := false;
    misses[id].answered := false;
    owner := id;
    slot_valid := true;
    slot_signature := miss_key;
    assert writes.count < WRITE_SLOTS "descriptor write queue overflow";
    writes.entry[writes.count].key := miss_key;
    writes.entry[writes.count].id := id;
    writes.count := writes.count + 1;
  endif;

  -- flags of the misses that wait to leave, one log entry for each flagging install
  if m.kind = RSP_CONFIG | m.kind = RSP_LEARN then
    flagging := false;
    for u : Tag do
      if waiting(u) & tags[u].key = m.key then
        flagging := m.installs;
      endif;
    endfor;

    -- The log is shifted rather than written at a pointer, so a place counts
    -- the flagging installs since its own and the ring's phase adds no states.
    if flagging then
      for i : LogPlace do
        if i < LOG_SLOTS - 1 then
          if isundefined(log_key[LOG_SLOTS - 2 - i]) then
            undefine log_key[LOG_SLOTS - 1 - i];
          else
            log_key[LOG_SLOTS - 1 - i] := log_key[LOG_SLOTS - 2 - i];
          endif;
        endif;
      endfor;
      log_key[0] := m.key;
    endif;

    for u : Tag do
      if waiting(u) then
        if tags[u].key = m.key & m.installs then
          cover "waiting miss flagged a second time" tags[u].flagged;
          cover "install while a second lookup is on its way" tags[u].checking;
          tags[u].flagged := true;
          tags[u].place := 0;
          tags[u].stale := false;
          tags[u].installed := true;
          tags[u].age := 0;
          tags[u].removed := false;
        elsif tags[u].key = m.key then
          tags[u].removed := tags[u].installed;
        elsif flagging then
          if tags[u].flagged & !tags[u].stale then
            if tags[u].place = LOG_SLOTS - 1 then
              tags[u].stale := true;
              undefine tags[u].place;
            else
              tags[u].place := tags[u].place + 1;
            endif;
          endif;
          if tags[u].installed & tags[u].age < LOG_SLOTS then
            tags[u].age := tags[u].age + 1;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- ghost: misses in the PRQ now wait for an install that followed them
  if (m.kind = RSP_CONFIG | m.kind = RSP_LEARN) & m.installs then
    for i : MissId do
      if !isundefined(misses[i].key) then
        if misses[i].key = m.key then
          misses[i].installed := true;
        endif;
      endif;
    endfor;
  endif;

  -- slot read of an install notification, only while the slot holds a miss of its key
  if (m.kind = RSP_CONFIG | m.kind = RSP_LEARN) & m.installs & slot_valid then
    if slot_signature = m.key then
      assert !slot_read.active "slot read started while another is in flight";
      read_now := true;
    endif;
  endif;

  -- compare of the slot read in flight
  compare_now := slot_read.active & slot_read.cycle = READ_CYCLES;
  if compare_now then
    cancel := slot_read.cancel | miss_now;
    if BUG_NO_CANCEL then
      cancel := false;
    endif;

    match := false;
    if !isundefined(slot_read.data.key) then
      match := slot_read.data.key = slot_read.key;
    endif;

    if misses[slot_read.owner].key = slot_read.key then
      assert match & slot_read.data.id = slot_read.owner
        "slot read missed the descriptor of the newest miss";
    endif;

    cover "miss in the compare cycle of a slot read" miss_now | !LEARN_TRAFFIC;
    cover "matched slot read cancelled by a newer miss" match & cancel;

    if match then
      id := slot_read.data.id;
      assert misses[id].installed "deferred reply for a key not installed after its miss";
      assert !misses[id].answered "second deferred reply for one miss";
      misses[id].answered := true;
      cover "deferred reply dropped on a full queue" deferred = DEFERRED_SLOTS;
      if deferred < DEFERRED_SLOTS then
        deferred := deferred + 1;
      endif;
      if !cancel then
        assert owner = id "valid cleared under a newer miss";
        slot_valid := false;
        undefine slot_signature;
      endif;
    endif;
    undefine slot_read;
    slot_read.active := false;
  elsif slot_read.active then
    if miss_now then
      slot_read.cancel := true;
    endif;
    slot_read.cycle := slot_read.cycle + 1;
  endif;

  -- PRQ macro: a slot read has the port, else the oldest descriptor write
  if read_now then
    slot_read.active := true;
    slot_read.cycle := 1;
    slot_read.key := m.key;
    slot_read.cancel := false;
    slot_read.owner := owner;
    cover "slot read matched against a pending descriptor write" writes.count > 0;
    if writes.count > 0 & !BUG_NO_WRITE_MATCH then
      slot_read.data := writes.entry[writes.count - 1];
    else
      slot_read.data := slot_macro;
    endif;
  elsif writes.count > 0 & !(miss_now & writes.count = 1) then
    slot_macro := writes.entry[0];
    for w : 0..WRITE_SLOTS-2 do
      writes.entry[w] := writes.entry[w + 1];
    endfor;
    writes.count := writes.count - 1;
    undefine writes.entry[writes.count];
  endif;

  -- reply stream: immediate replies first, deferred replies in free transfers
  if input.reply_ready then
    if replies.count > 0 then
      free_tag(replies.entry[0]);
      pop_tag(replies);
    elsif deferred > 0 then
      deferred := deferred - 1;
    endif;
  endif;


  -- grant in the slot of this cycle
  if hub.count > 0 then
    head := hub.entry[0];
    if (frame = 0 | frame = 2) & BUG_LOOKUP_PASSES_CONFIG then
      for i : 0..HUB_SLOTS-1 do
        if i < hub.count then
          if tags[hub.entry[i]].request = REQ_LOOKUP & tags[head].request != REQ_LOOKUP then
            head := hub.entry[i];
          endif;
        endif;
      endfor;
    endif;
  endif;
  cover "lookup waits behind a configuration update" hub.count = 2 & (frame = 0 | frame = 2)
    & is_config(hub.entry[0]) & !is_config(hub.entry[1]);
  if hub.count > 0 & (frame = 0 | frame = 2) & tags[head].request = REQ_LOOKUP then
    grant_check(head);
    tags[head].state := TAG_GRANTED;
    tags[head].expected := present[tags[head].key];
    execute(RSP_LOOKUP, tags[head].key, REQ_LOOKUP);
    results[0].tag := head;
    found := false;
    for i : 0..HUB_SLOTS-1 do
      if i < hub.count then
        if hub.entry[i] = head then
          found := true;
        endif;
        if found & i + 1 < hub.count then
          hub.entry[i] := hub.entry[i + 1];
        endif;
      endif;
    endfor;
    hub.count := hub.count - 1;
    undefine hub.entry[hub.count];
  elsif hub.count > 0 & frame = 1 & is_config(hub.entry[0]) then
    head := hub.entry[0];
    grant_check(head);
    tags[head].state := TAG_GRANTED;
    execute(RSP_CONFIG, tags[head].key, tags[head].request);
    results[0].tag := head;
    for i : 0..HUB_SLOTS-2 do
      if i + 1 < hub.count then
        hub.entry[i] := hub.entry[i + 1];
      endif;
    endfor;
    hub.count := hub.count - 1;
    undefine hub.entry[hub.count];
  elsif frame = 1 & learns.count > 0 then
    execute(RSP_LEARN, learns.entry[0], REQ_WRITE);
    for i : 0..LEARN_SLOTS-1 do
      if i + 1 < learns.count then
        learns.entry[i] := learns.entry[i + 1];
      endif;
    endfor;
    learns.count := learns.count - 1;
    undefine learns.entry[learns.count];
  endif;

  -- boundary from the request partition to the hub
  if link_valid then
    if hub.count = HUB_SLOTS then
      error "operation reached a full hub queue";
    endif;
    hub.entry[hub.count] := link_tag;
    hub.count := hub.count + 1;
    tags[link_tag].state := TAG_HUB;
  endif;
  link_valid := false;
  undefine link_tag;
  cover "operation stopped by lkp_hold" lkp_hold & outbound.count > 0;
  if !lkp_hold & outbound.count > 0 then
    link_valid := true;
    link_tag := outbound.entry[0];
    pop_tag(outbound);
  endif;

  -- learn port register and learn queue
  if learn_port_valid then
    if learns.count = LEARN_SLOTS then
      error "learn record reached a full learn queue";
    endif;
    learns.entry[learns.count] := learn_port_key;
    learns.count := learns.count + 1;
  endif;
  learn_port_valid := false;
  undefine learn_port_key;
  if input.learn then
    assert learn_ready "learn record taken while learn_ready is low";
    learn_port_valid := true;
    learn_port_key := input.learn_key;
  endif;

  -- trap ingress, one request every two cycles while a tag is free
  accepted := false;
  if input.request != REQ_NONE then
    found := false;
    for u : Tag do
      if !found & tags[u].state = TAG_FREE then
        found := true;
        t := u;
      endif;
    endfor;
    assert found & !trap_gap "request taken without a free tag";
    tags[t].state := TAG_QUEUED;
    tags[t].request := input.request;
    tags[t].key := input.request_key;
    for u : Tag do
      tags[t].ahead[u] := tags[u].state = TAG_QUEUED & u != t | tags[u].state = TAG_HUB;
    endfor;
    push_tag(outbound, t);
    accepted := true;
  endif;
  trap_gap := accepted;
  cover "every tag in use" forall u : Tag do tags[u].state != TAG_FREE endforall;
  cover "learn_ready low with a record waiting" !LEARN_TRAFFIC | !learn_ready & learns.count > 0;

  -- lkp_hold crosses the hub output and request partition input registers, so the
  -- queue keeps room for the operation on the link and the one sent meanwhile
  lkp_hold := hold_output;
  hub_free := HUB_SLOTS - hub.count;
  if BUG_HOLD_WITHOUT_ROOM then
    hold_output := hub_free <= (link_valid ? 1 : 0);
  else
    hold_output := hub_free <= (link_valid ? 1 : 0) + 1;
  endif;
  learn_free := LEARN_SLOTS - learns.count;
  learn_ready := learn_free > (learn_port_valid ? 1 : 0);

  -- unreferenced miss identifiers and log entries are idle
  for i : MissId do
    if !referenced(i) then
      undefine misses[i];
    endif;
  endfor;
  for p : LogPlace do
    if !exists u : Tag do tags[u].flagged & !tags[u].stale & tags[u].place = p endexists then
      undefine log_key[p];
    endif;
  endfor;

  frame := (frame + 1) % 4;
end;

function drained() : boolean;
begin
  return (forall u : Tag do tags[u].state = TAG_FREE endforall)
    & learns.count = 0 & !learn_port_valid & !slot_read.active & !flood_second
    & writes.count = 0 & deferred = 0
    & (forall s : 0..RESULT_DELAY-1 do results[s].kind = RSP_NONE endforall);
end;

startstate "reset"
begin
  frame := 0;
  quiet := 0;
  for u : Tag do
    free_tag(u);
  endfor;
  undefine outbound;
  outbound.count := 0;
  undefine replies;
  replies.count := 0;
  undefine floods;
  floods.count := 0;
  flood_second := false;
  trap_gap := false;

  link_valid := false;
  undefine link_tag;
  hold_output := false;
  lkp_hold := false;
  learn_ready := true;
  learn_port_valid := false;
  undefine learn_port_key;

  undefine hub;
  hub.count := 0;
  undefine learns;
  learns.count := 0;
  for k : Key do
    present[k] := false;
  endfor;
  for s : 0..RESULT_DELAY-1 do
    undefine results[s];
    results[s].kind := RSP_NONE;
  endfor;

  slot_valid := false;
  undefine slot_signature;
  undefine slot_macro;
  undefine writes;
  writes.count := 0;
  undefine slot_read;
  slot_read.active := false;
  deferred := 0;
  undefine log_key;
  undefine owner;
  undefine misses;
end;

-- inputs of one cycle

function trap_open() : boolean;
begin
  return !trap_gap & exists u : Tag do tags[u].state = TAG_FREE endexists;
end;

procedure cycle(input : Inputs);
begin
  if input.request = REQ_NONE & !input.learn & input.reply_ready & input.flood_ready then
    if quiet < DRAIN_CYCLES then
      quiet := quiet + 1;
    endif;
  else
    quiet := 0;
  endif;
  clock(input);
end;

ruleset reply_ready : boolean; flood_ready : boolean do

  rule "no input"
    true
  ==>
  var input : Inputs;
  begin
    undefine input;
    input.request := REQ_NONE;
    input.learn := false;
    input.reply_ready := reply_ready;
    input.flood_ready := flood_ready;
    cycle(input);
  end;

  ruleset request : Request; request_key : Key do
    rule "trap request"
      request != REQ_NONE & trap_open()
    ==>
    var input : Inputs;
    begin
      undefine input;
      input.request := request;
      input.request_key := request_key;
      input.learn := false;
      input.reply_ready := reply_ready;
      input.flood_ready := flood_ready;
      cycle(input);
    end;
  end;

  ruleset learn_key : Key do
    rule "learn record"
      LEARN_TRAFFIC & learn_ready
    ==>
    var input : Inputs;
    begin
      undefine input;
      input.request := REQ_NONE;
      input.learn := true;
      input.learn_key := learn_key;
      input.reply_ready := reply_ready;
      input.flood_ready := flood_ready;
      cycle(input);
    end;
  end;

  ruleset request_key : Key; learn_key : Key do
    rule "lookup and learn record"
      trap_open() & LEARN_TRAFFIC & learn_ready
    ==>
    var input : Inputs;
    begin
      input.request := REQ_LOOKUP;
      input.request_key := request_key;
      input.learn := true;
      input.learn_key := learn_key;
      input.reply_ready := reply_ready;
      input.flood_ready := flood_ready;
      cycle(input);
    end;
  end;

end;

invariant "valid and signature belong to the newest miss"
  slot_valid -> (!isundefined(owner) & misses[owner].key = slot_signature & !misses[owner].answered);

-- no cycle of waits: with the inputs quiet and every ready high, all work drains
invariant "every operation drains"
  quiet = DRAIN_CYCLES -> drained();
