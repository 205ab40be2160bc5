-- one set of the table, so every slot addresses the same SRAM row. CLEAR_CYCLES stands for
-- the 128 cycles of the clear, and this set is cleared in one of them.
const
  FLOW_COUNT: 3;
  WAY_COUNT: 2;
  SEQ_RANGE: 4;
  SEQ_HALF: 2;
  AGE_RANGE: 4;
  AGE_HALF: 2;
  AGE_TIMEOUT: 1;
  CLEAR_CYCLES: 3;
  BYPASS_IN_FLIGHT: true;
  BYPASS_AT_EDGE: true;

type
  flow_t: scalarset(FLOW_COUNT);
  way_t: 0..WAY_COUNT-1;
  seq_t: 0..SEQ_RANGE-1;
  age_t: 0..AGE_RANGE-1;
  length_t: 0..1;
  clear_t: 0..CLEAR_CYCLES+1;
  position_t: 0..CLEAR_CYCLES-1;

  flag_t: enum { flag_none, flag_syn, flag_fin, flag_rst };

  segment_t: record
    flow: flow_t;
    seq: seq_t;
    length: length_t;
    flag: flag_t;
  end;

  entry_t: record
    valid: boolean;
    tag: flow_t;
    age: age_t;
    expected: seq_t;
  end;

  ways_t: array[way_t] of entry_t;
  enables_t: array[way_t] of boolean;

  write_t: record
    enable: enables_t;
    data: ways_t;
  end;

  operation_t: enum { operation_idle, operation_lookup, operation_sweep };

  compare_stage_t: record
    operation: operation_t;
    untracked: boolean;
    in_clear: boolean;
    epoch: age_t;
    read_data: ways_t;
  end;

  result_t: enum { result_syn, result_in_order, result_behind, result_ahead, result_untracked };

  outcome_t: record
    result: result_t;
    written: enables_t;
    evicted: boolean;
  end;

var
  memory: ways_t;
  compare_stage: compare_stage_t;
  write_back: write_t;
  edge_write: write_t;
  epoch: age_t;
  epoch_stepped: boolean;
  sweep_pending: boolean;
  sweep_waited: boolean;
  lookup_last_cycle: boolean;
  clear_count: clear_t;
  clearing: boolean;
  clear_position: position_t;
  reference: ways_t;

-- serial arithmetic

function SeqBehind(seq: seq_t; expected: seq_t): boolean;
begin
  return (seq + SEQ_RANGE - expected) % SEQ_RANGE >= SEQ_HALF;
end;

function AgeBefore(a: age_t; b: age_t): boolean;
begin
  return (a + AGE_RANGE - b) % AGE_RANGE >= AGE_HALF;
end;

function AgeAtOrBefore(age: age_t; limit: age_t): boolean;
begin
  return (limit + AGE_RANGE - age) % AGE_RANGE < AGE_HALF;
end;

function NextSeq(s: segment_t): seq_t;
begin
  return (s.seq + s.length + ((s.flag = flag_syn | s.flag = flag_fin) ? 1 : 0)) % SEQ_RANGE;
end;

function Expire(): age_t;
begin
  return (compare_stage.epoch + AGE_RANGE - AGE_TIMEOUT) % AGE_RANGE;
end;

