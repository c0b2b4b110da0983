const
  PIPES: 2;
  WINDOW: 2;
  TAGS: 8;
  BEHIND_FROM: 6;
  START_TAG: 6;
  -- A run without a reset sends PACKETS headers, none of them dropped or stale, which lets a live tag reach
  -- offset PACKETS - 1. A run with a reset sends PACKETS_BEFORE_RESET headers before it and PACKETS_AFTER_RESET
  -- after it, each time with a stale one. The split keeps the state space small enough for the time-out.
  PACKETS: 5;
  PACKETS_BEFORE_RESET: 3;
  PACKETS_AFTER_RESET: 2;
  MAX_CELLS: 2;
  PIPE_BEATS: 2;
  BUFFER_SLOTS: 2;
  IN_FLIGHT: 4;
  RETURN_LATENCY: 2;
  CREDIT_LIMIT: 1;
  INTAKE_LAG: 2;
  RESETS: 1;

  -- design rules under check
  INTAKE_HOLDS_AHEAD: true;
  QUIET_CYCLES: 2;
  ENABLE_WAITS_FOR_CREDITS: true;

type
  pipe_t: 0..PIPES-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..WINDOW-1;
  beat_t: 0..1;
  beats_t: 1..2;
  cells_t: 0..MAX_CELLS;
  epoch_t: 0..1;

  header_t: record
    tag: tag_t;
    beats: beats_t;
    cells: cells_t;
    drop: boolean;
    stale: boolean;
    epoch: epoch_t;
  end;

  beat_record_t: record
    header: header_t;
    beat: beat_t;
  end;

  pipe_record_t: record
    presenting: boolean;
    pin: beat_record_t;
    count: 0..PIPE_BEATS;
    queue: array [0..PIPE_BEATS-1] of beat_record_t;
  end;

  entry_record_t: record
    valid: boolean;
    written: 0..2;
    beats: beats_t;
    cells: cells_t;
    drop: boolean;
    owner: array [beat_t] of tag_t;
    epoch: epoch_t;
  end;

  cell_t: record
    tag: tag_t;
    index: cells_t;
    epoch: epoch_t;
  end;

  request_t: record
    cell: cell_t;
    age: 0..RETURN_LATENCY;
  end;

  decision_t: enum { idle, writing, discarding };
  send_state_t: enum { unsent, presented, accepted };

var
  epoch: epoch_t;
  resets_left: 0..RESETS;

  -- sender, tags oldest .. oldest + WINDOW - 1 may be presented
  oldest: tag_t;
  sent: array [entry_t] of send_state_t;
  stale_left: boolean;
  stale_out: boolean;
  stale_tag: tag_t;

  -- intake
  pipes: array [pipe_t] of pipe_record_t;
  intake_head: tag_t;
  matched: boolean;
  match: pipe_t;
  port_valid: boolean;
  port: beat_record_t;

  -- window and head
  head: tag_t;
  decision: decision_t;
  window: array [entry_t] of entry_record_t;

  -- fetch engine and cell buffer
  fetch_offset: 0..WINDOW;
  fetch_index: cells_t;
  quiet: 0..QUIET_CYCLES;
  outstanding: 0..IN_FLIGHT;
  in_flight: array [0..IN_FLIGHT-1] of request_t;
  in_flight_count: 0..IN_FLIGHT;
  buffer: array [0..BUFFER_SLOTS-1] of cell_t;
  buffer_count: 0..BUFFER_SLOTS;

  -- splicer, credits and receiver
  sending: boolean;
  cells_sent: cells_t;
  enabled: boolean;
  words_out: 0..CREDIT_LIMIT;
  received: 0..CREDIT_LIMIT+1;
  returning: 0..CREDIT_LIMIT+1;

function offset(tag: tag_t; base: tag_t): tag_t;
begin
  return (tag + TAGS - base) % TAGS;
end;

-- the sender presents tags first_tag() .. first_tag() + packets() - 1 of this epoch
function first_tag(): tag_t;
begin
  return (resets_left = 0 & epoch = 1) ? 0 : START_TAG;
end;

function packets(): 0..PACKETS;
begin
  if epoch = 1 then
    return PACKETS_AFTER_RESET;
  elsif resets_left > 0 then
    return PACKETS_BEFORE_RESET;
  endif;
  return PACKETS;
end;

function held(tag: tag_t): boolean;
begin
  return INTAKE_HOLDS_AHEAD & offset(tag, intake_head) >= WINDOW & offset(tag, intake_head) < BEHIND_FROM;
