const
  WINDOW: 4;
  TAGS: 8;
  START_TAG: 6;
  PACKETS: 6;
  KINDS: 4;
  QUEUE_DEPTH: 2;
  READ_DEPTH: 2;
  SLOTS: 4;
  CELL_DEPTH: 2;
  RETURN_LATENCY: 2;

  -- design rules under check
  VALID_WHEN_IN_SRAM: true;
  QUEUE_DRAINS_FIRST: true;
  HEAD_WAITS_FOR_FETCH: true;
  SLOT_VALID_WHEN_IN_SRAM: true;

type
  tag_t: 0..TAGS-1;
  position_t: 0..PACKETS;
  entry_t: 0..WINDOW-1;
  bank_t: 0..1;
  row_t: 0..WINDOW-1;
  beat_t: 0..1;
  kind_t: 0..KINDS-1;
  cells_t: 0..2;
  slot_t: 0..SLOTS-1;

  beat_id_t: record
    tag: tag_t;
    beat: beat_t;
  end;

  cell_id_t: record
    tag: tag_t;
    index: 0..1;
  end;

  offer_t: record
    tag: tag_t;
    kind: kind_t;
    beat: beat_t;
  end;

  entry_record_t: record
    allocated: boolean;
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
  end;

  queued_t: record
    row: row_t;
    id: beat_id_t;
    last: boolean;
  end;

  read_t: record
    id: beat_id_t;
    kind: kind_t;
  end;

  request_t: record
    id: cell_id_t;
    age: 0..RETURN_LATENCY;
  end;

  bank_flags_t: array [bank_t] of boolean;

  held_t: record
    valid: boolean;
    slot: slot_t;
    id: cell_id_t;
  end;

var
  -- sender and intake
  sent: array [tag_t] of boolean;
  sent_kind: array [tag_t] of kind_t;
  offer_valid: boolean;
  offer: offer_t;
  head_seen: tag_t;

  -- write port and window table
  in_valid: boolean;
  in_beat: offer_t;
  table: array [entry_t] of entry_record_t;

  -- reorder store, banked by tag parity
  store: array [bank_t] of array [row_t] of beat_id_t;
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of queued_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;

  -- head tracker and read data
  head: tag_t;
  read_beat: beat_t;
  read_pending: boolean;
  read_data: read_t;
  read_fifo: array [0..READ_DEPTH-1] of read_t;
  read_count: 0..READ_DEPTH;

  -- fetch engine
  fetch_tag: tag_t;
  fetch_latched: boolean;
  fetch_remaining: cells_t;
  fetch_index: cells_t;
  outstanding: 0..SLOTS;
  in_flight: array [0..SLOTS-1] of request_t;
  in_flight_count: 0..SLOTS;

  -- cell buffer, banked by slot parity
  cell_in: held_t;
  write_slot: slot_t;
  read_slot: slot_t;
  allocated: 0..SLOTS;
  cell_store: array [slot_t] of cell_id_t;
  cell_present: array [slot_t] of boolean;
  holding: array [bank_t] of held_t;
  cell_pending: boolean;
  cell_data: cell_id_t;
  cell_fifo: array [0..CELL_DEPTH-1] of cell_id_t;
  cell_count: 0..CELL_DEPTH;

  -- splicer and order check
  cells_due: cells_t;
  splice_tag: tag_t;
  splice_index: cells_t;
  out_position: position_t;
  out_beat: beat_t;
  done_toggle: boolean;

-- kinds: one beat bare, two beats and a cell, one beat and two cells, one beat dropped

function last_beat(kind: kind_t): beat_t;
begin
  return (kind = 1) ? 1 : 0;
end;

function cells(kind: kind_t): cells_t;
begin
  return (kind = 1) ? 1 : ((kind = 2) ? 2 : 0);
end;

function dropped(kind: kind_t): boolean;
begin
  return kind = 3;
end;

function offset(tag: tag_t; base: tag_t): tag_t;
begin
  return (tag + TAGS - base) % TAGS;
end;

function position(tag: tag_t): tag_t;
begin
  return offset(tag, START_TAG);
end;

function tag_at(p: position_t): tag_t;
begin
  return (START_TAG + p) % TAGS;
end;

function row_of(e: entry_t; beat: beat_t): row_t;
begin
  return (e / 2) * 2 + beat;
end;

function entry_of(row: row_t; b: bank_t): entry_t;
begin
  return (row / 2) * 2 + b;
end;

procedure skip_dropped();
begin
  while out_position < PACKETS & sent[tag_at(out_position)] & dropped(sent_kind[tag_at(out_position)]) do
    out_position := out_position + 1;
  endwhile;
end;

