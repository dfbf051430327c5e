const
  FULL_LIMIT: 2;
  SEQUENCE_COUNT: 5;
  NEWER_WINDOW: 2;
  COUNT_MODULUS: 8;
  QUEUE_DEPTH: 2;

  -- rule choices, see README.rst
  RESTORE_CLIPPED: true;
  GAP_FROM_NEXT: true;
  PAIR_ORDER_KEPT: true;
  NUMBERS_KEPT: true;

type
  pair_t: 0..1;
  credit_t: 0..FULL_LIMIT;
  sequence_t: 0..SEQUENCE_COUNT-1;
  count_t: 0..COUNT_MODULUS-1;
  kind_t: enum { header, credit_cell, resync };

  field_t: record
    kind: kind_t;
    value: count_t;
    sequence: sequence_t;
    number: sequence_t;
    fresh: boolean;
    after_reset: boolean;
    overtaken: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of field_t;
  end;

  returned_t: record
    start: boolean;
    sequence: sequence_t;
    cumulative: count_t;
  end;

  freed_t: record
    sequence: sequence_t;
    cumulative: count_t;
  end;

var
  -- side A
  counter: array [pair_t] of credit_t;
  limit: array [pair_t] of credit_t;
  returned: array [pair_t] of returned_t;
  draining: array [pair_t] of boolean;

  -- link
  cells: array [pair_t] of credit_t;
  wire: array [pair_t] of queue_t;
  reset_since_launch: array [pair_t] of boolean;

  -- side B
  buffers: array [pair_t] of credit_t;
  pending: array [pair_t] of credit_t;
  freed: array [pair_t] of freed_t;
  hold: boolean;

  -- bookkeeping for the checks only
  lost: array [pair_t] of credit_t;
  deficit: array [pair_t] of credit_t;
  missed: array [pair_t] of boolean;
  restarted: array [pair_t] of boolean;
  settled: array [pair_t] of boolean;

function next_sequence(s: sequence_t): sequence_t;
begin
  if s = SEQUENCE_COUNT - 1 then
    return 1;
  endif;
  return s + 1;
end;

function distance(newer: sequence_t; older: sequence_t): sequence_t;
begin
  return (newer + SEQUENCE_COUNT - older) % SEQUENCE_COUNT;
end;

function signed_difference(value: count_t; base: count_t): -COUNT_MODULUS..COUNT_MODULUS;
var d: 0..COUNT_MODULUS-1;
begin
  d := (value + COUNT_MODULUS - base) % COUNT_MODULUS;
  if d >= COUNT_MODULUS / 2 then
    return d - COUNT_MODULUS;
  endif;
  return d;
end;

-- pair 1 is kept to one credit and one field in flight, without loss, to keep
-- the run short
function depth(p: pair_t): 1..QUEUE_DEPTH;
begin
  if p = 0 then
    return QUEUE_DEPTH;
  endif;
  return 1;
end;

function full_limit(p: pair_t): credit_t;
begin
  if p = 0 then
    return FULL_LIMIT;
  endif;
  return 1;
end;

function returns_in_flight(p: pair_t): 0..QUEUE_DEPTH * FULL_LIMIT;
var total: 0..QUEUE_DEPTH * FULL_LIMIT;
begin
  total := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < wire[p].count & wire[p].entry[i].kind != resync & !wire[p].entry[i].overtaken then
      total := total + wire[p].entry[i].value;
    endif;
  endfor;
  return total;
end;

function owed(p: pair_t): 0..4 * FULL_LIMIT + QUEUE_DEPTH * FULL_LIMIT;
begin
  return counter[p] + cells[p] + buffers[p] + pending[p] + returns_in_flight(p) + lost[p];
end;

function drained(p: pair_t): boolean;
begin
  return cells[p] = 0 & buffers[p] = 0 & pending[p] = 0 & returns_in_flight(p) = 0;
end;

function deliverable(p: pair_t; i: 0..QUEUE_DEPTH-1): boolean;
begin
  if i >= wire[p].count then
    return false;
  endif;
  if i = 0 then
    return true;
  endif;

  -- a field sent after a reset of side B passing headers held from before it
  if wire[p].entry[i].after_reset
     & forall j: 0..QUEUE_DEPTH-1 do j >= i | wire[p].entry[j].kind = header endforall then
    return true;
  endif;

  -- a control cell passing a held header of its own pair
  return !PAIR_ORDER_KEPT & wire[p].entry[0].kind = header & wire[p].entry[i].kind != header;
end;