end;

function head_entry(): entry_t;
begin
  return head % WINDOW;
end;

function due(): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do i < in_flight_count & in_flight[i].age = RETURN_LATENCY end;
end;

function drained(): boolean;
begin
  return forall p: pipe_t do !pipes[p].presenting & pipes[p].count = 0 end
    & !port_valid & forall e: entry_t do window[e].written = 0 end
    & in_flight_count = 0 & buffer_count = 0 & received = 0 & returning = 0;
end;

procedure clear_entry(e: entry_t);
begin
  window[e].valid := false;
  window[e].written := 0;
  undefine window[e].beats;
  undefine window[e].cells;
  undefine window[e].drop;
  undefine window[e].owner;
  undefine window[e].epoch;
end;

procedure send_word();
begin
  words_out := words_out + 1;
  received := received + 1;
end;

procedure retire_head();
begin
  clear_entry(head_entry());
  head := (head + 1) % TAGS;
  cover "head wraps" head = 0;
  if fetch_offset > 0 then
    fetch_offset := fetch_offset - 1;
  else
    fetch_index := 0;
  endif;
end;

procedure age_requests();
begin
  for i: 0..IN_FLIGHT-1 do
    if i < in_flight_count then
      in_flight[i].age := in_flight[i].age + 1;
    endif;
  endfor;
end;

procedure clear_core(start: tag_t);
begin
  oldest := start;
  for k: entry_t do
    sent[k] := unsent;
  endfor;
  stale_left := true;
  stale_out := false;
  undefine stale_tag;
  for p: pipe_t do
    pipes[p].presenting := false;
    undefine pipes[p].pin;
    pipes[p].count := 0;
    undefine pipes[p].queue;
  endfor;
  intake_head := start;
  matched := false;
  undefine match;
  port_valid := false;
  undefine port;
  head := start;
  decision := idle;
  for e: entry_t do
    clear_entry(e);
  endfor;
  fetch_offset := 0;
  fetch_index := 0;
  outstanding := 0;
  buffer_count := 0;
  undefine buffer;
  sending := false;
  cells_sent := 0;
  enabled := false;
  words_out := 0;
end;

-- sender

-- four kinds of header: one beat bare, two beats and a cell, one beat and two cells, two beats dropped
ruleset p: pipe_t; k: entry_t; kind: 0..3 do
  rule "present header"
    offset((oldest + k) % TAGS, first_tag()) < packets() & !pipes[p].presenting & sent[k] = unsent
    & (kind != 3 | packets() < PACKETS)
  ==>
  begin
    pipes[p].presenting := true;
    pipes[p].pin.beat := 0;
    pipes[p].pin.header.tag := (oldest + k) % TAGS;
    pipes[p].pin.header.beats := (kind % 2) + 1;
    pipes[p].pin.header.cells := (kind = 1 | kind = 2) ? kind : 0;
    pipes[p].pin.header.drop := kind = 3;
    pipes[p].pin.header.stale := false;
    pipes[p].pin.header.epoch := epoch;
    sent[k] := presented;
  end;
end;

ruleset p: pipe_t; beats: beats_t do
  rule "present stale header"
    stale_left & !pipes[p].presenting
  ==>
  begin
    stale_left := false;
    pipes[p].presenting := true;
    pipes[p].pin.beat := 0;
    pipes[p].pin.header.tag := (head + TAGS - 1) % TAGS;
    pipes[p].pin.header.beats := beats;
    pipes[p].pin.header.cells := 0;
    pipes[p].pin.header.drop := false;
    pipes[p].pin.header.stale := true;
    pipes[p].pin.header.epoch := epoch;
    stale_out := true;
    stale_tag := pipes[p].pin.header.tag;
  end;
end;

-- intake

