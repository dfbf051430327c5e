-- link l is pair l and has a bank of its own, and every rule is one clock edge
const
  FULL_LIMIT: 1;
  SEQUENCE_COUNT: 4;
  NEWER_WINDOW: 1;
  COUNT_MODULUS: 4;
  FREED_MODULUS: 2;
  PENDING_MAX: 1;
  LINK_GAP: 2;
  IDLE_TIME: 2;

  -- rule choices, see README.rst
  ROOM_SEES_RESTORE: true;
  LIMIT_CLEARS_ELIGIBILITY: true;
  FORWARD_FROM_WRITE_STAGE: true;
  FORWARD_FROM_LAST_WRITE: true;

type
  link_t: 0..1;
  counter_t: -FULL_LIMIT..FULL_LIMIT;
  limit_t: 0..FULL_LIMIT;
  sequence_t: 0..SEQUENCE_COUNT-1;
  count_t: 0..COUNT_MODULUS-1;
  difference_t: -COUNT_MODULUS..COUNT_MODULUS;
  timer_t: 0..IDLE_TIME;
  kind_t: enum { header, credit_cell, resync, restart };
  focus_t: enum { returns, launches };

  word_t: record
    start: boolean;
    sequence: sequence_t;
    cumulative: count_t;
  end;

  field_t: record
    valid: boolean;
    kind: kind_t;
    link: link_t;
    value: count_t;
    sequence: sequence_t;
  end;

  events_t: record
    gap: boolean;
    stale: boolean;
    restore: boolean;
    fault: boolean;
    restart: boolean;
  end;

  launch_t: record
    valid: boolean;
    kind: kind_t;
    link: link_t;
    value: count_t;
    restart: boolean;
  end;

var
  -- Fields and releases are offered in separate runs to keep the state count
  -- down. Both have requests, grants and limit writes, and the run with fields
  -- uses link 0 only.
  focus: focus_t;

  -- return decoder
  returned: array [link_t] of word_t;
  input_stage: field_t;
  read_stage: field_t;
  read_data: word_t;
  write_stage: record
    valid: boolean;
    link: link_t;
    word: word_t;
    restore: boolean;
    difference: difference_t;
  end;
  -- the word written last edge is in the bank, so only its link is kept
  last_write: record
    valid: boolean;
    link: link_t;
  end;

  -- counters and picker
  counter: array [link_t] of counter_t;
  limit: array [link_t] of limit_t;
  eligible: array [link_t] of boolean;
  requested: array [link_t] of boolean;
  since_launch: array [link_t] of timer_t;
  resync_request: record
    valid: boolean;
    link: link_t;
  end;
  data_turn: link_t;
  control_turn: link_t;

  -- release counter
  pending: array [link_t] of 0..PENDING_MAX;
  freed: array [link_t] of 0..FREED_MODULUS-1;
  launch_stage: launch_t;
  hold: boolean;

  -- atomic reference and bookkeeping
  reference_word: array [link_t] of word_t;
  reference_counter: array [link_t] of counter_t;
  released: array [link_t] of 0..FREED_MODULUS-1;

function next_sequence(s: sequence_t): sequence_t;
begin
  if s = SEQUENCE_COUNT - 1 then
    return 1;
  endif;
  return s + 1;
end;

function signed_difference(value: count_t; base: count_t): difference_t;
var d: 0..COUNT_MODULUS-1;
begin
  d := (value + COUNT_MODULUS - base) % COUNT_MODULUS;
  if d >= COUNT_MODULUS / 2 then
    return d - COUNT_MODULUS;
  endif;
  return d;
end;

function no_events(): events_t;
var e: events_t;
begin
  e.gap := false;
  e.stale := false;
  e.restore := false;
  e.fault := false;
  e.restart := false;
  return e;
end;

-- One decision of the return decoder on a word and a counter. The pipeline
-- and the reference both use it, with their own view of word and room.
procedure decide(f: field_t; var word: word_t; room: difference_t;
                 var events: events_t; var credits: difference_t; var restore: difference_t);
var d: sequence_t;
var difference: difference_t;
begin
  events := no_events();
  credits := 0;
  restore := 0;

  if f.kind = restart then
    word.start := true;
    word.sequence := 0;
    word.cumulative := f.value;
    events.restart := true;

  elsif !word.start then
    word.sequence := f.sequence;
    if f.kind = resync then
      word.start := true;
      word.cumulative := f.value;
    else
      word.cumulative := (word.cumulative + f.value) % COUNT_MODULUS;
      credits := f.value;
    endif;

  else
    d := (f.sequence + SEQUENCE_COUNT - word.sequence) % SEQUENCE_COUNT;
    if d < 1 | d > NEWER_WINDOW then
      events.stale := true;
    else
      events.gap := d > 1;
      word.sequence := f.sequence;
      if f.kind = resync then
        difference := signed_difference(f.value, word.cumulative);
        if difference >= 1 & difference <= room then
          restore := difference;
          word.cumulative := f.value;
          events.restore := true;
        elsif difference != 0 then
          events.fault := true;
        endif;
      else
        word.cumulative := (word.cumulative + f.value) % COUNT_MODULUS;
        credits := f.value;
      endif;
    endif;
  endif;
