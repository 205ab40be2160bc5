-- sequence numbers run modulo SEQ_RANGE in place of 2^32, and ages modulo AGE_RANGE in place
-- of 2^8. Both halves keep the serial-number split of the real widths.
const
  FLOW_COUNT: 3;
  WAY_COUNT: 2;
  SEQ_RANGE: 8;
  SEQ_HALF: 4;
  AGE_RANGE: 8;
  AGE_HALF: 4;
  AGE_TIMEOUT: 2;
  -- epoch steps between two sweeps of the set, at most AGE_HALF - AGE_TIMEOUT
  ROUND_EPOCHS: 2;
  LATE_CHANGE: false;
  -- arbitrary segments of every flow, or one connection through a lossy network when true
  TCP_ENDPOINTS: false;
  EXPIRY: true;
  DUPLICATE_SYN: true;
  SENDER_CLOSES: true;
  WINDOW: 2;
  NETWORK_SIZE: 2;

type
  flow_t: scalarset(FLOW_COUNT);
  way_t: 0..WAY_COUNT-1;
  seq_t: 0..SEQ_RANGE-1;
  age_t: 0..AGE_RANGE-1;
  length_t: 0..1;
  flags_t: 0..7;
  slot_t: 0..NETWORK_SIZE-1;
  offset_t: 0..WINDOW-1;

  segment_t: record
    flow: flow_t;
    seq: seq_t;
    length: length_t;
    syn: boolean;
    fin: boolean;
    rst: boolean;
  end;

  entry_t: record
    valid: boolean;
    tag: flow_t;
    age: age_t;
    expected: seq_t;
  end;

  result_t: enum { result_syn, result_in_order, result_behind, result_ahead, result_untracked };

  flow_state_t: record
    tracked: boolean;
    expected: seq_t;
    age: age_t;
  end;

  client_phase_t: enum { client_waiting, client_streaming };

  client_t: record
    phase: client_phase_t;
    next: seq_t;
  end;

  sender_phase_t: enum { sender_idle, sender_syn, sender_open, sender_fin, sender_done };

  sender_t: record
    phase: sender_phase_t;
    una: seq_t;
    nxt: seq_t;
  end;

  host_phase_t: enum { host_listen, host_open, host_closed };

  host_t: record
    phase: host_phase_t;
    next: seq_t;
  end;

var
  way: array[way_t] of entry_t;
  clearing: boolean;
  epoch: age_t;
  ticks_since_sweep: 0..ROUND_EPOCHS;
  reference: array[flow_t] of flow_state_t;
  client: array[flow_t] of client_t;
  sender: array[flow_t] of sender_t;
  host: array[flow_t] of host_t;
  network: array[slot_t] of segment_t;
  network_count: 0..NETWORK_SIZE;

-- serial arithmetic

function SeqDistance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_RANGE - origin) % SEQ_RANGE;
end;

function SeqBehind(seq: seq_t; expected: seq_t): boolean;
begin
  return SeqDistance(expected, seq) >= SEQ_HALF;
end;

function NextSeq(s: segment_t): seq_t;
begin
  return (s.seq + s.length + (s.syn ? 1 : 0) + (s.fin ? 1 : 0)) % SEQ_RANGE;
end;

function AgeBefore(a: age_t; b: age_t): boolean;
begin
  return (a + AGE_RANGE - b) % AGE_RANGE >= AGE_HALF;
end;

function AgeAtOrBefore(age: age_t; limit: age_t): boolean;
begin
  return (limit + AGE_RANGE - age) % AGE_RANGE < AGE_HALF;
end;

function Segment(flow: flow_t; seq: seq_t; length: length_t;
                 syn: boolean; fin: boolean; rst: boolean): segment_t;
var s: segment_t;
begin
  s.flow := flow;
  s.seq := seq;
  s.length := length;
  s.syn := syn;
  s.fin := fin;
  s.rst := rst;
  return s;
end;

-- flow table

procedure FreeWay(w: way_t);
begin
  way[w].valid := false;
  undefine way[w].tag;
  undefine way[w].age;
  undefine way[w].expected;
end;