procedure check_beat(id: beat_id_t);
begin
  skip_dropped();
  assert out_position < PACKETS & sent[tag_at(out_position)] "word of a tag never presented";
  assert id.tag = tag_at(out_position) & id.beat = out_beat "header beat out of order";
end;

procedure packet_done();
begin
  out_position := out_position + 1;
  out_beat := 0;
  skip_dropped();
end;

procedure drain_queues(var busy: bank_flags_t);
var
  q: queued_t;
begin
  for i: bank_t do
    if !busy[i] & queue_count[i] > 0 then
      q := queue[i][0];
      store[i][q.row] := q.id;
      for j: 0..QUEUE_DEPTH-2 do
        if j + 1 < queue_count[i] then
          queue[i][j] := queue[i][j + 1];
        endif;
      endfor;
      queue_count[i] := queue_count[i] - 1;
      undefine queue[i][queue_count[i]];
      if q.last & VALID_WHEN_IN_SRAM then
        table[entry_of(q.row, i)].valid := true;
      endif;
      busy[i] := true;
    endif;
  endfor;
end;

function all_done(): boolean;
begin
  return position(head) = PACKETS & !offer_valid & !in_valid & read_count = 0 & !read_pending
    & cell_count = 0 & !cell_pending & cells_due = 0 & in_flight_count = 0 & allocated = 0;
end;

ruleset k: 0..WINDOW-1; kind: kind_t do
  rule "offer header"
    !offer_valid & position((head_seen + k) % TAGS) < PACKETS & !sent[(head_seen + k) % TAGS]
  ==>
  begin
    offer_valid := true;
    offer.tag := (head_seen + k) % TAGS;
    offer.kind := kind;
    offer.beat := 0;
    sent[offer.tag] := true;
    sent_kind[offer.tag] := kind;
  end;
end;

