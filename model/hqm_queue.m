-- SIZES

const
  CLASSES: 2;
  CELLS: 4;
  TAGS: 2;
  CHANNEL_DEPTH: 8;

type
  class_t: 0..CLASSES - 1;
  cell_t: 0..CELLS - 1;
  tag_t: 0..TAGS - 1;
  count_t: 0..CELLS;
  slot_t: 0..CHANNEL_DEPTH - 1;
  depth_t: 0..CHANNEL_DEPTH;

  -- admission to free list, free list to admission, admission to queue
  -- table, queue table to store, store to queue table, queue table to
  -- free list
  channel_t: enum { ADMIT_FREE, FREE_ADMIT, ADMIT_TABLE, TABLE_STORE, STORE_TABLE, TABLE_FREE };

  kind_t: enum { ALLOC, CELL, FREED, ENQUEUE, WRITE, LINK, DEQUEUE, HEADER, FREE };

  message_t: record
    kind: kind_t;
    cls: class_t;
    cell: cell_t;
    tag: tag_t;            -- header data
    next: cell_t;
    meta: tag_t;           -- header metadata
    linked: boolean;       -- dequeue needs the descriptor
  end;

  channel_q: record
    count: depth_t;
    slots: array [slot_t] of message_t;
  end;

  admit_state_t: enum { ADMIT_IDLE, ADMIT_WAIT };
  table_state_t: enum { TABLE_IDLE, TABLE_READ };

  owner_state_t: enum { FREE_CELL, GRANTED, QUEUED, LEAVING };

  owner_t: record
    state: owner_state_t;
    cls: class_t;
  end;

  descriptor_t: record
    next: cell_t;
    meta: tag_t;
  end;

var
  channel: array [channel_t] of channel_q;

  -- ADMISSION
  admit_state: admit_state_t;
  admit_cls: class_t;
  admit_tag: tag_t;
  stored: array [class_t] of count_t;

  -- FREE LIST
  free_map: array [cell_t] of boolean;

  -- QUEUE TABLE
  table_state: table_state_t;
  reading_cls: class_t;
  reading_cell: cell_t;
  reading_single: boolean;
  reading_meta: tag_t;
  head: array [class_t] of cell_t;
  tail: array [class_t] of cell_t;
  tail_meta: array [class_t] of tag_t;
  queued: array [class_t] of count_t;

  -- STORE
  desc: array [cell_t] of descriptor_t;
  bank: array [cell_t] of tag_t;

  -- CHECKER
  owner: array [cell_t] of owner_t;
  expected: array [class_t] of array [cell_t] of tag_t;
  expected_count: array [class_t] of count_t;

-- CHANNELS

procedure send(ch: channel_t; m: message_t);
begin
  assert channel[ch].count < CHANNEL_DEPTH "channel overflow";
  channel[ch].slots[channel[ch].count] := m;
  channel[ch].count := channel[ch].count + 1;
end;

procedure receive(ch: channel_t);
begin
  for i: 0..CHANNEL_DEPTH - 2 do
    if i + 1 < channel[ch].count then
      channel[ch].slots[i] := channel[ch].slots[i + 1];
    else
      undefine channel[ch].slots[i];
    endif;
  endfor;
  undefine channel[ch].slots[CHANNEL_DEPTH - 1];
  channel[ch].count := channel[ch].count - 1;
end;