end;

-- Numbers and counts of a link are compared only as differences, except the
-- restart, which has a kind of its own here. Every number and count of a link
-- is shifted to put its reference word at 0, so fields with a number of 0 that
-- are not restarts are also offered (a superset of the inputs).
procedure shift_field(var f: field_t; l: link_t; s: sequence_t; c: count_t);
begin
  if f.valid & f.link = l then
    if f.kind != restart then
      f.sequence := (f.sequence + SEQUENCE_COUNT - s) % SEQUENCE_COUNT;
    endif;
    if f.kind = resync | f.kind = restart then
      f.value := (f.value + COUNT_MODULUS - c) % COUNT_MODULUS;
    endif;
  endif;
end;

procedure shift_word(var w: word_t; s: sequence_t; c: count_t);
begin
  w.sequence := (w.sequence + SEQUENCE_COUNT - s) % SEQUENCE_COUNT;
  w.cumulative := (w.cumulative + COUNT_MODULUS - c) % COUNT_MODULUS;
end;

procedure normalize();
var s: sequence_t;
var c: count_t;
begin
  for l: link_t do
    s := reference_word[l].sequence;
    c := reference_word[l].cumulative;
    shift_word(reference_word[l], s, c);
    shift_word(returned[l], s, c);
    if write_stage.valid & write_stage.link = l then
      shift_word(write_stage.word, s, c);
    endif;
    if read_stage.valid & read_stage.link = l & !isundefined(read_data.start) then
      shift_word(read_data, s, c);
    endif;
    shift_field(input_stage, l, s, c);
    shift_field(read_stage, l, s, c);
  endfor;
end;

-- counter of one pair at one edge, a return clipped together with the rest
function next_counter(c: counter_t; granted: boolean; credits: difference_t; restore: difference_t;
                      old_limit: limit_t; new_limit: limit_t; var clipped: boolean): counter_t;
var sum: -4 * FULL_LIMIT..4 * FULL_LIMIT;
begin
  sum := c + restore + new_limit - old_limit;
  if granted then
    sum := sum - 1;
  endif;
  clipped := false;
  if credits > 0 then
    sum := sum + credits;
    if sum > new_limit then
      clipped := true;
      sum := new_limit;
    endif;
  endif;
  return sum;
end;

procedure clock(incoming: field_t; release: boolean; release_link: link_t;
                request: boolean; request_link: link_t;
                limit_write: boolean; limit_link: link_t; limit_value: limit_t;
                resync_asked: boolean; resync_link: link_t);