function OldestWay(): way_t;
var oldest: boolean;
begin
  for i: way_t do
    oldest := true;
    for j: way_t do
      if AgeBefore(way[j].age, way[i].age) then
        oldest := false;
      end;
    end;
    if oldest then
      return i;
    end;
  end;
  return 0;
end;

procedure TableLookup(s: segment_t; var result: result_t; var evicted: boolean; var evicted_flow: flow_t);
var
  hit: boolean;
  hit_way: way_t;
  target: way_t;
  found: boolean;
begin
  evicted := false;
  undefine evicted_flow;

  if clearing then
    result := result_untracked;
    return;
  end;

  hit := false;
  undefine hit_way;
  for w: way_t do
    if way[w].valid & way[w].tag = s.flow then
      hit := true;
      hit_way := w;
    end;
  end;

  -- allocation
  if s.syn then
    if hit then
      target := hit_way;
    else
      found := false;
      for w: way_t do
        if !found & !way[w].valid then
          found := true;
          target := w;
        end;
      end;
      if !found then
        target := OldestWay();
        evicted := true;
        evicted_flow := way[target].tag;
      end;
    end;
    way[target].valid := true;
    way[target].tag := s.flow;
    way[target].age := epoch;
    way[target].expected := NextSeq(s);
    result := result_syn;
    return;
  end;

  if !hit then
    result := result_untracked;
    return;
  end;

  -- compare and update of the hit way
  if s.seq = way[hit_way].expected then
    result := result_in_order;
    if s.fin | s.rst then
      FreeWay(hit_way);
    else
      way[hit_way].expected := NextSeq(s);
      way[hit_way].age := epoch;
    end;
  elsif SeqBehind(s.seq, way[hit_way].expected) then
    result := result_behind;
  else
    result := result_ahead;
  end;
end;

procedure Decide(result: result_t; var forward: boolean; var copy: boolean);
begin
  switch result
  case result_syn, result_in_order:
    forward := true;
    copy := true;
  case result_behind:
    forward := LATE_CHANGE;
    copy := false;
  case result_ahead:
    forward := false;
    copy := false;
  case result_untracked:
    forward := true;
    copy := false;
  else
    error "result without a decision";
  end;
end;

-- sequential reference, one record per flow, with its own serial arithmetic

function ReferenceBehind(seq: seq_t; expected: seq_t): boolean;
begin
  for k := 1 to SEQ_HALF do
    if (seq + k) % SEQ_RANGE = expected then
      return true;
    end;
  end;
  return false;
end;

function ReferenceAgeBefore(a: age_t; b: age_t): boolean;
begin
  for k := 1 to AGE_HALF do
    if (a + k) % AGE_RANGE = b then
      return true;
    end;
  end;
  return false;
end;

function ReferenceAgeAtOrBefore(age: age_t; limit: age_t): boolean;
begin
  for k := 0 to AGE_HALF - 1 do
    if (age + k) % AGE_RANGE = limit then
      return true;
    end;
  end;
  return false;
end;

function TrackedCount(): 0..FLOW_COUNT;
var count: 0..FLOW_COUNT;
begin
  count := 0;
  for f: flow_t do
    if reference[f].tracked then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure Untrack(f: flow_t);
begin
  reference[f].tracked := false;
  undefine reference[f].expected;
  undefine reference[f].age;
end;

-- a flow that loses its way without a copied FIN or RST must next be copied with a SYN
procedure Detach(f: flow_t);
begin
  Untrack(f);
  client[f].phase := client_waiting;
  undefine client[f].next;
end;

procedure ReferenceLookup(s: segment_t; result: result_t; evicted: boolean; evicted_flow: flow_t);
var
  expected_result: result_t;
  f: flow_t;