-- A header held across a reset of side B must reach side A before its pair
-- is numbered out of the range in which it is still judged stale.
function held_in_range(p: pair_t; s: sequence_t): boolean;
begin
  return forall i: 0..QUEUE_DEPTH-1 do
    i >= wire[p].count | wire[p].entry[i].sequence = 0
    | distance(s, wire[p].entry[i].sequence) < SEQUENCE_COUNT - NEWER_WINDOW
  endforall;
end;

function within_window(p: pair_t; i: 0..QUEUE_DEPTH-1): boolean;
var s: sequence_t;
begin
  s := wire[p].entry[i].sequence;
  if !returned[p].start | s = 0 | wire[p].entry[i].overtaken then
    return true;
  endif;
  return distance(next_sequence(s), returned[p].sequence) <= NEWER_WINDOW;
end;

-- Only a held header can be passed, so a reset counts only behind one. The
-- others are cleared to keep one state for each order that can still happen.
procedure forget_resets(p: pair_t);
var header_ahead: boolean;
begin
  header_ahead := false;
  for i: 0..QUEUE_DEPTH-1 do
    if i < wire[p].count then
      if !header_ahead then
        wire[p].entry[i].after_reset := false;
      endif;
      header_ahead := header_ahead | wire[p].entry[i].kind = header;
    endif;
  endfor;
  if !header_ahead then
    reset_since_launch[p] := false;
  endif;
end;

procedure remove_field(p: pair_t; i: 0..QUEUE_DEPTH-1);
var reset_before: boolean;
begin
  reset_before := wire[p].entry[i].after_reset;
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i & j + 1 < wire[p].count then
      wire[p].entry[j] := wire[p].entry[j + 1];
    endif;
  endfor;
  wire[p].count := wire[p].count - 1;
  undefine wire[p].entry[wire[p].count];

  -- a reset before the removed field still separates its neighbours
  if i < wire[p].count then
    wire[p].entry[i].after_reset := wire[p].entry[i].after_reset | reset_before;
  else
    reset_since_launch[p] := reset_since_launch[p] | reset_before;
  endif;
  forget_resets(p);
end;

procedure push_field(p: pair_t; kind: kind_t; value: count_t; s: sequence_t; number: sequence_t);
begin
  wire[p].entry[wire[p].count].kind := kind;
  wire[p].entry[wire[p].count].value := value;
  wire[p].entry[wire[p].count].sequence := s;
  wire[p].entry[wire[p].count].number := number;
  wire[p].entry[wire[p].count].fresh := kind = resync & s = 0;
  wire[p].entry[wire[p].count].after_reset := reset_since_launch[p];
  wire[p].entry[wire[p].count].overtaken := false;
  wire[p].count := wire[p].count + 1;
  reset_since_launch[p] := false;
end;

-- Counts are compared only as differences, so every count of a pair is
-- shifted to put the returned word at 0. This keeps one state per offset.
-- Under kept numbers a restart carries a number, and both sides set the count
-- to 0. The model still puts the sender's count in the restart's value, so
-- that the two zeros stay equal after the shift.
procedure normalize(p: pair_t);
var base: count_t;
begin
  base := returned[p].cumulative;
  returned[p].cumulative := 0;
  freed[p].cumulative := (freed[p].cumulative + COUNT_MODULUS - base) % COUNT_MODULUS;
  for i: 0..QUEUE_DEPTH-1 do
    if i < wire[p].count & wire[p].entry[i].kind = resync then
      wire[p].entry[i].value := (wire[p].entry[i].value + COUNT_MODULUS - base) % COUNT_MODULUS;
    endif;
  endfor;
end;

procedure apply_return(p: pair_t; value: count_t);
begin
  if counter[p] + value > limit[p] then
    assert draining[p] "return clipped at the limit outside the drain";
    counter[p] := limit[p];
  else
    counter[p] := counter[p] + value;
  endif;
  returned[p].cumulative := (returned[p].cumulative + value) % COUNT_MODULUS;
end;

procedure apply_resync(p: pair_t; value: count_t);
var difference: -COUNT_MODULUS..COUNT_MODULUS;
begin
  difference := signed_difference(value, returned[p].cumulative);

  if difference >= 1 & difference <= limit[p] - counter[p] then
    counter[p] := counter[p] + difference;
    returned[p].cumulative := value;
    if !draining[p] then
      assert lost[p] >= difference "restore of credits that were never lost";
      lost[p] := lost[p] - difference;
    endif;
  elsif difference >= 1 & RESTORE_CLIPPED then
    -- the excess is discarded like a clipped return
    assert draining[p] "restore clipped at the limit outside the drain";
    counter[p] := limit[p];
    returned[p].cumulative := value;
  elsif difference != 0 then
    assert draining[p] "resync error outside the drain";
  endif;

  if !draining[p] then
    assert lost[p] = 0 "credits of lost fields not back after an accepted resync";
  endif;