procedure Free(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.age;
  undefine entry.expected;
end;

procedure Allocate(var entry: entry_t; s: segment_t);
begin
  entry.valid := true;
  entry.tag := s.flow;
  entry.age := compare_stage.epoch;
  entry.expected := NextSeq(s);
end;

function Same(a: entry_t; b: entry_t): boolean;
begin
  return a.valid = b.valid
    & (!a.valid | (a.tag = b.tag & a.age = b.age & a.expected = b.expected));
end;

procedure NoWrite(var write: write_t);
begin
  for w: way_t do
    write.enable[w] := false;
  end;
  undefine write.data;
end;

-- sequential reference, applied in slot order

procedure ReferenceLookup(s: segment_t; in_clear: boolean; var outcome: outcome_t);
var
  target: way_t;
  found: boolean;
begin
  for w: way_t do
    outcome.written[w] := false;
  end;
  outcome.evicted := false;

  if in_clear then
    outcome.result := result_untracked;
    return;
  end;

  found := false;
  for w: way_t do
    if !found & reference[w].valid & reference[w].tag = s.flow then
      found := true;
      target := w;
    end;
  end;

  if s.flag = flag_syn then
    if !found then
      for w: way_t do
        if !found & !reference[w].valid then
          found := true;
          target := w;
        end;
      end;
    end;
    if !found then
      target := 0;
      for i := WAY_COUNT - 1 to 0 by -1 do
        found := true;
        for j: way_t do
          if AgeBefore(reference[j].age, reference[i].age) then
            found := false;
          end;
        end;
        if found then
          target := i;
        end;
      end;
      outcome.evicted := true;
    end;
    Allocate(reference[target], s);
    outcome.written[target] := true;
    outcome.result := result_syn;
  elsif !found then
    outcome.result := result_untracked;
  elsif s.seq = reference[target].expected then
    outcome.result := result_in_order;
    outcome.written[target] := true;
    if s.flag = flag_fin | s.flag = flag_rst then
      Free(reference[target]);
    else
      reference[target].expected := NextSeq(s);
      reference[target].age := compare_stage.epoch;
    end;
  elsif SeqBehind(s.seq, reference[target].expected) then
    outcome.result := result_behind;
  else
    outcome.result := result_ahead;
  end;
end;

procedure ReferenceSweep(var freed: enables_t);
begin
  for w: way_t do
    freed[w] := reference[w].valid & AgeAtOrBefore(reference[w].age, Expire());
    if freed[w] then
      Free(reference[w]);
    end;
  end;
end;

-- cycle 6 read data, bypass, compare and update

procedure Bypass(var view: ways_t);
begin
  for w: way_t do
    if BYPASS_IN_FLIGHT & write_back.enable[w] then
      cover true "write in flight taken from the bypass";
      view[w] := write_back.data[w];
    elsif BYPASS_AT_EDGE & edge_write.enable[w] then
      cover isundefined(compare_stage.read_data[w].valid) "read at a write's edge replaced by the bypass";
      view[w] := edge_write.data[w];
    else
      view[w] := compare_stage.read_data[w];
    end;
  end;
end;

procedure CompareLookup(s: segment_t; var write: write_t);
var
  view: ways_t;
  hit: enables_t;
  equal: enables_t;
  behind: enables_t;
  free_found: boolean;
  free_way: way_t;
  oldest: enables_t;
  oldest_found: boolean;
  oldest_way: way_t;
  any_hit: boolean;
  target: way_t;
  result: result_t;
  evicted: boolean;
  expected: outcome_t;
begin
  NoWrite(write);
  evicted := false;

  if compare_stage.untracked then
    cover true "lookup during the clear";
    result := result_untracked;
  else
    Bypass(view);

    -- per-way compares
    any_hit := false;
    for w: way_t do
      hit[w] := view[w].valid & view[w].tag = s.flow;
      any_hit := any_hit | hit[w];
      equal[w] := view[w].valid & view[w].expected = s.seq;
      behind[w] := view[w].valid & SeqBehind(s.seq, view[w].expected);
    end;

    -- victim choice
    free_found := false;
    for w: way_t do
      if !free_found & !view[w].valid then
        free_found := true;
        free_way := w;
      end;
    end;
    oldest_found := false;
    for i: way_t do
      oldest[i] := true;
      for j: way_t do
        if view[i].valid & view[j].valid & AgeBefore(view[j].age, view[i].age) then
          oldest[i] := false;
        end;
      end;
      if !oldest_found & oldest[i] then
        oldest_found := true;
        oldest_way := i;
      end;
    end;
    if !oldest_found then
      oldest_way := 0;
    end;

    -- one-hot selection of the hit way's results
    if any_hit then
      for w: way_t do
        if hit[w] then
          target := w;
        end;
      end;
    end;

    if s.flag = flag_syn then
      if !any_hit then
        if free_found then
          target := free_way;
        else
          target := oldest_way;
          evicted := true;
        end;
      end;
      result := result_syn;
      write.enable[target] := true;
      Allocate(write.data[target], s);
    elsif !any_hit then
      result := result_untracked;
    elsif equal[target] then
      result := result_in_order;
      write.enable[target] := true;
      if s.flag = flag_fin | s.flag = flag_rst then
        Free(write.data[target]);
      else
        write.data[target] := view[target];
        write.data[target].expected := NextSeq(s);
        write.data[target].age := compare_stage.epoch;
      end;
    elsif behind[target] then
      result := result_behind;
    else
      result := result_ahead;
    end;
  end;

  cover evicted "SYN evicts the oldest way";
  cover result = result_syn & any_hit "SYN on a tracked flow";
  cover result = result_in_order & !write.data[target].valid "FIN or RST frees the way";
  cover result = result_behind "behind";
  cover result = result_ahead "ahead";

  ReferenceLookup(s, compare_stage.in_clear, expected);
  assert result = expected.result "lookup result differs from the reference";
  assert evicted = expected.evicted "eviction differs from the reference";
  for w: way_t do
    assert write.enable[w] = expected.written[w] "written way differs from the reference";
    if write.enable[w] then
      assert Same(write.data[w], reference[w]) "written entry differs from the reference";
    end;
  end;
end;

procedure CompareSweep(var write: write_t);
var
  view: ways_t;
  freed: enables_t;
begin
  NoWrite(write);
  Bypass(view);
  for w: way_t do
    if view[w].valid & AgeAtOrBefore(view[w].age, Expire()) then
      cover true "sweep frees a way";
      write.enable[w] := true;
      Free(write.data[w]);
    end;
  end;

  ReferenceSweep(freed);
  for w: way_t do
    assert write.enable[w] = freed[w] "sweep freed a different set of ways";
  end;
end;

-- one clock cycle

procedure Cycle(issue_lookup: boolean; late_untracked: boolean; s: segment_t);
var
  write: write_t;
  next_stage: compare_stage_t;
  issue_sweep: boolean;
begin
  -- cycle 6
  switch compare_stage.operation
  case operation_lookup:
    CompareLookup(s, write);
  case operation_sweep:
    CompareSweep(write);
  case operation_idle:
    NoWrite(write);
  else
    error "operation not expected in the compare stage";
  end;

  -- the clear removes every entry after the slots issued before it
  if clear_count = 0 then
    for w: way_t do
      Free(reference[w]);
    end;
  end;

  -- the clear takes the write port and its bypass, and drops a write-back that meets it
  if clear_count < CLEAR_CYCLES then
    cover exists w: way_t do write.enable[w] end "write-back dropped by the clear";
    NoWrite(write);
    if clear_count = clear_position then
      for w: way_t do
        write.enable[w] := true;
        Free(write.data[w]);
      end;
    end;
  end;

  -- cycle 5 slot arbitration, lookup first
  issue_sweep := !issue_lookup & sweep_pending;
  if sweep_pending & !issue_sweep then
    assert !sweep_waited "sweep waited for more than one slot";
    cover true "sweep waits for a free slot";
    sweep_waited := true;
  else
    sweep_waited := false;
  end;
  if issue_sweep then
    sweep_pending := false;
  end;

  cover issue_lookup & clear_count = CLEAR_CYCLES & !late_untracked
    "tracked lookup in the first slot after the clear";
  cover late_untracked "untracked lookup in the first slot after the clear";
  if issue_lookup then
    next_stage.operation := operation_lookup;
    next_stage.untracked := clearing | late_untracked;
    next_stage.in_clear := clear_count < CLEAR_CYCLES | late_untracked;
    next_stage.epoch := epoch;
  elsif issue_sweep & clearing then
    cover true "sweep ignored in the clear";
    next_stage.operation := operation_idle;
  elsif issue_sweep then
    next_stage.operation := operation_sweep;
    next_stage.untracked := false;
    next_stage.in_clear := false;
    next_stage.epoch := epoch;
  else
    next_stage.operation := operation_idle;
  end;
  if next_stage.operation = operation_idle then
    undefine next_stage.untracked;
    undefine next_stage.in_clear;
    undefine next_stage.epoch;
  end;

  -- clock edge, where a read meets the write of the same edge
  if next_stage.operation = operation_idle then
    undefine next_stage.read_data;
  else
    for w: way_t do
      if write_back.enable[w] then
        undefine next_stage.read_data[w];
      else
        next_stage.read_data[w] := memory[w];
      end;
    end;
  end;
  for w: way_t do
    if write_back.enable[w] then
      memory[w] := write_back.data[w];
    end;
  end;

  edge_write := write_back;
  write_back := write;
  compare_stage := next_stage;
  lookup_last_cycle := issue_lookup;
  epoch_stepped := false;

  if clear_count <= CLEAR_CYCLES then
    clear_count := clear_count + 1;
    clearing := clear_count < CLEAR_CYCLES;
    if clear_count = CLEAR_CYCLES then
      undefine clear_position;
    end;
  end;
end;

procedure StartClear(position: position_t);
begin
  undefine memory;
  clear_count := 0;
  clearing := true;
  clear_position := position;
end;

procedure Reset(position: position_t);
begin
  compare_stage.operation := operation_idle;
  undefine compare_stage.untracked;
  undefine compare_stage.in_clear;
  undefine compare_stage.epoch;
  undefine compare_stage.read_data;
  NoWrite(write_back);
  NoWrite(edge_write);
  sweep_pending := false;
  sweep_waited := false;
  lookup_last_cycle := false;
  StartClear(position);
end;

ruleset position: position_t do
  startstate "power-up"
  begin
    epoch := 0;
    epoch_stepped := false;
    Reset(position);
    for w: way_t do
      Free(reference[w]);
    end;
  end;

  rule "core reset"
    true
  ==>
  begin
    Reset(position);
  end;

  -- a 0-to-1 change of the effective enable clears the table without a reset. The disabled time
  -- before it is left out, and the operations in flight go on.
  rule "enable"
    true
  ==>
  begin
    StartClear(position);
  end;
end;

-- inputs that change between cycles

-- the epoch register changes at most once per edge
rule "epoch tick"
  !epoch_stepped
==>
begin
  epoch := (epoch + 1) % AGE_RANGE;
  epoch_stepped := true;
end;

rule "sweep request"
  !sweep_pending
==>
begin
  sweep_pending := true;
end;

-- cycles. A lookup's segment fields are chosen when it reaches the compare stage, and the

-- outcome of a lookup in the first slot after the clear is free, so both are explored.

ruleset issue: boolean; late: boolean do
  rule "cycle, no lookup to compare"
    compare_stage.operation != operation_lookup
    & (!issue | !lookup_last_cycle)
    & (!late | (issue & clear_count = CLEAR_CYCLES))
  ==>
  var s: segment_t;
  begin
    undefine s;
    Cycle(issue, late, s);
  end;

  ruleset flow: flow_t; flag: flag_t; seq: seq_t; length: length_t do
    rule "cycle, lookup to compare"
      compare_stage.operation = operation_lookup
      & (!issue | !lookup_last_cycle)
      & (!late | (issue & clear_count = CLEAR_CYCLES))
    ==>
    var s: segment_t;
    begin
      s.flow := flow;
      s.flag := flag;
      s.seq := seq;
      s.length := length;
      Cycle(issue, late, s);
    end;
  end;
end;

-- properties

function Effective(w: way_t): entry_t;
begin
  if write_back.enable[w] then
    return write_back.data[w];
  end;
  return memory[w];
end;

function MatchesReference(w: way_t): boolean;
var entry: entry_t;
begin
  entry := Effective(w);
  return Same(entry, reference[w]);
end;

invariant "table equals the reference"
  clear_count < CLEAR_CYCLES | forall w: way_t do MatchesReference(w) end;

function Owners(f: flow_t): 0..WAY_COUNT;
var
  count: 0..WAY_COUNT;
  entry: entry_t;
begin
  count := 0;
  for w: way_t do
    entry := Effective(w);
    if entry.valid & entry.tag = f then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "one way per flow"
  clear_count < CLEAR_CYCLES | forall f: flow_t do Owners(f) <= 1 end;
