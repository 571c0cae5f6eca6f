-- SIZES

const
  CLASSES: 2;
  BANK0_CELLS: 2;          -- bank 1 holds the rest
  CELLS: 4;
  TAGS: 2;                 -- two tag values find any swap of two headers
  FIFO_HEADERS: 2;
  EGRESS_HEADERS: 2;
  CONFIGS: 3;
  B0: false;               -- an enqueue that lost two conflicts in a row wins the next

type
  class_t: 0..CLASSES - 1;
  cell_t: 0..CELLS - 1;
  bank_t: 0..1;
  tag_t: 0..TAGS - 1;
  count_t: 0..CELLS;
  fifo_index_t: 0..FIFO_HEADERS - 1;
  fifo_count_t: 0..FIFO_HEADERS;
  egress_count_t: 0..EGRESS_HEADERS;
  config_t: 0..CONFIGS - 1;

  owner_state_t: enum { FREE, QUEUED, LEAVING };

  owner_t: record
    state: owner_state_t;
    cls: class_t;
  end;

  descriptor_t: record
    next: cell_t;
    meta: tag_t;
  end;

  next_free_t: record
    valid: boolean;
    cell: cell_t;
  end;

  dequeue_t: record
    valid: boolean;
    cls: class_t;
    cell: cell_t;
    single: boolean;       -- last header, metadata taken from the table
    meta: tag_t;
  end;

  enqueue_t: record
    valid: boolean;
    cls: class_t;
    cell: cell_t;
    tag: tag_t;
    link: boolean;
    link_cell: cell_t;
    link_meta: tag_t;
  end;

  pending_t: record
    valid: boolean;
    cls: class_t;
    tag: tag_t;
  end;

var
  -- CONFIGURATION
  headroom: array [class_t] of count_t;
  watermark: array [class_t] of count_t;

  -- INPUT FIFO
  fifo_cls: array [fifo_index_t] of class_t;
  fifo_tag: array [fifo_index_t] of tag_t;
  fifo_count: fifo_count_t;

  -- SLOT
  phase: 0..1;
  deq: dequeue_t;
  enq: enqueue_t;
  desc_q: descriptor_t;     -- descriptor registered at the macro pins
  word_q: tag_t;            -- header word 0 registered at the macro pins

  -- QUEUE TABLE
  head: array [class_t] of cell_t;
  tail: array [class_t] of cell_t;
  tail_meta: array [class_t] of tag_t;
  queued: array [class_t] of count_t;

  -- ADMISSION
  stored: array [class_t] of count_t;
  pending: pending_t;      -- admitted, waiting for its slot

  -- FREE LIST
  free_map: array [cell_t] of boolean;
  next_free: array [bank_t] of next_free_t;

  -- MACROS
  desc: array [cell_t] of descriptor_t;
  bank: array [cell_t] of tag_t;

  -- EGRESS
  egress_count: egress_count_t;

  -- BANK CONTROL
  loss_count: 0..3;        -- conflicts lost in a row by the waiting header, B0 only

  -- CHECKER
  owner: array [cell_t] of owner_t;
  expected: array [class_t] of array [cell_t] of tag_t;
  expected_count: array [class_t] of count_t;
  enq_waits: 0..3;         -- slot edges in a row at which the admitted header waited
  deq_waits: 0..2;         -- slot edges in a row at which a due dequeue did not run

-- HELPERS

function bank_of(cell: cell_t): bank_t;
begin
  return (cell < BANK0_CELLS ? 0 : 1);
end;

function first_free(map: array [cell_t] of boolean; b: bank_t): next_free_t;
var
  result: next_free_t;
begin
  result.valid := false;
  undefine result.cell;
  for cell: cell_t do
    if !result.valid & bank_of(cell) = b & map[cell] then
      result.valid := true;
      result.cell := cell;
    endif;
  endfor;
  return result;
end;

function max_count(a: count_t; b: count_t): count_t;
begin
  if a > b then
    return a;
  endif;
  return b;
end;