end;

procedure receive(p: pair_t; f: field_t);
var d: sequence_t;
begin
  if f.kind = resync & f.sequence = 0 then
    returned[p].start := true;
    if NUMBERS_KEPT then
      returned[p].sequence := f.number;
    else
      returned[p].sequence := 0;
    endif;
    returned[p].cumulative := f.value;
    if f.fresh then
      restarted[p] := true;
    endif;
    deficit[p] := deficit[p] + lost[p];
    lost[p] := 0;
    if draining[p] & drained(p) then
      settled[p] := true;
    endif;

  elsif f.sequence = 0 then
    error "header or credit cell with the restart number";

  -- The first resync takes over number and count, so the model keeps both at
  -- 0 until then.
  elsif !returned[p].start then
    if f.kind = resync then
      returned[p].sequence := f.sequence;
      assert draining[p] | lost[p] = 0 "starting point taken over lost credits";
      returned[p].start := true;
      returned[p].cumulative := f.value;
      if draining[p] & drained(p) then
        settled[p] := true;
      endif;
    else
      apply_return(p, f.value);
      returned[p].cumulative := 0;
    endif;

  elsif f.overtaken then
    d := distance(f.sequence, returned[p].sequence);
    assert d = 0 | d > NEWER_WINDOW "field launched before the restart applied after it";

  else
    d := distance(f.sequence, returned[p].sequence);
    assert d >= 1 & d <= NEWER_WINDOW "later field dropped as stale";
    if GAP_FROM_NEXT then
      assert f.sequence = next_sequence(returned[p].sequence) | missed[p] "gap without a lost field";
    else
      assert d = 1 | missed[p] "gap without a lost field";
    endif;
    returned[p].sequence := f.sequence;
    if f.kind = resync then
      apply_resync(p, f.value);
      if draining[p] & drained(p) then
        settled[p] := true;
      endif;
    else
      apply_return(p, f.value);
    endif;
  endif;

  -- a stale field leaves the loss of a later one in place
  if !f.overtaken then
    missed[p] := false;
  endif;
end;

ruleset p: pair_t do

  -- side A
  rule "grant"
    counter[p] > 0
  ==>
  begin
    counter[p] := counter[p] - 1;
    cells[p] := cells[p] + 1;
  end;

  rule "limit reload"
    draining[p] & drained(p) & settled[p]
  ==>
  begin
    limit[p] := full_limit(p);
    counter[p] := counter[p] + full_limit(p);
    draining[p] := false;
    settled[p] := false;
    deficit[p] := 0;
    lost[p] := 0;
  end;

  -- link
  rule "cell arrives"
    cells[p] > 0
  ==>
  begin
    assert buffers[p] < full_limit(p) "cell arrives without a free buffer";
    cells[p] := cells[p] - 1;
    buffers[p] := buffers[p] + 1;
  end;

  ruleset i: 0..QUEUE_DEPTH-1 do
    rule "field arrives"
      deliverable(p, i)
    ==>
    var f: field_t;
    begin
      f := wire[p].entry[i];

      -- the credits of headers passed by a field that side A takes are lost
      for j: 0..QUEUE_DEPTH-1 do
        if j < i & !wire[p].entry[j].overtaken then
          wire[p].entry[j].overtaken := true;
          if !draining[p] & wire[p].entry[j].kind != resync then
            deficit[p] := deficit[p] + wire[p].entry[j].value;
          endif;
          wire[p].entry[j].value := 0;
        endif;
      endfor;

      remove_field(p, i);
      receive(p, f);
      normalize(p);
    end;

    -- losses stop short of pushing the next field out of the newer window
    rule "field lost"
      p = 0 & deliverable(p, i) & within_window(p, i)
    ==>
    begin
      if !wire[p].entry[i].overtaken then
        if wire[p].entry[i].kind != resync & !draining[p] then
          lost[p] := lost[p] + wire[p].entry[i].value;
        endif;
        missed[p] := returned[p].start;
      endif;
      remove_field(p, i);
    end;
  endruleset;

  -- side B
  rule "release"
    buffers[p] > 0
  ==>
  begin
    buffers[p] := buffers[p] - 1;
    pending[p] := pending[p] + 1;
  end;

  -- The receiver treats a header and a credit cell alike, and they differ only
  -- in how the link layer holds them, so credit cells are launched only when
  -- the link may reorder a pair.
  ruleset kind: kind_t do
    rule "launch header or credit cell"
      (kind = header | kind = credit_cell & !PAIR_ORDER_KEPT) & !hold & pending[p] > 0 & wire[p].count < depth(p)
      & held_in_range(p, next_sequence(freed[p].sequence))
    ==>
    var s: sequence_t;
    begin
      s := next_sequence(freed[p].sequence);
      push_field(p, kind, pending[p], s, 0);
      freed[p].sequence := s;
      freed[p].cumulative := (freed[p].cumulative + pending[p]) % COUNT_MODULUS;
      pending[p] := 0;
    end;
  endruleset;

  rule "launch resync"
    wire[p].count < depth(p) & (hold | held_in_range(p, next_sequence(freed[p].sequence)))
  ==>
  var s: sequence_t;
  begin
    if hold & NUMBERS_KEPT then
      push_field(p, resync, freed[p].cumulative, 0, freed[p].sequence);
    elsif hold then
      push_field(p, resync, freed[p].cumulative, 0, 0);
    else
      s := next_sequence(freed[p].sequence);
      push_field(p, resync, freed[p].cumulative, s, 0);
      freed[p].sequence := s;
    endif;
  end;

