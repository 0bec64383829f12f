const
  BANK_COUNT: 2;
  -- bank 0 has three entries and bank 1 one, so that a staged word, a held word and the compare of a third entry
  -- can meet in bank 0
  INDEX_COUNT: 3;
  ENTRY_COUNT: 4;
  CREDIT_COUNT: 3;
  EPOCH_COUNT: 3;

type
  bank_t: 0..BANK_COUNT-1;
  index_t: 0..INDEX_COUNT-1;
  age_t: 0..EPOCH_COUNT-1;
  bytes_t: 0..2;
  credit_t: 0..ENTRY_COUNT;
  entry_t: 0..ENTRY_COUNT-1;
  kind_t: enum { none, genuine, stale };
  request_t: enum { no_request, read_without_data, read_with_data };

  contents_t: record
    age: age_t;
    remaining: bytes_t;
  end;

  completion_t: record
    full: boolean;
    bank: bank_t;
    index: index_t;
    age: age_t;
    bytes: bytes_t;
    successful: boolean;
    kind: kind_t;
    expired: boolean;
    expected_remaining: bytes_t;
    device_last: boolean;
    read: contents_t;
    staged: boolean;
    held: boolean;
    fresh: boolean;
  end;

  stage_t: record
    full: boolean;
    index: index_t;
    contents: contents_t;
  end;

  scan_stage_t: record
    full: boolean;
    bank: bank_t;
    index: index_t;
    age: age_t;
  end;

  device_request_t: record
    live: boolean;
    age: age_t;
    remaining: bytes_t;
  end;

  late_request_t: record
    live: boolean;
    bank: bank_t;
    index: index_t;
    age: age_t;
  end;

var
  -- tracker state
  valid: array [bank_t] of array [index_t] of boolean;
  sram: array [bank_t] of array [index_t] of contents_t;
  stage: array [bank_t] of stage_t;
  held: array [bank_t] of stage_t;

  -- completion pipeline
  input: completion_t;
  compare: completion_t;
  data_word: boolean;

  -- age scan
  scan_pointer: entry_t;
  scan_stage: scan_stage_t;

  -- allocation from the egress
  waiting: boolean;
  waiting_size: bytes_t;
  entry_credits: credit_t;

  -- completer, which keeps one request past its entry's age limit
  device: array [bank_t] of array [index_t] of device_request_t;
  late: late_request_t;

function valid_count(): credit_t;
var count: credit_t;
begin
  count := 0;
  for b: bank_t do
    for i: index_t do
      if valid[b][i] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function is_staged(b: bank_t; i: index_t): boolean;
begin
  return stage[b].full & stage[b].index = i;
end;

function is_held(b: bank_t; i: index_t): boolean;
begin
  return held[b].full & held[b].index = i;
end;

function current_age(b: bank_t; i: index_t): age_t;
begin
  if is_staged(b, i) then
    return stage[b].contents.age;
  end;
  if is_held(b, i) then
    return held[b].contents.age;
  end;
  return sram[b][i].age;
end;

function current_remaining(b: bank_t; i: index_t): bytes_t;
begin
  if is_staged(b, i) then
    return stage[b].contents.remaining;
  end;
  if is_held(b, i) then
    return held[b].contents.remaining;
  end;
  return sram[b][i].remaining;
end;

function present(b: bank_t; i: index_t): boolean;
begin
  return b * INDEX_COUNT + i < ENTRY_COUNT;
end;

function has_free(b: bank_t): boolean;
begin
  return exists i: index_t do present(b, i) & !valid[b][i] end;
end;

procedure clear_completion(var completion: completion_t);
begin
  undefine completion;
  completion.full := false;
end;

procedure clear_scan_stage();
begin
  undefine scan_stage;
  scan_stage.full := false;
end;

-- a completion that can no longer match keeps only what the compare and the
-- epoch guard read, so that its other fields do not multiply the states
procedure expire(var completion: completion_t);
begin
  completion.expired := true;
  undefine completion.bytes;
  undefine completion.successful;
  undefine completion.expected_remaining;
  undefine completion.device_last;
end;

procedure older(var age: age_t);
begin
  if !isundefined(age) then
    age := (age + 1) % EPOCH_COUNT;
  end;
end;