begin
  f := s.flow;

  if clearing then
    expected_result := result_untracked;
  elsif s.syn then
    expected_result := result_syn;
  elsif !reference[f].tracked then
    expected_result := result_untracked;
  elsif s.seq = reference[f].expected then
    expected_result := result_in_order;
  elsif ReferenceBehind(s.seq, reference[f].expected) then
    expected_result := result_behind;
  else
    expected_result := result_ahead;
  end;
  assert result = expected_result "lookup result differs from the sequential rules";

  switch expected_result
  case result_syn:
    if reference[f].tracked | TrackedCount() < WAY_COUNT then
      assert !evicted "eviction while the flow held a way or a way was free";
    else
      assert evicted "no eviction with every way valid";
      assert evicted_flow != f & reference[evicted_flow].tracked "evicted flow held no way";
      for g: flow_t do
        assert !reference[g].tracked | !ReferenceAgeBefore(reference[g].age, reference[evicted_flow].age)
          "evicted flow was not the oldest";
      end;
      Detach(evicted_flow);
    end;
    reference[f].tracked := true;
    reference[f].expected := NextSeq(s);
    reference[f].age := epoch;
  case result_in_order:
    assert !evicted "eviction by a segment without SYN";
    if s.fin | s.rst then
      Untrack(f);
    else
      reference[f].expected := NextSeq(s);
      reference[f].age := epoch;
    end;
  case result_behind, result_ahead, result_untracked:
    assert !evicted "eviction by a segment without SYN";
  else
    error "segment not expected by the sequential rules";
  end;
end;

-- copy consumer, which expects every copy to continue its flow's stream

procedure ClientReceive(s: segment_t);
var f: flow_t;
begin
  f := s.flow;
  switch client[f].phase
  case client_waiting:
    if s.syn then
      client[f].phase := client_streaming;
      client[f].next := NextSeq(s);
    else
      error "copy of a segment before its flow's SYN";
    end;
  case client_streaming:
    if s.syn then
      client[f].next := NextSeq(s);
    elsif s.seq = client[f].next then
      if s.fin | s.rst then
        client[f].phase := client_waiting;
        undefine client[f].next;
      else
        client[f].next := NextSeq(s);
      end;
    else
      error "copy out of sequence";
    end;
  else
    error "client phase not handled";
  end;
end;

-- receiving end host, behind the monitor

procedure HostReceive(s: segment_t);
var f: flow_t;
begin
  f := s.flow;
  switch host[f].phase
  case host_listen:
    if s.syn then
      host[f].phase := host_open;
      host[f].next := NextSeq(s);
    end;
  case host_open:
    if !s.syn & s.seq = host[f].next then
      host[f].next := NextSeq(s);
      if s.fin | s.rst then
        host[f].phase := host_closed;
      end;
    end;
  case host_closed:
  else
    error "host phase not handled";
  end;
end;

procedure Deliver(s: segment_t; reaches_host: boolean);
var
  result: result_t;
  evicted: boolean;
  evicted_flow: flow_t;
  forward: boolean;
  copy: boolean;
  was_tracked: boolean;
  distance: seq_t;
begin
  was_tracked := reference[s.flow].tracked;
  if was_tracked then
    distance := SeqDistance(reference[s.flow].expected, s.seq);
  else
    undefine distance;
  end;

  TableLookup(s, result, evicted, evicted_flow);
  Decide(result, forward, copy);

  cover result = result_in_order "in order";
  cover result = result_in_order & (s.fin | s.rst) "FIN or RST frees the way";
  cover result = result_behind "behind";
  cover result = result_ahead "ahead";
  cover result = result_untracked & !clearing "untracked";
  cover result = result_syn & was_tracked "SYN on a tracked flow";
  cover TCP_ENDPOINTS | evicted "SYN evicts another flow";
  cover TCP_ENDPOINTS | (result = result_behind & distance = SEQ_HALF) "behind by half the sequence range";
  cover result = result_behind & (s.fin | s.rst) "behind with FIN or RST";
  cover result = result_syn & was_tracked & distance >= SEQ_HALF "SYN behind the expected number";

  if result = result_behind then
    assert forward = LATE_CHANGE & !copy "behind segment not handled as the revision requires";
  end;

  ReferenceLookup(s, result, evicted, evicted_flow);

  if copy then
    ClientReceive(s);
  end;
  if TCP_ENDPOINTS & forward & reaches_host then
    HostReceive(s);
  end;
end;

-- network between senders and monitor

procedure Send(s: segment_t);
begin
  network[network_count] := s;
  network_count := network_count + 1;
end;

procedure Remove(slot: slot_t);
begin
  network[slot] := network[network_count - 1];
  undefine network[network_count - 1];
  network_count := network_count - 1;
end;