ruleset p: pipe_t do
  rule "accept beat at pins"
    pipes[p].presenting & pipes[p].count < PIPE_BEATS
  ==>
  var
    pin: beat_record_t;
    moved: boolean;
  begin
    pin := pipes[p].pin;
    pipes[p].queue[pipes[p].count] := pin;
    pipes[p].count := pipes[p].count + 1;
    if pin.beat + 1 < pin.header.beats then
      pipes[p].pin.beat := 1;
    else
      pipes[p].presenting := false;
      undefine pipes[p].pin;
      if !pin.header.stale then
        sent[offset(pin.header.tag, oldest)] := accepted;
      endif;
      moved := true;
      while moved do
        moved := sent[0] = accepted;
        if moved then
          for k: entry_t do
            if k < WINDOW - 1 then
              sent[k] := sent[k + 1];
            endif;
          endfor;
          sent[WINDOW - 1] := unsent;
          oldest := (oldest + 1) % TAGS;
        endif;
      endwhile;
    endif;
  end;

  rule "match beat to lane"
    !port_valid & pipes[p].count > 0
    & (matched -> match = p)
    & (!matched -> (pipes[p].queue[0].beat = 0 & !held(pipes[p].queue[0].header.tag)))
  ==>
  begin
    port_valid := true;
    port := pipes[p].queue[0];
    for i: 0..PIPE_BEATS-1 do
      if i + 1 < pipes[p].count then
        pipes[p].queue[i] := pipes[p].queue[i + 1];
      endif;
    endfor;
    pipes[p].count := pipes[p].count - 1;
    undefine pipes[p].queue[pipes[p].count];
    if port.beat + 1 < port.header.beats then
      matched := true;
      match := p;
    else
      matched := false;
      undefine match;
    endif;
  end;
end;

rule "register head in intake"
  intake_head != head
==>
begin
  intake_head := head;
end;

-- write port

rule "write beat"
  port_valid
  & (port.beat = 1 | offset(port.header.tag, head) < WINDOW | offset(port.header.tag, head) >= BEHIND_FROM)
==>
var
  e: entry_t;
  last: boolean;
begin
  e := port.header.tag % WINDOW;
  last := port.beat + 1 = port.header.beats;
  if port.beat = 0 then
    if offset(port.header.tag, head) < WINDOW then
      decision := writing;
    else
      decision := discarding;
    endif;
  else
    assert decision != idle "second beat without a decision";
  endif;

  if decision = discarding then
    assert port.header.stale "live header discarded as stale";
    cover "stale header discarded" last & port.header.beats = 2;
    if last then
      stale_out := false;
      undefine stale_tag;
    endif;
  else
    assert !port.header.stale "stale header written into the window";
    if port.beat = 0 then
      assert !window[e].valid & window[e].written = 0 "first beat into a busy entry";
      window[e].written := 1;
      window[e].beats := port.header.beats;
      window[e].cells := port.header.cells;
      window[e].drop := port.header.drop;
      window[e].epoch := port.header.epoch;
      window[e].owner[0] := port.header.tag;
    else
      assert window[e].written = 1 "second beat without its first";
      cover "second beat written" true;
      window[e].written := 2;
      window[e].owner[1] := port.header.tag;
    endif;
    if last then
      window[e].valid := true;
    endif;
  endif;

  if last then
    decision := idle;
  endif;
  port_valid := false;
  undefine port;
end;

-- head and splicer

rule "retire dropped head"
  window[head_entry()].valid & window[head_entry()].drop & offset(head, intake_head) < INTAKE_LAG
==>
begin
  retire_head();
end;

rule "send header word"
  window[head_entry()].valid & !window[head_entry()].drop & !sending & enabled & words_out < CREDIT_LIMIT
==>
var
  e: entry_t;
begin
  e := head_entry();
  assert window[e].owner[0] = head & window[e].epoch = epoch "head entry holds another header";
  assert window[e].written = window[e].beats "head entry incomplete";
  if window[e].beats = 2 then
    assert window[e].owner[1] = head "second beat of another header";
  endif;
  sending := true;
  send_word();
end;

rule "send cell word"
  sending & cells_sent < window[head_entry()].cells & buffer_count > 0 & enabled & words_out < CREDIT_LIMIT
==>
begin
  assert buffer[0].tag = head & buffer[0].index = cells_sent & buffer[0].epoch = epoch "cell of another packet";
  for i: 0..BUFFER_SLOTS-1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  cells_sent := cells_sent + 1;
  send_word();
end;

rule "retire sent head"
  sending & cells_sent = window[head_entry()].cells & offset(head, intake_head) < INTAKE_LAG
==>
begin
  sending := false;
  cells_sent := 0;
  retire_head();
end;

-- fetch engine

rule "request cell"
  quiet = 0 & fetch_offset < WINDOW
  & window[(head + fetch_offset) % WINDOW].valid
  & !window[(head + fetch_offset) % WINDOW].drop
  & fetch_index < window[(head + fetch_offset) % WINDOW].cells
  & buffer_count + outstanding < BUFFER_SLOTS