ruleset ret: boolean; ready: boolean do
  rule "cycle"
    !all_done()
    & (ret -> in_flight_count > 0)
    -- a cell at the return bound comes back in this cycle
    & (!ret -> !(in_flight_count > 0 & in_flight[0].age = RETURN_LATENCY))
  ==>
  var
    id: beat_id_t;
    read: read_t;
    cell: cell_id_t;
    h: entry_t;
    e: entry_t;
    b: bank_t;
    row: row_t;
    do_read: boolean;
    read_bank: bank_t;
    retire: boolean;
    accepted: boolean;
    last: boolean;
    busy: bank_flags_t;
    cell_busy: bank_flags_t;
    fetch_covers: boolean;
    room: boolean;
    old_head: tag_t;
  begin
    old_head := head;
    for i: bank_t do
      busy[i] := false;
      cell_busy[i] := false;
    endfor;

    -- splicer output
    if ready then
      if cells_due > 0 then
        if cell_count > 0 then
          cell := cell_fifo[0];
          assert cell.tag = splice_tag & cell.index = splice_index "cell of another packet";
          for i: 0..CELL_DEPTH-2 do
            if i + 1 < cell_count then
              cell_fifo[i] := cell_fifo[i + 1];
            endif;
          endfor;
          cell_count := cell_count - 1;
          undefine cell_fifo[cell_count];
          cells_due := cells_due - 1;
          splice_index := splice_index + 1;
          if cells_due = 0 then
            undefine splice_tag;
            splice_index := 0;
            packet_done();
          endif;
        endif;
      elsif read_count > 0 then
        read := read_fifo[0];
        check_beat(read.id);
        for i: 0..READ_DEPTH-2 do
          if i + 1 < read_count then
            read_fifo[i] := read_fifo[i + 1];
          endif;
        endfor;
        read_count := read_count - 1;
        undefine read_fifo[read_count];
        if read.id.beat = last_beat(read.kind) then
          if cells(read.kind) > 0 then
            cells_due := cells(read.kind);
            splice_tag := read.id.tag;
            splice_index := 0;
            out_beat := 0;
          else
            packet_done();
          endif;
        else
          out_beat := 1;
        endif;
      endif;
    endif;

    -- read data of the last cycle
    if read_pending then
      read_fifo[read_count] := read_data;
      read_count := read_count + 1;
      read_pending := false;
      undefine read_data;
    endif;
    if cell_pending then
      cell_fifo[cell_count] := cell_data;
      cell_count := cell_count + 1;
      cell_pending := false;
      undefine cell_data;
    endif;

    -- head tracker, reads have priority over writes
    h := head % WINDOW;
    do_read := false;
    retire := false;
    -- the entry is released with its last read, so the fetch engine must hold its descriptor by then
    fetch_covers := position(fetch_tag) > position(head)
      | (fetch_tag = head & (fetch_latched | table[h].valid));
    cover "head waits for fetch engine" table[h].valid & !fetch_covers;
    if table[h].valid & (fetch_covers | !HEAD_WAITS_FOR_FETCH) then
      assert table[h].tag = head "head entry holds another tag";
      if dropped(table[h].kind) then
        retire := true;
      elsif read_count < READ_DEPTH then
        do_read := true;
        read_bank := h % 2;
        row := row_of(h, read_beat);
        assert forall i: 0..QUEUE_DEPTH-1 do
          i >= queue_count[read_bank] | queue[read_bank][i].row != row
        end "read of a row whose beat waits in a queue";
        assert !isundefined(store[read_bank][row].tag) "read of a row never written";
        assert store[read_bank][row].tag = head & store[read_bank][row].beat = read_beat "read sees another beat";
        read_pending := true;
        read_data.id := store[read_bank][row];
        read_data.kind := table[h].kind;
        busy[read_bank] := true;
        if read_beat = last_beat(table[h].kind) then
          retire := true;
          read_beat := 0;
        else
          read_beat := 1;
        endif;
      endif;
    endif;

    -- fetch engine, from the table as it stood at the start of the cycle
    room := allocated + outstanding < SLOTS;
    e := fetch_tag % WINDOW;
    if !fetch_latched & position(fetch_tag) < PACKETS & offset(fetch_tag, old_head) < WINDOW & table[e].valid then
      assert table[e].tag = fetch_tag "fetch engine took another header";
      fetch_latched := true;
      fetch_remaining := dropped(table[e].kind) ? 0 : cells(table[e].kind);
      fetch_index := 0;
    endif;
    if fetch_latched & fetch_remaining > 0 & room then
      in_flight[in_flight_count].id.tag := fetch_tag;
      in_flight[in_flight_count].id.index := fetch_index;
      in_flight[in_flight_count].age := 0;
      in_flight_count := in_flight_count + 1;
      outstanding := outstanding + 1;
      fetch_remaining := fetch_remaining - 1;
      fetch_index := fetch_index + 1;
    endif;
    if fetch_latched & fetch_remaining = 0 then
      fetch_tag := (fetch_tag + 1) % TAGS;
      fetch_latched := false;
      fetch_index := 0;
    endif;

    -- store writes, a queued beat ahead of a new one
    if QUEUE_DRAINS_FIRST then
      drain_queues(busy);
    endif;

    accepted := false;
    if in_valid then
      e := in_beat.tag % WINDOW;
      b := e % 2;
      last := in_beat.beat = last_beat(in_beat.kind);
      id.tag := in_beat.tag;
      id.beat := in_beat.beat;
      if in_beat.beat = 0 then
        assert offset(in_beat.tag, head) < WINDOW "header outside the window";
        assert !table[e].allocated "first beat into a busy entry";
      else
        assert table[e].allocated & table[e].tag = in_beat.tag "second beat without its first";
      endif;
      if dropped(in_beat.kind) then
        accepted := true;
        table[e].valid := true;
      else
        row := row_of(e, in_beat.beat);
        if !busy[b] & (queue_count[b] = 0 | !QUEUE_DRAINS_FIRST) then
          store[b][row] := id;
          busy[b] := true;
          accepted := true;
          if last then
            table[e].valid := true;
          endif;
        elsif queue_count[b] < QUEUE_DEPTH then
          queue[b][queue_count[b]].row := row;
          queue[b][queue_count[b]].id := id;
          queue[b][queue_count[b]].last := last;
          queue_count[b] := queue_count[b] + 1;
          accepted := true;
          cover "second beat queued behind the first" in_beat.beat = 1 & queue_count[b] = 2;
          if last & !VALID_WHEN_IN_SRAM then
            table[e].valid := true;
          endif;
        endif;
      endif;
      if accepted & in_beat.beat = 0 then
        table[e].allocated := true;
        table[e].kind := in_beat.kind;
        table[e].tag := in_beat.tag;
      endif;
      if accepted then
        in_valid := false;
        undefine in_beat;
      endif;
    endif;

    if !QUEUE_DRAINS_FIRST then
      drain_queues(busy);
    endif;

    -- head advance releases the entry
    if retire then
      table[h].allocated := false;
      table[h].valid := false;
      undefine table[h].kind;
      undefine table[h].tag;
      undefine store[h % 2][row_of(h, 0)];
      undefine store[h % 2][row_of(h, 1)];
      head := (head + 1) % TAGS;
      cover "head wraps" head = 0;
    endif;

    -- cell buffer read, from the store or by bypass
    if allocated > 0 & cell_count < CELL_DEPTH then
      b := read_slot % 2;
      if cell_present[read_slot] then
        assert !isundefined(cell_store[read_slot].tag) "read of an empty slot";
        cell_pending := true;
        cell_data := cell_store[read_slot];
        cell_present[read_slot] := false;
        undefine cell_store[read_slot];
        cell_busy[b] := true;
        read_slot := (read_slot + 1) % SLOTS;
        allocated := allocated - 1;
      elsif holding[b].valid & holding[b].slot = read_slot then
        cell_fifo[cell_count] := holding[b].id;
        cell_count := cell_count + 1;
        holding[b].valid := false;
        undefine holding[b].slot;
        undefine holding[b].id;
        cell_present[read_slot] := false;
        read_slot := (read_slot + 1) % SLOTS;
        allocated := allocated - 1;
      elsif cell_in.valid & cell_in.slot = read_slot then
        cover "cell bypassed from input" true;
        cell_fifo[cell_count] := cell_in.id;
        cell_count := cell_count + 1;
        cell_in.valid := false;
        undefine cell_in.slot;
        undefine cell_in.id;
        read_slot := (read_slot + 1) % SLOTS;
        allocated := allocated - 1;
      endif;
    endif;

    -- cell buffer writes, a held cell ahead of a new one
    for i: bank_t do
      if !cell_busy[i] & holding[i].valid then
        cell_store[holding[i].slot] := holding[i].id;
        cell_present[holding[i].slot] := true;
        holding[i].valid := false;
        undefine holding[i].slot;
        undefine holding[i].id;
        cell_busy[i] := true;
      endif;
    endfor;
    if cell_in.valid then
      b := cell_in.slot % 2;
      if !cell_busy[b] & !holding[b].valid then
        cell_store[cell_in.slot] := cell_in.id;
        cell_present[cell_in.slot] := true;
      else
        assert !holding[b].valid "holding register overrun";
        cover "cell held behind a read" cell_busy[b];
        holding[b] := cell_in;
      endif;
      cell_in.valid := false;
      undefine cell_in.slot;
      undefine cell_in.id;
    endif;

    -- packet buffer returns a cell
    if ret then
      cell_in.valid := true;
      cell_in.slot := write_slot;
      cell_in.id := in_flight[0].id;
      for i: 0..SLOTS-2 do
        if i + 1 < in_flight_count then
          in_flight[i] := in_flight[i + 1];
        endif;
      endfor;
      in_flight_count := in_flight_count - 1;
      undefine in_flight[in_flight_count];
      assert outstanding > 0 "cell with none outstanding";
      outstanding := outstanding - 1;
      if !SLOT_VALID_WHEN_IN_SRAM then
        cell_present[write_slot] := true;
      endif;
      write_slot := (write_slot + 1) % SLOTS;
      allocated := allocated + 1;
    endif;
    for i: 0..SLOTS-1 do
      if i < in_flight_count & in_flight[i].age < RETURN_LATENCY then
        in_flight[i].age := in_flight[i].age + 1;
      endif;
    endfor;

    -- intake side: beat handed over, head registered
    if !in_valid & offer_valid then
      in_valid := true;
      in_beat := offer;
      if offer.beat < last_beat(offer.kind) then
        offer.beat := 1;
      else
        offer_valid := false;
        undefine offer;
      endif;
    endif;
    head_seen := old_head;
  end;