function SynInNetwork(f: flow_t): boolean;
begin
  for slot: slot_t do
    if slot < network_count & network[slot].flow = f & network[slot].syn then
      return true;
    end;
  end;
  return false;
end;

-- a segment lives in the network for less than one window behind its sender's acknowledged
-- point, which stands for the maximum segment lifetime against sequence wrap
procedure DropStale(f: flow_t);
var seq: seq_t;
begin
  for slot := NETWORK_SIZE - 1 to 0 by -1 do
    if slot < network_count & network[slot].flow = f then
      seq := network[slot].seq;
      if SeqBehind(seq, sender[f].una) & SeqDistance(seq, sender[f].una) > WINDOW then
        Remove(slot);
      end;
    end;
  end;
end;

-- power-up, with the table unknown and the clear running

startstate "power-up"
begin
  undefine way;
  clearing := true;
  epoch := 0;
  ticks_since_sweep := 0;
  for f: flow_t do
    Untrack(f);
    client[f].phase := client_waiting;
    undefine client[f].next;
    if TCP_ENDPOINTS then
      sender[f].phase := sender_idle;
      undefine sender[f].una;
      undefine sender[f].nxt;
      host[f].phase := host_listen;
      undefine host[f].next;
    else
      undefine sender[f];
      undefine host[f];
    end;
  end;
  undefine network;
  network_count := 0;
end;

-- reset and clear

-- the connections run without a core reset, because a reset untracks every flow and would
-- satisfy the liveness property on its own
rule "core reset"
  !TCP_ENDPOINTS & !clearing
==>
begin
  undefine way;
  clearing := true;
  for f: flow_t do
    Detach(f);
  end;
end;

rule "clear done"
  clearing
==>
begin
  for w: way_t do
    FreeWay(w);
  end;
  clearing := false;
end;

-- time and sweep

rule "epoch tick"
  EXPIRY & ticks_since_sweep < ROUND_EPOCHS
==>
begin
  epoch := (epoch + 1) % AGE_RANGE;
  ticks_since_sweep := ticks_since_sweep + 1;
end;

rule "sweep"
  true
==>
var
  expire: age_t;
  freed: array[flow_t] of boolean;
begin
  ticks_since_sweep := 0;
  if clearing then
    return;
  end;

  expire := (epoch + AGE_RANGE - AGE_TIMEOUT) % AGE_RANGE;
  for f: flow_t do
    freed[f] := false;
  end;
  for w: way_t do
    if way[w].valid & AgeAtOrBefore(way[w].age, expire) then
      freed[way[w].tag] := true;
      FreeWay(w);
    end;
  end;

  for f: flow_t do
    assert freed[f] = (reference[f].tracked & ReferenceAgeAtOrBefore(reference[f].age, expire))
      "sweep freed a different set of flows";
    if freed[f] then
      Detach(f);
    end;
  end;
  cover !EXPIRY | exists f: flow_t do freed[f] end "sweep frees a way";
end;

-- arbitrary segments

ruleset f: flow_t; seq: seq_t; length: length_t; flags: flags_t do
  rule "segment"
    !TCP_ENDPOINTS
  ==>
  begin
    Deliver(Segment(f, seq, length, flags % 2 = 1, flags / 2 % 2 = 1, flags / 4 = 1), false);
  end;
end;

-- tcp senders