-- each generation is held as its age, the epoch count less the generation
-- modulo 3, which grows at every epoch advance. the tracker only compares
-- generations with each other and with the epoch, so the three rotations of
-- the epoch count become one state.
procedure advance_epoch();
begin
  for b: bank_t do
    for i: index_t do
      older(sram[b][i].age);
      older(device[b][i].age);
    end;
    older(stage[b].contents.age);
    older(held[b].contents.age);
  end;
  older(input.age);
  older(compare.age);
  older(compare.read.age);
  older(scan_stage.age);
  older(late.age);
end;

startstate
begin
  scan_pointer := 0;
  clear_scan_stage();
  for b: bank_t do
    for i: index_t do
      valid[b][i] := false;
      undefine sram[b][i];
      undefine device[b][i];
      device[b][i].live := false;
    end;
    undefine stage[b];
    stage[b].full := false;
    undefine held[b];
    held[b].full := false;
  end;
  undefine late;
  late.live := false;

  clear_completion(input);
  clear_completion(compare);
  data_word := false;

  waiting := false;
  undefine waiting_size;
  entry_credits := CREDIT_COUNT;
end;

-- grant of a remapped request, and the epoch advance once the scan has freed
-- the old entries
function inputs_allowed(request: request_t; tick: boolean): boolean;
begin
  return (request != no_request -> !waiting & entry_credits > 0)
    & (tick ->
         (forall b: bank_t do forall i: index_t do
            !valid[b][i] | current_age(b, i) < 2
          end end)
         & (late.live -> late.age != 2)
         & (input.full & input.kind = stale -> input.age != 2)
         & (compare.full & compare.kind = stale -> compare.age != 2));
end;

procedure clock_edge(kind: kind_t; cb: bank_t; ci: index_t; bytes: bytes_t; successful: boolean;
                     request: request_t; tick: boolean);