var word: word_t;
var reference: word_t;
var events: events_t;
var reference_events: events_t;
var credits: difference_t;
var restore: difference_t;
var reference_credits: difference_t;
var reference_restore: difference_t;
var room: difference_t;
var p: link_t;
var granted: array [link_t] of boolean;
var new_counter: array [link_t] of counter_t;
var new_limit: array [link_t] of limit_t;
var clipped: boolean;
var reference_clipped: boolean;
var launch: launch_t;
var chosen: boolean;
var l: link_t;
var sample: word_t;
begin
  -- A read at the write edge returns the old word. Any other read matches the
  -- bank, so only the old word is kept.
  if input_stage.valid & write_stage.valid & write_stage.link = input_stage.link then
    sample := returned[input_stage.link];
  else
    undefine sample;
  endif;

  -- decision on the field read last edge
  credits := 0;
  restore := 0;
  events := no_events();
  if read_stage.valid then
    p := read_stage.link;
    if isundefined(read_data.start) then
      word := returned[p];
    else
      word := read_data;
    endif;
    -- the older field in the write stage is written at this edge
    if FORWARD_FROM_LAST_WRITE & last_write.valid & last_write.link = p then
      word := returned[p];
    endif;
    if FORWARD_FROM_WRITE_STAGE & write_stage.valid & write_stage.link = p then
      word := write_stage.word;
    endif;

    assert word = reference_word[p] "decision reads a stale returned word";

    room := limit[p] - counter[p];
    if ROOM_SEES_RESTORE & write_stage.valid & write_stage.link = p then
      room := room - write_stage.difference;
    endif;
    decide(read_stage, word, room, events, credits, restore);

    reference := reference_word[p];
    decide(read_stage, reference, limit[p] - reference_counter[p], reference_events, reference_credits, reference_restore);
    assert events = reference_events "events differ from the atomic reference";
    assert word = reference "returned word differs from the atomic reference";
    assert credits = reference_credits & restore = reference_restore "credits differ from the atomic reference";
  endif;

  -- picker
  launch.valid := false;
  undefine launch.kind;
  undefine launch.link;
  undefine launch.value;
  undefine launch.restart;
  for i: link_t do
    granted[i] := false;
  endfor;

  chosen := false;
  if resync_request.valid & since_launch[resync_request.link] >= LINK_GAP then
    chosen := true;
    launch.valid := true;
    launch.kind := resync;
    launch.link := resync_request.link;
  endif;

  for k: 0..1 do
    l := (control_turn + k) % 2;
    if !chosen & !hold & since_launch[l] >= IDLE_TIME & pending[l] > 0 then
      chosen := true;
      launch.valid := true;
      launch.kind := credit_cell;
      launch.link := l;
      control_turn := (l + 1) % 2;
    endif;
  endfor;

  for k: 0..1 do
    l := (data_turn + k) % 2;
    if !chosen & requested[l] & eligible[l] & since_launch[l] >= LINK_GAP then
      chosen := true;
      granted[l] := true;
      data_turn := (l + 1) % 2;
      assert counter[l] > 0 "grant takes a credit that is not there";
      if !hold & pending[l] > 0 then
        launch.valid := true;
        launch.kind := header;
        launch.link := l;
      endif;
      since_launch[l] := 0;
    endif;
  endfor;

  if launch.valid then
    l := launch.link;
    launch.restart := launch.kind = resync & hold;
    if launch.kind = resync then
      resync_request.valid := false;
      undefine resync_request.link;
      launch.value := 0;
    else
      assert !hold "header or credit cell under the restart hold";
      launch.value := pending[l];
      pending[l] := 0;
    endif;
    -- a resync takes only its own slot off the idle count, which at IDLE_TIME = LINK_GAP leaves 0
    if launch.kind = resync then
      since_launch[l] := since_launch[l] - LINK_GAP;
    else
      since_launch[l] := 0;
    endif;
  endif;

  -- freed word read-modify-write, the sequence numbers are left to the message model
  if launch_stage.valid & launch_stage.kind != resync then
    l := launch_stage.link;
    freed[l] := (freed[l] + launch_stage.value) % FREED_MODULUS;
  endif;
  if launch.valid then
    -- the link gap keeps a second launch of the word away from the write
    assert !launch_stage.valid | launch_stage.link != launch.link "freed word read before its write";
  endif;
  launch_stage := launch;

  -- counters, limits and eligibility
  for i: link_t do
    new_limit[i] := limit[i];
  endfor;
  if limit_write then
    new_limit[limit_link] := limit_value;
  endif;

  for i: link_t do
    new_counter[i] := next_counter(counter[i], granted[i],
                                   (read_stage.valid & read_stage.link = i ? credits : 0),
                                   (write_stage.valid & write_stage.link = i ? write_stage.difference : 0),
                                   limit[i], new_limit[i], clipped);
    reference_counter[i] := next_counter(reference_counter[i], granted[i],
                                         (read_stage.valid & read_stage.link = i ? reference_credits : 0),
                                         (read_stage.valid & read_stage.link = i ? reference_restore : 0),
                                         limit[i], new_limit[i], reference_clipped);
    assert clipped = reference_clipped "clip differs from the atomic reference";
  endfor;

  for i: link_t do
    if granted[i] & new_counter[i] <= 0 then
      eligible[i] := false;
    elsif LIMIT_CLEARS_ELIGIBILITY & limit_write & limit_link = i & new_counter[i] <= 0 then
      eligible[i] := false;
    else
      eligible[i] := counter[i] > 0;
    endif;
    counter[i] := new_counter[i];
    limit[i] := new_limit[i];
    if granted[i] then
      requested[i] := false;
    endif;
    if since_launch[i] < IDLE_TIME & !(launch.valid & launch.link = i) & !granted[i] then
      since_launch[i] := since_launch[i] + 1;
    endif;
  endfor;

  -- returned word write and the next stages
  if write_stage.valid then
    returned[write_stage.link] := write_stage.word;
    last_write.valid := true;
    last_write.link := write_stage.link;
  else
    last_write.valid := false;
    undefine last_write.link;
  endif;

  if read_stage.valid then
    write_stage.valid := true;
    write_stage.link := read_stage.link;
    write_stage.word := word;
    write_stage.difference := restore;
    reference_word[read_stage.link] := reference;
  else
    write_stage.valid := false;
    undefine write_stage.link;
    undefine write_stage.word;
    write_stage.difference := 0;
  endif;

  read_data := sample;
  read_stage := input_stage;
  input_stage := incoming;

  -- inputs
  if release then
    assert pending[release_link] < PENDING_MAX "pending saturates";
    pending[release_link] := pending[release_link] + 1;
    released[release_link] := (released[release_link] + 1) % FREED_MODULUS;
  endif;
  if request then
    requested[request_link] := true;
  endif;
  if resync_asked then
    resync_request.valid := true;
    resync_request.link := resync_link;
  endif;

  normalize();