function shared_use(counts: array [class_t] of count_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: class_t do
    if counts[c] > headroom[c] then
      total := total + counts[c] - headroom[c];
    endif;
  endfor;
  return total;
end;

function total_stored(counts: array [class_t] of count_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: class_t do
    total := total + counts[c];
  endfor;
  return total;
end;

function shared_pool(): count_t;
var
  total: count_t;
begin
  total := 0;
  for c: class_t do
    total := total + headroom[c];
  endfor;
  return CELLS - total;
end;

procedure expect_push(c: class_t; t: tag_t);
begin
  expected[c][expected_count[c]] := t;
  expected_count[c] := expected_count[c] + 1;
end;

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

procedure fifo_pop();
begin
  for i: 0..FIFO_HEADERS - 2 do
    if i + 1 < fifo_count then
      fifo_cls[i] := fifo_cls[i + 1];
      fifo_tag[i] := fifo_tag[i + 1];
    else
      undefine fifo_cls[i];
      undefine fifo_tag[i];
    endif;
  endfor;
  undefine fifo_cls[FIFO_HEADERS - 1];
  undefine fifo_tag[FIFO_HEADERS - 1];
  fifo_count := fifo_count - 1;
end;

procedure clear_class(c: class_t);
begin
  undefine head[c];
  undefine tail[c];
  undefine tail_meta[c];
end;

-- ADMISSION

-- The header at the head of the input FIFO is decided once, in any cycle.
-- An admitted header counts at once and waits for its slot.
procedure admission(counts: array [class_t] of count_t);
var
  c: class_t;
  over_limit: boolean;
  over_pool: boolean;
  no_cell: boolean;
begin
  c := fifo_cls[0];
  over_limit := counts[c] >= max_count(watermark[c], headroom[c]);
  over_pool := counts[c] >= headroom[c] & shared_use(counts) >= shared_pool();
  no_cell := total_stored(counts) >= CELLS;
  if over_limit | over_pool | no_cell then
    assert counts[c] >= headroom[c] "header dropped below its headroom";
    assert over_limit | over_pool "cells full although headroom and pool leave one";
    cover "header dropped" true;
  else
    cover "full buffer, class below headroom admitted"
      counts[c] < headroom[c] & total_stored(counts) = CELLS - 1;
    pending.valid := true;
    pending.cls := c;
    pending.tag := fifo_tag[0];
    stored[c] := stored[c] + 1;
    expect_push(c, fifo_tag[0]);
  endif;
  fifo_pop();
end;

-- FIRST CYCLE OF THE SLOT

-- Descriptor and word 0 are registered at the macro pins, and the cell is
-- released when word 1 is addressed. The link of the last slot's enqueue
-- and its word 1 are written at the same edge.
procedure first_cycle();
var
  x: cell_t;
  meta: tag_t;
begin
  if deq.valid then
    x := deq.cell;
    word_q := bank[x];
    if isundefined(desc[x].next) then
      undefine desc_q;
    else
      desc_q := desc[x];
    endif;
    if deq.single then
      meta := deq.meta;
    else
      meta := desc_q.meta;
    endif;
    expect_pop(deq.cls, word_q, meta);
    egress_count := egress_count + 1;
  endif;

  if enq.valid then
    assert isundefined(bank[enq.cell]) "header written over a stored one";
    bank[enq.cell] := enq.tag;
    if enq.link then
      assert owner[enq.link_cell].state != FREE & owner[enq.link_cell].cls = enq.cls
        "link written to a cell that its class does not hold";
      cover "link written to the last header while it is read"
        owner[enq.link_cell].state = LEAVING;
      desc[enq.link_cell].next := enq.cell;
      desc[enq.link_cell].meta := enq.link_meta;
    endif;
  endif;

  if deq.valid then
    assert owner[x].state = LEAVING "released cell was not leaving";
    free_map[x] := true;
    owner[x].state := FREE;
    undefine owner[x].cls;
    undefine bank[x];
    undefine desc[x];
  endif;
end;

-- SECOND CYCLE OF THE SLOT

-- Select, bank choice and table updates for the next slot. The head of the
-- class read in this slot is written back at this edge, from the registered
-- descriptor, or from this slot's enqueue when the header read was the last.
procedure second_cycle();
var
  next_head: cell_t;
  sel_valid: boolean;
  sel_cls: class_t;
  sel_cell: cell_t;
  sel_single: boolean;
  sel_meta: tag_t;
  requested: boolean;
  conflict: boolean;
  enq_wins: boolean;
  enq_go: boolean;
  enq_bank: bank_t;
  c: class_t;
  y: cell_t;
  new_enq: enqueue_t;
begin
  undefine next_head;
  if deq.valid & queued[deq.cls] > 0 then
    if deq.single then
      next_head := enq.cell;
    else
      next_head := desc_q.next;
    endif;
  endif;

  -- strict priority select
  sel_valid := false;
  undefine sel_cls;
  undefine sel_cell;
  undefine sel_meta;
  sel_single := false;
  if egress_count < EGRESS_HEADERS then
    for k: class_t do
      if queued[k] > 0 then
        sel_valid := true;
        sel_cls := k;
      endif;
    endfor;
  endif;
  if sel_valid then
    if deq.valid & deq.cls = sel_cls then
      cover "class chosen again, head from the descriptor" !deq.single;
      cover "class chosen again after its last header, head from the enqueue" deq.single;
      sel_cell := next_head;
    else
      sel_cell := head[sel_cls];
    endif;
    sel_single := queued[sel_cls] = 1;
    if sel_single then
      assert sel_cell = tail[sel_cls] "last header is not the tail";
      sel_meta := tail_meta[sel_cls];
    endif;
    assert owner[sel_cell].state = QUEUED & owner[sel_cell].cls = sel_cls
      "dequeue of a cell that its class does not hold";
  endif;

  -- bank conflict, won by the dequeue unless B0 lets the enqueue win
  requested := sel_valid;
  conflict := false;
  if pending.valid & sel_valid then
    conflict := next_free[bank_of(sel_cell)].valid & !next_free[1 - bank_of(sel_cell)].valid;
  endif;
  enq_wins := B0 & conflict & loss_count = 2;

  -- The B0 covers hold trivially in A0, which has no such case.
  cover "enqueue wins after losing two conflicts" !B0 | enq_wins;
  cover "dequeue waits right after a read of its class"
    !B0 | (enq_wins & deq.valid & deq.cls = sel_cls);

  if enq_wins then
    sel_valid := false;
    undefine sel_cls;
    undefine sel_cell;
    undefine sel_meta;
    sel_single := false;
  endif;

  -- bank choice
  enq_go := false;
  undefine enq_bank;
  if pending.valid then
    if sel_valid then
      enq_bank := 1 - bank_of(sel_cell);
    elsif next_free[0].valid then
      enq_bank := 0;
    else
      enq_bank := 1;
    endif;
    enq_go := next_free[enq_bank].valid;
    if !enq_go then
      assert sel_valid & next_free[bank_of(sel_cell)].valid "enqueue waits for a cell";
      cover "bank conflict, enqueue waits" true;
    endif;
  endif;

  undefine new_enq;
  new_enq.valid := false;
  if enq_go then
    c := pending.cls;
    y := next_free[enq_bank].cell;
    assert free_map[y] & owner[y].state = FREE "allocated cell is not free";
    if sel_valid then
      assert bank_of(y) != bank_of(sel_cell) "enqueue and dequeue in one bank";
      if sel_cls = c then
        cover "enqueue and dequeue of one class in one slot" !sel_single;
        cover "last header dequeued beside an enqueue of its class" sel_single;
      endif;
    endif;
    new_enq.valid := true;
    new_enq.cls := c;
    new_enq.cell := y;
    new_enq.tag := pending.tag;
    new_enq.link := queued[c] > 0;
    if new_enq.link then
      new_enq.link_cell := tail[c];
      new_enq.link_meta := tail_meta[c];
    endif;
  endif;

  -- loss count and its checkers
  if B0 then
    if enq_wins then
      assert enq_waits = 2 "enqueue won before losing two conflicts in a row";
    endif;
    if conflict & !enq_wins then
      loss_count := loss_count + 1;
    else
      loss_count := 0;
    endif;

    if pending.valid & !enq_go then
      enq_waits := enq_waits + 1;
    else
      enq_waits := 0;
    endif;
    if requested & !sel_valid then
      deq_waits := deq_waits + 1;
    else
      deq_waits := 0;
    endif;
  endif;

  -- the header read in this slot is done, its cell shows as free now
  if deq.valid then
    stored[deq.cls] := stored[deq.cls] - 1;
    if queued[deq.cls] > 0 then
      head[deq.cls] := next_head;
    endif;
  endif;

  -- table updates for the next slot
  if sel_valid then
    owner[sel_cell].state := LEAVING;
    queued[sel_cls] := queued[sel_cls] - 1;
    deq.valid := true;
    deq.cls := sel_cls;
    deq.cell := sel_cell;
    deq.single := sel_single;
    if sel_single then
      deq.meta := sel_meta;
    else
      undefine deq.meta;
    endif;
  else
    undefine deq;
    deq.valid := false;
  endif;

  if enq_go then
    free_map[y] := false;
    owner[y].state := QUEUED;
    owner[y].cls := c;
    if !new_enq.link then
      head[c] := y;
    endif;
    tail[c] := y;
    tail_meta[c] := new_enq.tag;
    queued[c] := queued[c] + 1;
    undefine pending;
    pending.valid := false;
  endif;
  enq := new_enq;

  for k: class_t do
    if queued[k] = 0 then
      clear_class(k);
    endif;
  endfor;

  undefine desc_q;
  undefine word_q;
end;

-- LIST CHECK

-- Every class list, walked from its head through the descriptors and the
-- pending link, holds exactly its queued cells in admission order, with
-- the data and metadata that were admitted.
function lists_hold(): boolean;
var
  cell: cell_t;
  skip: count_t;
  waiting: count_t;
  visited: array [cell_t] of boolean;
  data: tag_t;
  meta: tag_t;
  holders: count_t;
begin
  for k: cell_t do
    visited[k] := false;
  endfor;

  for c: class_t do
    skip := 0;
    if phase = 0 & deq.valid & deq.cls = c then
      skip := 1;
    endif;
    waiting := 0;
    if pending.valid & pending.cls = c then
      waiting := 1;
    endif;
    if expected_count[c] != queued[c] + skip + waiting then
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
      if deq.valid & deq.cls = c then
        if head[c] != deq.cell then
          return false;
        endif;
        if deq.single then
          cell := enq.cell;
        elsif phase = 0 then
          cell := desc[deq.cell].next;
        else
          cell := desc_q.next;
        endif;
      else
        cell := head[c];
      endif;

      for i: 1..CELLS do
        if i <= queued[c] then
          if visited[cell] | owner[cell].state != QUEUED | owner[cell].cls != c then
            return false;
          endif;
          visited[cell] := true;

          if phase = 0 & enq.valid & enq.cell = cell then
            data := enq.tag;
          else
            data := bank[cell];
          endif;
          if data != expected[c][i - 1 + skip] then
            return false;
          endif;

          if i = queued[c] then
            if cell != tail[c] | tail_meta[c] != expected[c][i - 1 + skip] then
              return false;
            endif;
          else
            if phase = 0 & enq.valid & enq.link & enq.link_cell = cell then
              meta := enq.link_meta;
              cell := enq.cell;
            else
              meta := desc[cell].meta;
              cell := desc[cell].next;
            endif;
            if meta != expected[c][i - 1 + skip] then
              return false;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- RESET

ruleset config: config_t do
  startstate "reset"
  begin
    if config = 0 then
      -- cells split evenly between the classes, the review case
      for c: class_t do
        headroom[c] := CELLS / CLASSES;
        watermark[c] := CELLS;
      endfor;
    elsif config = 1 then
      -- watermark below headroom on class 0
      headroom[0] := 1;
      headroom[1] := 0;
      watermark[0] := 0;
      watermark[1] := 3;
    else
      -- reset values, one shared pool
      headroom[0] := 0;
      headroom[1] := 0;
      watermark[0] := CELLS;
      watermark[1] := CELLS;
    endif;

    undefine fifo_cls;
    undefine fifo_tag;
    fifo_count := 0;

    phase := 0;
    undefine deq;
    deq.valid := false;
    undefine enq;
    enq.valid := false;
    undefine desc_q;
    undefine word_q;

    undefine head;
    undefine tail;
    undefine tail_meta;
    for c: class_t do
      queued[c] := 0;
      stored[c] := 0;
      expected_count[c] := 0;
    endfor;
    undefine expected;

    for k: cell_t do
      free_map[k] := true;
      owner[k].state := FREE;
      undefine owner[k].cls;
    endfor;
    for b: bank_t do
      next_free[b] := first_free(free_map, b);
    endfor;
    undefine pending;
    pending.valid := false;

    undefine desc;
    undefine bank;
    egress_count := 0;

    loss_count := 0;
    enq_waits := 0;
    deq_waits := 0;
  end;
end;

-- CLOCK

-- One rule is one clock edge. A header arrives whole, at most one a slot,
-- and the egress takes at most one header a cycle.
ruleset arrive: boolean; c: class_t; t: tag_t; take: boolean do
  rule "cycle"
    (arrive | (c = 0 & t = 0)) &
    (!arrive | (phase = 0 & fifo_count < FIFO_HEADERS)) &
    (!take | egress_count > 0)
  ==>
  var
    decide: boolean;
    counts: array [class_t] of count_t;
    map_before: array [cell_t] of boolean;
  begin
    decide := fifo_count > 0 & !pending.valid;
    counts := stored;
    map_before := free_map;

    if phase = 0 then
      first_cycle();
    else
      second_cycle();
    endif;

    if decide then
      admission(counts);
    endif;

    -- the next-free registers lag the bitmap by one edge
    for b: bank_t do
      next_free[b] := first_free(map_before, b);
    endfor;

    if arrive then
      fifo_cls[fifo_count] := c;
      fifo_tag[fifo_count] := t;
      fifo_count := fifo_count + 1;
    endif;

    if take then
      egress_count := egress_count - 1;
    endif;

    phase := 1 - phase;
  end;
end;

-- PROPERTIES

invariant "every cell free or held exactly once"
  forall k: cell_t do
    free_map[k] = (owner[k].state = FREE)
  endforall;

invariant "admission count covers held cells and cells not yet free"
  forall c: class_t do
    stored[c] = queued[c]
      + (deq.valid & deq.cls = c ? 1 : 0)
      + (pending.valid & pending.cls = c ? 1 : 0)
  endforall;

invariant "class lists in order with their data"
  lists_hold();

invariant "a waiting header loses at most two conflicts in a row"
  enq_waits <= 2;

invariant "a due dequeue waits at most one slot"
  deq_waits <= 1;

liveness "stored headers drain"
  forall c: class_t do stored[c] = 0 endforall & fifo_count = 0;