var read_bank: array [bank_t] of boolean;
var write_bank: array [bank_t] of boolean;
var allocate_bank: array [bank_t] of boolean;
var free: array [bank_t] of array [index_t] of boolean;
var write_back: boolean;
var matched: boolean;
var last: boolean;
var eligible: boolean;
var allocated: boolean;
var chosen_index: index_t;
var scan_bank: bank_t;
var scan_index: index_t;
var next_input: completion_t;
var drain: array [bank_t] of boolean;
var hold: array [bank_t] of boolean;
var held_drain: array [bank_t] of boolean;
var held_clear: array [bank_t] of boolean;
var stage_clear: array [bank_t] of boolean;
var stage_before: array [bank_t] of stage_t;
var held_before: array [bank_t] of stage_t;
var compare_busy: array [bank_t] of boolean;
var compare_held: array [bank_t] of boolean;
var scan_fresh: boolean;
begin
  for b: bank_t do
    stage_before[b] := stage[b];
    held_before[b] := held[b];
    stage_clear[b] := false;
    held_clear[b] := false;
    compare_busy[b] := compare.full & compare.bank = b;
    compare_held[b] := compare_busy[b] & compare.held;
  end;
  for b: bank_t do
    read_bank[b] := false;
    write_bank[b] := false;
    allocate_bank[b] := false;
    for i: index_t do
      free[b][i] := false;
    end;
  end;
  write_back := false;

  -- new completion header, taken from the completer before this edge
  clear_completion(next_input);
  data_word := false;
  if kind != none then
    next_input.full := true;
    next_input.bank := cb;
    next_input.index := ci;
    next_input.bytes := bytes;
    next_input.successful := successful;
    next_input.kind := kind;
    next_input.expired := false;
    data_word := bytes > 0;
    if kind = genuine then
      next_input.age := device[cb][ci].age;
      next_input.expected_remaining := device[cb][ci].remaining;
      next_input.device_last := !successful | bytes = device[cb][ci].remaining;
      if next_input.device_last then
        undefine device[cb][ci];
        device[cb][ci].live := false;
      else
        device[cb][ci].remaining := device[cb][ci].remaining - bytes;
      end;
    else
      undefine next_input.bytes;
      undefine next_input.successful;
      next_input.age := late.age;
      undefine late;
      late.live := false;
    end;
  end;

  -- compare cycle ends
  if compare.full then
    matched := valid[compare.bank][compare.index] & !compare.fresh;
    if matched then
      matched := compare.read.age = compare.age;
    end;
    assert matched = (compare.kind = genuine & !compare.expired) "completion matched the wrong entry";
    if matched then
      assert compare.read.remaining = compare.expected_remaining "stale remaining count read";
      last := !compare.successful | compare.bytes = 0 | compare.bytes >= compare.read.remaining;
      assert last = compare.device_last "remaining count differs from the completer";
      if last then
        free[compare.bank][compare.index] := true;
      else
        write_back := true;
      end;
      if compare.staged then
        assert is_staged(compare.bank, compare.index) "staged entry left its register before its completion";
        stage_clear[compare.bank] := true;
      end;
      if compare.held then
        assert is_held(compare.bank, compare.index) "held entry left its register before its completion";
      end;
    end;
  end;

  -- scan compare cycle ends
  if scan_stage.full then
    if valid[scan_stage.bank][scan_stage.index] then
      if scan_stage.age = 2 then
        assert !free[scan_stage.bank][scan_stage.index] "entry freed twice";
        free[scan_stage.bank][scan_stage.index] := true;
      end;
    end;
  end;

  -- completion read
  if input.full then
    read_bank[input.bank] := true;
  end;

  -- staged words written on an edge without a read, unless the compare there is of the staged entry or of an entry
  -- from the sram while the write-back register is full; a write-back of an entry from the sram then waits in the
  -- write-back register. the held word is written on an edge with nothing else in its bank.
  for b: bank_t do
    drain[b] := stage[b].full & !read_bank[b]
                & (!compare_busy[b] | compare_held[b] | (!compare.staged & !held[b].full));
    hold[b] := drain[b] & compare_busy[b] & !compare_held[b];
    held_drain[b] := held[b].full & !stage[b].full & !read_bank[b] & !compare_busy[b];
  end;
  if write_back & !compare.held & !hold[compare.bank] then
    write_bank[compare.bank] := true;
  end;

  -- allocation into a bank with a free entry and room in its staging register
  allocated := false;
  eligible := false;
  if waiting then
    for b: bank_t do
      if has_free(b) & (!stage[b].full | drain[b]) then
        eligible := true;
        if !allocated then
          allocated := true;
          allocate_bank[b] := true;
          chosen_index := 0;
          while valid[b][chosen_index] | !present(b, chosen_index) do
            chosen_index := chosen_index + 1;
          end;
        end;
      end;
    end;
  end;
  assert eligible = allocated "allocation skipped a bank with a free entry and room to stage it";

  -- one access per bank and edge
  for b: bank_t do
    assert !(read_bank[b] & (write_bank[b] | drain[b] | held_drain[b])) & !(write_bank[b] & (drain[b] | held_drain[b]))
           & !(drain[b] & held_drain[b])
      "bank read and written at one edge";
  end;

  -- staged words, write-back, frees and allocation take effect
  for b: bank_t do
    if drain[b] then
      sram[b][stage[b].index] := stage[b].contents;
      stage_clear[b] := true;
    end;
  end;

  for b: bank_t do
    if held_drain[b] then
      sram[b][held[b].index] := held[b].contents;
      held_clear[b] := true;
    end;
  end;

  if write_back then
    if compare.held then
      held[compare.bank].contents.remaining := compare.read.remaining - compare.bytes;
    elsif hold[compare.bank] then
      held[compare.bank].full := true;
      held[compare.bank].index := compare.index;
      held[compare.bank].contents := compare.read;
      held[compare.bank].contents.remaining := compare.read.remaining - compare.bytes;
    else
      if compare.staged then
        sram[compare.bank][compare.index] := compare.read;
      end;
      sram[compare.bank][compare.index].remaining := compare.read.remaining - compare.bytes;
    end;
  end;

  for b: bank_t do
    for i: index_t do
      if free[b][i] then
        assert valid[b][i] "entry freed twice";
        assert !is_staged(b, i) | stage_clear[b] "staged entry freed without its completion";
        if is_held(b, i) then
          held_clear[b] := true;
        end;
        if device[b][i].live & device[b][i].age = current_age(b, i) then
          late.live := true;
          late.bank := b;
          late.index := i;
          late.age := device[b][i].age;
          undefine device[b][i];
          device[b][i].live := false;
        end;
        if input.full & input.bank = b & input.index = i & input.kind = genuine then
          expire(input);
        end;
        if next_input.full & next_input.bank = b & next_input.index = i & next_input.kind = genuine then
          expire(next_input);
        end;
        valid[b][i] := false;
        undefine sram[b][i];
        entry_credits := entry_credits + 1;
      end;
    end;
  end;

  for b: bank_t do
    if stage_clear[b] then
      undefine stage[b];
      stage[b].full := false;
    end;
    if held_clear[b] then
      undefine held[b];
      held[b].full := false;
    end;
  end;

  for b: bank_t do
    if allocate_bank[b] then
      assert !valid[b][chosen_index] "allocation of an owned entry";
      valid[b][chosen_index] := true;
      stage[b].full := true;
      stage[b].index := chosen_index;
      stage[b].contents.age := 0;
      stage[b].contents.remaining := waiting_size;
      device[b][chosen_index].live := true;
      device[b][chosen_index].age := 0;
      device[b][chosen_index].remaining := waiting_size;
      waiting := false;
      undefine waiting_size;
    end;
  end;

  -- scan read on an idle edge of its bank
  clear_scan_stage();
  scan_bank := scan_pointer / INDEX_COUNT;
  scan_index := scan_pointer % INDEX_COUNT;
  if !read_bank[scan_bank] & !compare_busy[scan_bank] & !stage_before[scan_bank].full & !held_before[scan_bank].full then
    assert !read_bank[scan_bank] & !write_bank[scan_bank] & !drain[scan_bank] & !held_drain[scan_bank]
      "scan read meets another access of its bank";
    scan_stage.full := true;
    scan_stage.bank := scan_bank;
    scan_stage.index := scan_index;
    scan_fresh := false;
    if allocate_bank[scan_bank] then
      scan_fresh := chosen_index = scan_index;
    end;
    if scan_fresh then
      clear_scan_stage();
    elsif valid[scan_bank][scan_index] then
      scan_stage.age := sram[scan_bank][scan_index].age;
    end;
    scan_pointer := (scan_pointer + 1) % ENTRY_COUNT;
  end;

  -- input register moves to the compare stage
  compare := input;
  if input.full then
    compare.staged := stage_before[input.bank].full & stage_before[input.bank].index = input.index;
    compare.held := held_before[input.bank].full & held_before[input.bank].index = input.index;
    compare.fresh := false;
    if allocate_bank[input.bank] then
      compare.fresh := chosen_index = input.index;
    end;
    if compare.staged then
      compare.read := stage_before[input.bank].contents;
    elsif compare.held then
      compare.read := held_before[input.bank].contents;
    else
      compare.read := sram[input.bank][input.index];
    end;
    if input.kind = stale | input.expired then
      undefine compare.read.remaining;
    end;
  end;

  input := next_input;

  -- new request from the egress
  if request != no_request then
    waiting := true;
    waiting_size := (request = read_with_data) ? 2 : 0;
    entry_credits := entry_credits - 1;
  end;

  if tick then
    advance_epoch();
  end;