end;

function idle_field(): field_t;
var f: field_t;
begin
  f.valid := false;
  undefine f.kind;
  undefine f.link;
  undefine f.value;
  undefine f.sequence;
  return f;
end;

ruleset l: link_t; s: sequence_t; v: 1..1 do
  rule "return field"
    focus = returns & l = 0
  ==>
  var f: field_t;
  begin
    f.valid := true;
    f.kind := header;
    f.link := l;
    f.value := v;
    f.sequence := s;
    clock(f, false, 0, false, 0, false, 0, 0, false, 0);
  end;
endruleset;

ruleset l: link_t; v: count_t do
  rule "restart field"
    focus = returns & l = 0
  ==>
  var f: field_t;
  begin
    f.valid := true;
    f.kind := restart;
    f.link := l;
    f.value := v;
    f.sequence := 0;
    clock(f, false, 0, false, 0, false, 0, 0, false, 0);
  end;
endruleset;

ruleset l: link_t; s: sequence_t; v: count_t do
  -- a difference of -2 acts like -1
  rule "resync field"
    focus = returns & l = 0 & v != COUNT_MODULUS / 2
  ==>
  var f: field_t;
  begin
    f.valid := true;
    f.kind := resync;
    f.link := l;
    f.value := v;
    f.sequence := s;
    clock(f, false, 0, false, 0, false, 0, 0, false, 0);
  end;
endruleset;

ruleset l: link_t do
  rule "release"
    focus = launches & pending[l] < PENDING_MAX
  ==>
  begin
    clock(idle_field(), true, l, false, 0, false, 0, 0, false, 0);
  end;

  rule "request"
    (focus = launches | l = 0) & !requested[l]
  ==>
  begin
    clock(idle_field(), false, 0, true, l, false, 0, 0, false, 0);
  end;

  rule "resync request"
    focus = launches & !resync_request.valid
  ==>
  begin
    clock(idle_field(), false, 0, false, 0, false, 0, 0, true, l);
  end;

  ruleset v: limit_t do
    rule "limit write"
      (focus = launches | l = 0) & limit[l] != v
    ==>
    begin
      clock(idle_field(), false, 0, false, 0, true, l, v, false, 0);
    end;
  endruleset;
endruleset;

rule "idle cycle"
begin
  clock(idle_field(), false, 0, false, 0, false, 0, 0, false, 0);
end;

rule "software clears the restart hold"
  focus = launches & hold
==>
begin
  hold := false;
  clock(idle_field(), false, 0, false, 0, false, 0, 0, false, 0);
end;

ruleset start: focus_t do
startstate "after the clear"
begin
  focus := start;
  for l: link_t do
    returned[l].start := false;
    returned[l].sequence := 0;
    returned[l].cumulative := 0;
    counter[l] := 0;
    limit[l] := 0;
    eligible[l] := false;
    requested[l] := false;
    since_launch[l] := IDLE_TIME;
    pending[l] := 0;
    freed[l] := 0;
    reference_word[l] := returned[l];
    reference_counter[l] := 0;
    released[l] := 0;
  endfor;
  input_stage := idle_field();
  read_stage := idle_field();
  undefine read_data;
  write_stage.valid := false;
  write_stage.difference := 0;
  last_write.valid := false;
  resync_request.valid := false;
  data_turn := 0;
  control_turn := 0;
  launch_stage.valid := false;
  hold := true;
end;
endruleset;

invariant "counter never above the limit"
  forall l: link_t do counter[l] <= limit[l] endforall;

invariant "counter matches the atomic reference once the restore lands"
  forall l: link_t do
    counter[l] + (write_stage.valid & write_stage.link = l ? write_stage.difference : 0) = reference_counter[l]
  endforall;

invariant "freed count and pending add up to the releases"
  forall l: link_t do
    (freed[l] + pending[l]
     + (launch_stage.valid & launch_stage.link = l & launch_stage.kind != resync ? launch_stage.value : 0))
    % FREED_MODULUS = released[l]
  endforall;

invariant "eligible only with a credit"
  forall l: link_t do !eligible[l] | counter[l] > 0 endforall;