ruleset f: flow_t do
  rule "open"
    TCP_ENDPOINTS & sender[f].phase = sender_idle & network_count < NETWORK_SIZE
  ==>
  begin
    sender[f].phase := sender_syn;
    sender[f].una := 0;
    sender[f].nxt := 1;
    Send(Segment(f, 0, 0, true, false, false));
  end;

  rule "repeat syn"
    TCP_ENDPOINTS & sender[f].phase = sender_syn & network_count < NETWORK_SIZE
    & (DUPLICATE_SYN | (host[f].phase = host_listen & !SynInNetwork(f)))
  ==>
  begin
    Send(Segment(f, sender[f].una, 0, true, false, false));
  end;

  rule "send data"
    TCP_ENDPOINTS & sender[f].phase = sender_open & network_count < NETWORK_SIZE
    & SeqDistance(sender[f].una, sender[f].nxt) < WINDOW
  ==>
  begin
    Send(Segment(f, sender[f].nxt, 1, false, false, false));
    sender[f].nxt := (sender[f].nxt + 1) % SEQ_RANGE;
  end;

  rule "send ack"
    TCP_ENDPOINTS & sender[f].phase = sender_open & network_count < NETWORK_SIZE
  ==>
  begin
    Send(Segment(f, sender[f].nxt, 0, false, false, false));
  end;

  rule "send fin"
    TCP_ENDPOINTS & SENDER_CLOSES & sender[f].phase = sender_open & network_count < NETWORK_SIZE
    & SeqDistance(sender[f].una, sender[f].nxt) < WINDOW
  ==>
  begin
    Send(Segment(f, sender[f].nxt, 0, false, true, false));
    sender[f].nxt := (sender[f].nxt + 1) % SEQ_RANGE;
    sender[f].phase := sender_fin;
  end;

  rule "send rst"
    TCP_ENDPOINTS & SENDER_CLOSES & sender[f].phase = sender_open & network_count < NETWORK_SIZE
  ==>
  begin
    Send(Segment(f, sender[f].nxt, 0, false, false, true));
    sender[f].phase := sender_done;
  end;

  ruleset offset: offset_t do
    rule "retransmit"
      TCP_ENDPOINTS & (sender[f].phase = sender_open | sender[f].phase = sender_fin)
      & network_count < NETWORK_SIZE & offset < SeqDistance(sender[f].una, sender[f].nxt)
    ==>
    var seq: seq_t;
    begin
      seq := (sender[f].una + offset) % SEQ_RANGE;
      if sender[f].phase = sender_fin & offset + 1 = SeqDistance(sender[f].una, sender[f].nxt) then
        Send(Segment(f, seq, 0, false, true, false));
      else
        Send(Segment(f, seq, 1, false, false, false));
      end;
    end;
  end;

  rule "acknowledge"
    TCP_ENDPOINTS & host[f].phase != host_listen
    & (sender[f].phase = sender_syn | sender[f].phase = sender_open | sender[f].phase = sender_fin)
    & host[f].next != sender[f].una
  ==>
  begin
    assert SeqDistance(sender[f].una, host[f].next) <= SeqDistance(sender[f].una, sender[f].nxt)
      "host acknowledged data that was never sent";
    sender[f].una := host[f].next;
    DropStale(f);
    if sender[f].phase = sender_syn then
      sender[f].phase := sender_open;
    elsif sender[f].phase = sender_fin & sender[f].una = sender[f].nxt then
      sender[f].phase := sender_done;
    end;
  end;
end;

ruleset slot: slot_t do
  rule "arrive"
    TCP_ENDPOINTS & slot < network_count
  ==>
  var s: segment_t;
  begin
    s := network[slot];
    Remove(slot);
    Deliver(s, true);
  end;

  rule "arrive, lost behind the monitor"
    TCP_ENDPOINTS & slot < network_count
  ==>
  var s: segment_t;
  begin
    s := network[slot];
    Remove(slot);
    Deliver(s, false);
  end;

  rule "lost before the monitor"
    TCP_ENDPOINTS & slot < network_count
  ==>
  begin
    Remove(slot);
  end;
end;

-- properties

invariant "one way per flow"
  clearing | forall i: way_t do forall j: way_t do
    i = j | !way[i].valid | !way[j].valid | way[i].tag != way[j].tag
  end end;

invariant "table matches the sequential rules"
  clearing | forall f: flow_t do
    reference[f].tracked = (exists w: way_t do way[w].valid & way[w].tag = f end)
    & forall w: way_t do
      !way[w].valid | way[w].tag != f
      | (way[w].expected = reference[f].expected & way[w].age = reference[f].age)
    end
  end;

invariant "ages within the serial window"
  clearing | forall w: way_t do
    !way[w].valid | (epoch + AGE_RANGE - way[w].age) % AGE_RANGE < AGE_HALF
  end;

liveness "every connection completes"
  !TCP_ENDPOINTS | forall f: flow_t do
    sender[f].phase = sender_idle | sender[f].phase = sender_done | sender[f].una = sender[f].nxt
  end;