==>
var
  e: entry_t;
begin
  e := (head + fetch_offset) % WINDOW;
  assert in_flight_count < IN_FLIGHT "packet buffer overrun";
  in_flight[in_flight_count].cell.tag := window[e].owner[0];
  in_flight[in_flight_count].cell.index := fetch_index;
  in_flight[in_flight_count].cell.epoch := window[e].epoch;
  in_flight[in_flight_count].age := 0;
  in_flight_count := in_flight_count + 1;
  outstanding := outstanding + 1;
  fetch_index := fetch_index + 1;
end;

rule "fetch next entry"
  fetch_offset < WINDOW
  & window[(head + fetch_offset) % WINDOW].valid
  & (window[(head + fetch_offset) % WINDOW].drop | fetch_index = window[(head + fetch_offset) % WINDOW].cells)
==>
begin
  fetch_offset := fetch_offset + 1;
  fetch_index := 0;
end;

rule "cell returns"
  in_flight_count > 0
==>
var
  cell: cell_t;
begin
  cell := in_flight[0].cell;
  for i: 0..IN_FLIGHT-1 do
    if i + 1 < in_flight_count then
      in_flight[i] := in_flight[i + 1];
    endif;
  endfor;
  in_flight_count := in_flight_count - 1;
  undefine in_flight[in_flight_count];
  if outstanding = 0 then
    assert cell.epoch != epoch "live cell dropped";
    cover "old cell dropped" true;
  else
    assert cell.epoch = epoch "cell from before the reset taken";
    assert buffer_count < BUFFER_SLOTS "cell buffer overrun";
    outstanding := outstanding - 1;
    buffer[buffer_count] := cell;
    buffer_count := buffer_count + 1;
  endif;
end;

rule "clock tick"
  (in_flight_count > 0 | quiet > 0) & !due()
==>
begin
  age_requests();
  if quiet > 0 then
    quiet := quiet - 1;
  endif;
end;

-- credits and receiver

rule "receiver takes word"
  received > 0
==>
begin
  received := received - 1;
  returning := returning + 1;
end;

rule "credit returns"
  returning > 0
==>
begin
  returning := returning - 1;
  cover "credit ignored after reset" words_out = 0;
  if words_out > 0 then
    words_out := words_out - 1;
  endif;
end;

rule "software enables lane"
  !enabled & received = 0 & (ENABLE_WAITS_FOR_CREDITS -> returning = 0)
==>
begin
  enabled := true;
end;

rule "all sent and drained"
  offset(oldest, first_tag()) = packets() & drained()
==>
begin
end;

-- core reset, one cycle long

rule "core reset"
  resets_left > 0 & !due()
==>
begin
  cover "reset with cells in flight" in_flight_count > 0 & buffer_count > 0;
  resets_left := resets_left - 1;
  epoch := 1 - epoch;
  age_requests();
  clear_core(0);
  quiet := QUIET_CYCLES;
end;

ruleset r: 0..RESETS do
  startstate "power up"
  begin
    epoch := 0;
    resets_left := r;
    clear_core(START_TAG);
    stale_left := r > 0;
    quiet := 0;
    in_flight_count := 0;
    undefine in_flight;
    received := 0;
    returning := 0;
  end;
end;

-- properties

invariant "receiver never overrun"
  received <= CREDIT_LIMIT;

invariant "live header never looks stale"
  forall p: pipe_t do
    (pipes[p].presenting & !pipes[p].pin.header.stale -> offset(pipes[p].pin.header.tag, head) < BEHIND_FROM)
    & forall i: 0..PIPE_BEATS-1 do
        (i < pipes[p].count & !pipes[p].queue[i].header.stale) -> offset(pipes[p].queue[i].header.tag, head) < BEHIND_FROM
      end
  end;

-- the intake registers head_tag every cycle, so its copy is never far behind
invariant "intake head lags by at most two"
  offset(head, intake_head) <= INTAKE_LAG;

cover "header held in intake"
  exists p: pipe_t do
    pipes[p].count > 0 & pipes[p].queue[0].beat = 0 & !port_valid & held(pipes[p].queue[0].header.tag)
  end;

-- A stale tag that falls more than TAGS - BEHIND_FROM behind the head before it is classified reads as ahead
-- or live. The specification limits how far behind a repeated tag may be, and such runs are left out.
assume "stale tag still behind the head"
  stale_out -> offset(stale_tag, head) >= BEHIND_FROM;
