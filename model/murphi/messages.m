const
  SOURCE_COUNT: 2;
  ENTRY_COUNT: 2;
  EPOCH_COUNT: 3;
  PENDING_COUNT: 2;
  HISTORY_COUNT: 3;

type
  source_t: 0..SOURCE_COUNT-1;
  class_t: enum { P, NP, CPL };
  entry_t: 0..ENTRY_COUNT-1;
  entry_count_t: 0..ENTRY_COUNT;
  epoch_t: 0..EPOCH_COUNT-1;
  order_t: enum { strict, relaxed, id_based };
  bytes_t: 0..2;
  credit_t: 0..1;
  tag_t: 0..1;
  requester_t: 0..1;
  pending_t: 0..PENDING_COUNT-1;

  identity_t: record
    source: source_t;
    tag: tag_t;
  end;

  message_t: record
    class: class_t;
    identity: identity_t;
    requester: requester_t;
    order: order_t;
    bytes: bytes_t;
    crossing: boolean;
    entry: entry_t;
    generation: epoch_t;
    expired: boolean;
  end;

  slot_t: record
    full: boolean;
    behind_posted: boolean;
    message: message_t;
  end;

  egress_t: record
    full: boolean;
    arrived: boolean;
    message: message_t;
  end;

  request_t: record
    identity: identity_t;
    tracked: boolean;
    entry: entry_t;
    generation: epoch_t;
    remaining: bytes_t;
    expired: boolean;
  end;

  tracker_entry_t: record
    valid: boolean;
    generation: epoch_t;
    owner: identity_t;
    remaining: bytes_t;
  end;

var
  -- hosts
  next_tag: array [source_t] of tag_t;

  -- ingress header queues
  slot: array [source_t] of array [class_t] of slot_t;
  history: array [source_t] of array [0..HISTORY_COUNT-1] of class_t;
  history_count: array [source_t] of 0..HISTORY_COUNT;

  -- switch state of the destination
  link_seen: boolean;
  link_credit: array [class_t] of credit_t;
  entry_credits: entry_count_t;

  -- granted word on its way to the egress
  egress: egress_t;

  -- link partner of the destination
  device_ready: boolean;
  device_outstanding: array [class_t] of credit_t;
  pending: array [pending_t] of request_t;
  pending_count: 0..PENDING_COUNT;

  -- tracker of the destination
  entries: array [entry_t] of tracker_entry_t;
  epoch: epoch_t;

function age(generation: epoch_t): epoch_t;
begin
  return (epoch + EPOCH_COUNT - generation) % EPOCH_COUNT;
end;

function same_identity(a: identity_t; b: identity_t): boolean;
begin
  return a.source = b.source & a.tag = b.tag;
end;

function exempt(s: source_t; c: class_t): boolean;
begin
  if slot[s][c].message.order = relaxed then
    return true;
  end;
  if slot[s][c].message.order = id_based then
    return slot[s][c].message.requester != slot[s][P].message.requester;
  end;
  return false;
end;