end;

rule "all packets out"
  all_done()
==>
begin
  skip_dropped();
  assert out_position = PACKETS "packets missing at the end";
  done_toggle := !done_toggle;
end;

startstate "reset"
begin
  for t: tag_t do
    sent[t] := false;
  endfor;
  undefine sent_kind;
  offer_valid := false;
  undefine offer;
  head_seen := START_TAG;
  in_valid := false;
  undefine in_beat;
  for e: entry_t do
    table[e].allocated := false;
    table[e].valid := false;
  endfor;
  undefine store;
  undefine queue;
  for b: bank_t do
    queue_count[b] := 0;
    holding[b].valid := false;
  endfor;
  head := START_TAG;
  read_beat := 0;
  read_pending := false;
  undefine read_data;
  undefine read_fifo;
  read_count := 0;
  fetch_tag := START_TAG;
  fetch_latched := false;
  fetch_remaining := 0;
  fetch_index := 0;
  outstanding := 0;
  undefine in_flight;
  in_flight_count := 0;
  cell_in.valid := false;
  write_slot := 0;
  read_slot := 0;
  allocated := 0;
  undefine cell_store;
  for s: slot_t do
    cell_present[s] := false;
  endfor;
  cell_pending := false;
  undefine cell_data;
  undefine cell_fifo;
  cell_count := 0;
  cells_due := 0;
  splice_index := 0;
  out_position := 0;
  out_beat := 0;
  done_toggle := false;
end;

invariant "valid entries sit in the window"
  forall e: entry_t do
    table[e].valid -> (table[e].allocated & offset(table[e].tag, head) < WINDOW & table[e].tag % WINDOW = e)
  end;

invariant "slots counted"
  allocated + outstanding <= SLOTS & in_flight_count = outstanding;