function message(kind: kind_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

-- CHECKER

procedure expect_pop(c: class_t; data: tag_t; meta: tag_t);
begin
  assert expected_count[c] > 0 "header out of an empty class";
  assert data = expected[c][0] "header data lost or out of order";
  assert meta = expected[c][0] "header metadata lost or out of order";
  for i: 0..CELLS - 2 do
    if i + 1 < expected_count[c] then
      expected[c][i] := expected[c][i + 1];
    else
      undefine expected[c][i];
    endif;
  endfor;
  undefine expected[c][CELLS - 1];
  expected_count[c] := expected_count[c] - 1;
end;

function total_stored(): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: class_t do
    total := total + stored[c];
  endfor;
  return total;
end;

function total_expected(): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: class_t do
    total := total + expected_count[c];
  endfor;
  return total;
end;

function quiet(): boolean;
begin
  return admit_state = ADMIT_IDLE & table_state = TABLE_IDLE &
    forall ch: channel_t do channel[ch].count = 0 endforall;
end;

-- With no message in flight, every class list runs from its head through
-- the descriptors to its tail, holds exactly its own cells and carries the
-- admitted tags in order.
function lists_hold(): boolean;
var
  cell: cell_t;
  visited: array [cell_t] of boolean;
  holders: count_t;
begin
  for k: cell_t do
    visited[k] := false;
  endfor;
  for c: class_t do
    if stored[c] != queued[c] | expected_count[c] != queued[c] then
      return false;
    endif;
    holders := 0;
    for k: cell_t do
      if owner[k].state = QUEUED & owner[k].cls = c then
        holders := holders + 1;
      endif;
    endfor;
    if holders != queued[c] then
      return false;
    endif;
    if queued[c] > 0 then
      cell := head[c];
      for i: 1..CELLS do
        if i <= queued[c] then
          if visited[cell] | owner[cell].state != QUEUED | owner[cell].cls != c then
            return false;
          endif;
          visited[cell] := true;
          if bank[cell] != expected[c][i - 1] then
            return false;
          endif;
          if i = queued[c] then
            if cell != tail[c] | tail_meta[c] != expected[c][i - 1] then
              return false;
            endif;
          else
            if desc[cell].meta != expected[c][i - 1] then
              return false;
            endif;
            cell := desc[cell].next;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- RESET

startstate "reset"
begin
  for ch: channel_t do
    channel[ch].count := 0;
    undefine channel[ch].slots;
  endfor;

  admit_state := ADMIT_IDLE;
  undefine admit_cls;
  undefine admit_tag;

  table_state := TABLE_IDLE;
  undefine reading_cls;
  undefine reading_cell;
  undefine reading_single;
  undefine reading_meta;
  undefine head;
  undefine tail;
  undefine tail_meta;

  for c: class_t do
    stored[c] := 0;
    queued[c] := 0;
    expected_count[c] := 0;
  endfor;
  undefine expected;

  for k: cell_t do
    free_map[k] := true;
    owner[k].state := FREE_CELL;
    undefine owner[k].cls;
  endfor;
  undefine desc;
  undefine bank;
end;

-- ADMISSION

-- A header is admitted only while the admission count leaves a cell free,
-- and then asks the free list for one.
ruleset c: class_t; t: tag_t do
  rule "header arrives"
    admit_state = ADMIT_IDLE
  ==>
  var
    m: message_t;
  begin
    if total_stored() < CELLS then
      assert total_expected() < CELLS "admitted while every cell holds a header";
      stored[c] := stored[c] + 1;
      expected[c][expected_count[c]] := t;
      expected_count[c] := expected_count[c] + 1;
      admit_state := ADMIT_WAIT;
      admit_cls := c;
      admit_tag := t;
      m := message(ALLOC);
      send(ADMIT_FREE, m);
    else
      cover "header dropped, no cell" true;
    endif;
  end;
end;

rule "admission receives"
  channel[FREE_ADMIT].count > 0
==>
var
  m: message_t;
  e: message_t;
begin
  m := channel[FREE_ADMIT].slots[0];
  receive(FREE_ADMIT);
  switch m.kind
  case CELL:
    assert admit_state = ADMIT_WAIT "cell granted to an idle admission";
    e := message(ENQUEUE);
    e.cls := admit_cls;
    e.cell := m.cell;
    e.tag := admit_tag;
    send(ADMIT_TABLE, e);
    admit_state := ADMIT_IDLE;
    undefine admit_cls;
    undefine admit_tag;
  case FREED:
    assert stored[m.cls] > 0 "freed cell of an empty class";
    cover "count falls while a cell request waits" admit_state = ADMIT_WAIT;
    stored[m.cls] := stored[m.cls] - 1;
  else
    error "admission got an unexpected message";
  endswitch;
end;

-- FREE LIST

ruleset x: cell_t do
  rule "free list grants a cell"
    channel[ADMIT_FREE].count > 0 & free_map[x]
  ==>
  var
    m: message_t;
  begin
    assert channel[ADMIT_FREE].slots[0].kind = ALLOC "free list got an unexpected message";
    receive(ADMIT_FREE);
    assert owner[x].state = FREE_CELL "granted cell is held";
    free_map[x] := false;
    owner[x].state := GRANTED;
    m := message(CELL);
    m.cell := x;
    send(FREE_ADMIT, m);
  end;
end;

rule "free list has no cell"
  channel[ADMIT_FREE].count > 0 & forall x: cell_t do !free_map[x] endforall
==>
begin
  error "cell requested while none is free";
end;

rule "free list receives a free"
  channel[TABLE_FREE].count > 0
==>
var
  m: message_t;
  r: message_t;
begin
  m := channel[TABLE_FREE].slots[0];
  receive(TABLE_FREE);
  assert m.kind = FREE "free list got an unexpected message";
  assert !free_map[m.cell] & owner[m.cell].state = LEAVING "free of a cell that is not leaving";
  free_map[m.cell] := true;
  owner[m.cell].state := FREE_CELL;
  undefine owner[m.cell].cls;
  r := message(FREED);
  r.cls := m.cls;
  send(FREE_ADMIT, r);
end;

-- QUEUE TABLE

-- The header write goes through the table's own channel to the store, so
-- that it reaches the store ahead of any read of the same cell.
rule "table receives an enqueue"
  channel[ADMIT_TABLE].count > 0
==>
var
  m: message_t;
  w: message_t;
  l: message_t;
  c: class_t;
  y: cell_t;
begin
  m := channel[ADMIT_TABLE].slots[0];
  receive(ADMIT_TABLE);
  assert m.kind = ENQUEUE "table got an unexpected message";
  c := m.cls;
  y := m.cell;
  assert owner[y].state = GRANTED "enqueue of a cell not granted";
  owner[y].state := QUEUED;
  owner[y].cls := c;

  w := message(WRITE);
  w.cell := y;
  w.tag := m.tag;
  send(TABLE_STORE, w);

  cover "enqueue while the last header of its class is read"
    table_state = TABLE_READ & reading_cls = c & reading_single;
  cover "link while its class is read"
    table_state = TABLE_READ & reading_cls = c & queued[c] > 0;
  if queued[c] = 0 then
    head[c] := y;
  else
    l := message(LINK);
    l.cell := tail[c];
    l.next := y;
    l.meta := tail_meta[c];
    send(TABLE_STORE, l);
  endif;
  tail[c] := y;
  tail_meta[c] := m.tag;
  queued[c] := queued[c] + 1;
end;

-- The egress may take a header at any time; the highest class goes first.
rule "table starts a dequeue"
  table_state = TABLE_IDLE & exists c: class_t do queued[c] > 0 endexists
==>
var
  c: class_t;
  x: cell_t;
  m: message_t;
begin
  for k: class_t do
    if queued[k] > 0 then
      c := k;
    endif;
  endfor;
  x := head[c];
  assert owner[x].state = QUEUED & owner[x].cls = c "dequeue of a cell that its class does not hold";
  owner[x].state := LEAVING;

  table_state := TABLE_READ;
  reading_cls := c;
  reading_cell := x;
  reading_single := queued[c] = 1;

  m := message(DEQUEUE);
  m.cell := x;
  m.linked := !reading_single;
  send(TABLE_STORE, m);

  -- the last header leaves the table at once, with its metadata
  queued[c] := queued[c] - 1;
  if reading_single then
    reading_meta := tail_meta[c];
    undefine head[c];
    undefine tail[c];
    undefine tail_meta[c];
  endif;
end;

rule "table receives a header"
  channel[STORE_TABLE].count > 0
==>
var
  m: message_t;
  f: message_t;
  meta: tag_t;
begin
  m := channel[STORE_TABLE].slots[0];
  receive(STORE_TABLE);
  assert m.kind = HEADER & table_state = TABLE_READ "table got an unexpected message";
  if reading_single then
    meta := reading_meta;
  else
    meta := m.meta;
    head[reading_cls] := m.next;
  endif;
  expect_pop(reading_cls, m.tag, meta);

  f := message(FREE);
  f.cell := reading_cell;
  f.cls := reading_cls;
  send(TABLE_FREE, f);

  table_state := TABLE_IDLE;
  undefine reading_cls;
  undefine reading_cell;
  undefine reading_single;
  undefine reading_meta;
end;

-- STORE

-- A descriptor is written once, when its successor arrives, and read once.
-- Both entries of a cell are cleared by its read.
rule "store receives"
  channel[TABLE_STORE].count > 0
==>
var
  m: message_t;
  r: message_t;
begin
  m := channel[TABLE_STORE].slots[0];
  receive(TABLE_STORE);
  switch m.kind
  case WRITE:
    assert isundefined(bank[m.cell]) "header written over a stored one";
    bank[m.cell] := m.tag;
  case LINK:
    assert isundefined(desc[m.cell].next) "descriptor written twice";
    desc[m.cell].next := m.next;
    desc[m.cell].meta := m.meta;
    cover "read of a cell waits behind its link"
      exists i: slot_t do
        i < channel[TABLE_STORE].count &
        channel[TABLE_STORE].slots[i].kind = DEQUEUE &
        channel[TABLE_STORE].slots[i].cell = m.cell
      endexists;
  case DEQUEUE:
    assert !isundefined(bank[m.cell]) "read of a header not yet written";
    r := message(HEADER);
    r.tag := bank[m.cell];
    if m.linked then
      assert !isundefined(desc[m.cell].next) "read of a descriptor not yet linked";
      r.next := desc[m.cell].next;
      r.meta := desc[m.cell].meta;
    endif;
    send(STORE_TABLE, r);
    undefine bank[m.cell];
    undefine desc[m.cell];
  else
    error "store got an unexpected message";
  endswitch;
end;

-- PROPERTIES

invariant "every cell free or held exactly once"
  forall k: cell_t do
    free_map[k] = (owner[k].state = FREE_CELL)
  endforall;

invariant "class lists in order with their data when quiet"
  !quiet() | lists_hold();

liveness "stored headers drain"
  quiet() & total_stored() = 0;