function valid_entries(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_egress(c: class_t): credit_t;
begin
  if egress.full then
    if egress.message.class = c then
      return 1;
    end;
  end;
  return 0;
end;

procedure clear_slot(s: source_t; c: class_t);
begin
  undefine slot[s][c];
  slot[s][c].full := false;
  slot[s][c].behind_posted := false;
end;

procedure clear_egress();
begin
  undefine egress;
  egress.full := false;
  egress.arrived := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure remove_history(s: source_t; c: class_t);
var position: 0..HISTORY_COUNT;
begin
  position := 0;
  while history[s][position] != c do
    position := position + 1;
  end;
  for i := 0 to HISTORY_COUNT - 2 do
    if i >= position & i + 1 < history_count[s] then
      history[s][i] := history[s][i + 1];
    end;
  end;
  history_count[s] := history_count[s] - 1;
  undefine history[s][history_count[s]];
end;

procedure remove_request(i: pending_t);
begin
  for j := 0 to PENDING_COUNT - 2 do
    if j >= i then
      pending[j] := pending[j + 1];
    end;
  end;
  undefine pending[PENDING_COUNT - 1];
  pending_count := pending_count - 1;
end;

function progress(): boolean;
begin
  for s: source_t do
    for c: class_t do
      if slot[s][c].full & link_credit[c] = 1 & !egress.full
         & (c = P | !slot[s][c].behind_posted | exempt(s, c))
         & (c != NP | entry_credits > 0) then
        return true;
      end;
    end;
  end;
  if egress.full | pending_count > 0 | link_seen != device_ready then
    return true;
  end;
  if !device_ready & !link_seen & !egress.full then
    return true;
  end;
  for c: class_t do
    if device_ready & link_seen & device_outstanding[c] = 0
       & (c != NP | pending_count < PENDING_COUNT) then
      return true;
    end;
  end;
  for e: entry_t do
    if entries[e].valid then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  for s: source_t do
    next_tag[s] := 0;
    history_count[s] := 0;
    undefine history[s];
    for c: class_t do
      clear_slot(s, c);
    end;
  end;

  link_seen := true;
  entry_credits := ENTRY_COUNT;
  clear_egress();

  device_ready := true;
  for c: class_t do
    link_credit[c] := 0;
    device_outstanding[c] := 0;
  end;
  undefine pending;
  pending_count := 0;

  for e: entry_t do
    clear_entry(e);
  end;
  epoch := 0;
end;

-- host traffic
-- source 0 carries the ordering cases and source 1 the reads
ruleset s: source_t; c: class_t; order: order_t; requester: requester_t; crossing: boolean do
  rule "host sends"
    !slot[s][c].full
    & (c != CPL -> order = strict)
    & (order != id_based -> requester = 0)
    & (c != NP -> !crossing)
    & (s = 0 -> c != NP)
    & (s = 1 -> c = NP)
  ==>
  begin
    if s = 1 then
    end;
    slot[s][c].full := true;
    slot[s][c].behind_posted := c != P & slot[s][P].full;
    slot[s][c].message.class := c;
    slot[s][c].message.identity.source := s;
    slot[s][c].message.requester := requester;
    if c != P then
      slot[s][c].message.order := order;
    end;
    if c = NP then
      slot[s][c].message.identity.tag := next_tag[s];
      slot[s][c].message.bytes := crossing ? 2 : 0;
      slot[s][c].message.crossing := crossing;
      next_tag[s] := 1 - next_tag[s];
    end;
    history[s][history_count[s]] := c;
    history_count[s] := history_count[s] + 1;
  end;
end;

-- grant
ruleset s: source_t; c: class_t do
  rule "grant"
    slot[s][c].full & link_credit[c] = 1 & !egress.full
    & (c = P | !slot[s][c].behind_posted | exempt(s, c))
    & (c = NP -> entry_credits > 0)
  ==>
  var position: 0..HISTORY_COUNT;
  begin
    if c != P then
      position := 0;
      while history[s][position] != c do
        if history[s][position] = P & !exempt(s, c) then
          error "non-posted or completion granted before an older posted request";
        end;
        position := position + 1;
      end;
    end;

    link_credit[c] := 0;
    if c = NP then
      entry_credits := entry_credits - 1;
    end;
    egress.full := true;
    egress.message := slot[s][c].message;

    if c = P then
      for other: class_t do
        slot[s][other].behind_posted := false;
      end;
    end;
    remove_history(s, c);
    clear_slot(s, c);
  end;
end;

-- egress
rule "word reaches egress"
  egress.full & !egress.arrived
==>
begin
  egress.arrived := true;
end;

rule "egress discards"
  !device_ready & egress.arrived
==>
begin
  if egress.message.class = NP then
    entry_credits := entry_credits + 1;
  end;
  clear_egress();
end;

rule "egress sends"
  device_ready & egress.arrived
==>
var message: message_t;
var free: entry_count_t;
begin
  message := egress.message;
  clear_egress();

  if message.class = NP & message.crossing then
    free := ENTRY_COUNT;
    for e: entry_t do
      if !entries[e].valid & free = ENTRY_COUNT then
        free := e;
      end;
    end;
    assert free < ENTRY_COUNT "allocation without a free entry";
    entries[free].valid := true;
    entries[free].generation := epoch;
    entries[free].owner := message.identity;
    entries[free].remaining := message.bytes;
    message.entry := free;
    message.generation := epoch;
    message.expired := false;
  elsif message.class = NP then
    entry_credits := entry_credits + 1;
  end;

  assert device_outstanding[message.class] = 1 "word sent without a link credit";
  device_outstanding[message.class] := 0;

  if message.class = NP then
    assert pending_count < PENDING_COUNT "link receive queue overflow";
    pending[pending_count].identity := message.identity;
    pending[pending_count].tracked := message.crossing;
    pending[pending_count].remaining := message.bytes;
    if message.crossing then
      pending[pending_count].entry := message.entry;
      pending[pending_count].generation := message.generation;
      pending[pending_count].expired := message.expired;
    end;
    pending_count := pending_count + 1;
  end;
end;

-- destination link activity
rule "device reset"
  device_ready
==>
begin
  device_ready := false;
  for c: class_t do
    device_outstanding[c] := 0;
  end;
  undefine pending;
  pending_count := 0;
end;

-- the partner stays in reset until every word granted before has been discarded
rule "device leaves reset"
  !device_ready & !link_seen & !egress.full
==>
begin
  device_ready := true;
end;

rule "switch registers link activity"
  link_seen != device_ready
==>
begin
  link_seen := device_ready;
  if !link_seen then
    for c: class_t do
      link_credit[c] := 0;
    end;
  end;
end;

-- header and data credit of a class return together because every message is one word
ruleset c: class_t do
  rule "device returns credit"
    device_ready & link_seen & device_outstanding[c] = 0
    & (c = NP -> pending_count < PENDING_COUNT)
  ==>
  begin
    device_outstanding[c] := 1;
    link_credit[c] := link_credit[c] + 1;
  end;
end;

-- completer and tracker lookup
ruleset i: pending_t; bytes: bytes_t; successful: boolean do
  rule "device sends completion"
    i < pending_count
    & (successful & pending[i].remaining = 0 -> bytes = 0)
    & (successful & pending[i].remaining > 0 -> bytes > 0 & bytes <= pending[i].remaining)
    & (!successful -> bytes = 0)
  ==>
  var request: request_t;
  var device_last: boolean;
  var expected: boolean;
  var last: boolean;
  begin
    request := pending[i];
    device_last := !successful | bytes = request.remaining;
    if device_last then
      remove_request(i);
    else
      pending[i].remaining := request.remaining - bytes;
    end;

    if request.tracked then
      expected := entries[request.entry].valid & entries[request.entry].generation = request.generation;
      assert expected = !request.expired "tracker match differs from the request's own entry";
      if expected then
        assert same_identity(entries[request.entry].owner, request.identity) "completion restored with another requester's identity";
        last := !successful | bytes = 0 | bytes >= entries[request.entry].remaining;
        assert last = device_last "remaining count differs from the completer";
        if last then
          clear_entry(request.entry);
          entry_credits := entry_credits + 1;
        else
          entries[request.entry].remaining := entries[request.entry].remaining - bytes;
        end;
      end;
    end;
  end;
end;

-- ageing
-- a tracked request is answered before the epoch count wraps to its generation
-- the epoch stands still while nothing is tracked, because only generation differences matter
rule "epoch advances"
  (exists e: entry_t do entries[e].valid end
   | exists i: pending_t do i < pending_count & pending[i].tracked end)
  & (forall e: entry_t do !entries[e].valid | age(entries[e].generation) < 2 end)
  & (forall i: pending_t do
       i >= pending_count | !pending[i].tracked | (epoch + 1) % EPOCH_COUNT != pending[i].generation
     end)
==>
begin
  epoch := (epoch + 1) % EPOCH_COUNT;
end;

ruleset e: entry_t do
  rule "age scan frees entry"
    entries[e].valid & age(entries[e].generation) = 2
  ==>
  begin
    for i: pending_t do
      if i < pending_count & pending[i].tracked then
        if pending[i].entry = e & pending[i].generation = entries[e].generation then
          pending[i].expired := true;
        end;
      end;
    end;
    clear_entry(e);
    entry_credits := entry_credits + 1;
  end;
end;

-- ownership and credits
invariant "live request owns its entry"
  forall i: pending_t do
    (i < pending_count & pending[i].tracked & !pending[i].expired)
    -> (entries[pending[i].entry].valid
        & entries[pending[i].entry].generation = pending[i].generation
        & same_identity(entries[pending[i].entry].owner, pending[i].identity))
  end;

invariant "one owner per entry"
  forall i: pending_t do
    forall j: pending_t do
      (i < j & j < pending_count & pending[i].tracked & pending[j].tracked
       & !pending[i].expired & !pending[j].expired)
      -> pending[i].entry != pending[j].entry
    end
  end;

invariant "entry credits balance"
  entry_credits + valid_entries() + on_egress(NP) = ENTRY_COUNT;

invariant "link credits balance"
  forall c: class_t do
    (device_ready & link_seen) -> link_credit[c] + on_egress(c) = device_outstanding[c]
  end;

invariant "nothing stuck"
  (exists s: source_t do exists c: class_t do slot[s][c].full end end
   | egress.full | pending_count > 0 | entry_credits < ENTRY_COUNT)
  -> progress();