endruleset;

rule "reset side A"
  true
==>
begin
  for p: pair_t do
    counter[p] := 0;
    limit[p] := 0;
    returned[p].start := false;
    returned[p].sequence := 0;
    returned[p].cumulative := 0;
    draining[p] := true;
    settled[p] := false;
    lost[p] := 0;
    deficit[p] := 0;
    missed[p] := false;
    normalize(p);
  endfor;
end;

-- The buffers are outside the block and keep their cells. Pending credits are
-- gone for good, and so are the credits of lost fields that no resync sent
-- before the reset restores by the time the restart arrives.
rule "reset side B"
  true
==>
begin
  for p: pair_t do
    if !draining[p] then
      deficit[p] := deficit[p] + pending[p];
    endif;
    pending[p] := 0;
    if !NUMBERS_KEPT then
      freed[p].sequence := 0;
    endif;
    freed[p].cumulative := 0;
    restarted[p] := false;
    reset_since_launch[p] := true;
    forget_resets(p);

    -- software counts only restarts sent after the reset
    for i: 0..QUEUE_DEPTH-1 do
      if i < wire[p].count & wire[p].entry[i].kind = resync & wire[p].entry[i].sequence = 0 then
        wire[p].entry[i].fresh := false;
      endif;
    endfor;
  endfor;
  hold := true;
end;

rule "software clears the restart hold"
  hold & forall p: pair_t do restarted[p] endforall
==>
begin
  hold := false;

  -- the confirmations matter again only after the next reset
  for p: pair_t do
    restarted[p] := false;
    for i: 0..QUEUE_DEPTH-1 do
      if i < wire[p].count & wire[p].entry[i].kind = resync & wire[p].entry[i].sequence = 0 then
        wire[p].entry[i].fresh := false;
      endif;
    endfor;
  endfor;
end;

startstate "both sides after reset"
begin
  for p: pair_t do
    counter[p] := 0;
    limit[p] := 0;
    returned[p].start := false;
    returned[p].sequence := 0;
    returned[p].cumulative := 0;
    draining[p] := true;
    cells[p] := 0;
    wire[p].count := 0;
    undefine wire[p].entry;
    reset_since_launch[p] := false;
    buffers[p] := 0;
    pending[p] := 0;
    freed[p].sequence := 0;
    freed[p].cumulative := 0;
    lost[p] := 0;
    deficit[p] := 0;
    missed[p] := false;
    restarted[p] := false;
    settled[p] := false;
  endfor;
  hold := true;
end;

invariant "counter never above the limit"
  forall p: pair_t do counter[p] <= limit[p] endforall;

invariant "no credit counted twice"
  forall p: pair_t do draining[p] | owed(p) + deficit[p] <= limit[p] endforall;

invariant "every credit accounted for"
  forall p: pair_t do draining[p] | owed(p) + deficit[p] = limit[p] endforall;

invariant "a quiet link has every credit home"
  forall p: pair_t do
    draining[p] | !(cells[p] = 0 & buffers[p] = 0 & pending[p] = 0 & wire[p].count = 0 & lost[p] = 0)
    | counter[p] + deficit[p] = limit[p]
  endforall;