end;

ruleset request: request_t; tick: boolean do
  rule "edge without completion"
    inputs_allowed(request, tick)
  ==>
  begin
    clock_edge(none, 0, 0, 0, true, request, tick);
  end;

  rule "edge with late completion"
    late.live & !data_word & inputs_allowed(request, tick)
  ==>
  begin
    clock_edge(stale, late.bank, late.index, 0, true, request, tick);
  end;

  ruleset cb: bank_t; ci: index_t; bytes: bytes_t; successful: boolean do
    rule "edge with completion"
      device[cb][ci].live & !data_word
      & (successful & device[cb][ci].remaining = 0 -> bytes = 0)
      & (successful & device[cb][ci].remaining > 0 -> bytes > 0 & bytes <= device[cb][ci].remaining)
      & (!successful -> bytes = 0)
      & inputs_allowed(request, tick)
    ==>
    begin
      clock_edge(genuine, cb, ci, bytes, successful, request, tick);
    end;
  end;
end;

invariant "entry credits balance"
  entry_credits + valid_count() + (waiting ? 1 : 0) = CREDIT_COUNT;

invariant "held word belongs to a valid entry"
  forall b: bank_t do
    held[b].full -> valid[b][held[b].index] & !is_staged(b, held[b].index)
  end;

invariant "live request owns its entry"
  forall b: bank_t do forall i: index_t do
    device[b][i].live
    -> (valid[b][i] & current_age(b, i) = device[b][i].age)
  end end;

invariant "remaining count matches the completer"
  forall b: bank_t do forall i: index_t do
    (device[b][i].live
     & !(input.full & input.bank = b & input.index = i)
     & !(compare.full & compare.bank = b & compare.index = i))
    -> current_remaining(b, i) = device[b][i].remaining
  end end;

liveness "allocation completes"
  !waiting;
