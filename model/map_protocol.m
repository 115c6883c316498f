-- Map protocol as messages: dispatcher, map banks, order buffer, metadata engine

const
  LINES: 2;
  PAGE_LINES: 1;
  SA_COUNT: 4;
  STREAM_STEP: 2;
  SP_BANKS: 2;
  CONF_MAX: 1;
  EVENTS: 3;
  NOTICES: 3;
  REQUESTS: EVENTS + NOTICES * PAGE_LINES;
  QUEUE_DEPTH: 6;

  -- Fault switches, all false for the rules as checked
  BUSY_CLEAR_ON_ARRIVAL: false;
  UNORDERED_RELEASE: false;
  ANY_ORDER_LOOKUP: false;
  NO_READBACK_ON_MISS: false;

type
  line_t: 0..LINES-1;
  sa_t: 0..SA_COUNT-1;
  conf_t: 0..CONF_MAX;
  bank_t: 0..SP_BANKS-1;
  seq_t: 0..REQUESTS-1;
  seq_count_t: 0..REQUESTS;
  page_line_t: 0..PAGE_LINES-1;
  line_count_t: 0..PAGE_LINES;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  line_mask_t: array [line_t] of boolean;

  op_t: enum { OP_EVENT, OP_INSTALL, OP_REMOVE };
  rel_op_t: enum { PS_FREE, PS_WRITE, PS_CLEAR, SP_INVALIDATE, SP_WRITE, SP_LOOKUP };
  page_state_t: enum { PAGE_FREE, FETCH, INSTALL, RESIDENT, REMOVE, WRITE };
  notice_t: enum { NOTICE_FILL, NOTICE_EVICT };

  record_t: record
    valid: boolean;
    sa: sa_t;
    conf: conf_t;
  end;

  ps_entry_t: record
    valid: boolean;
    line: line_t;
    sa: sa_t;
    conf: conf_t;
  end;

  sp_entry_t: record
    valid: boolean;
    sa: sa_t;
    line: line_t;
  end;

  result_t: record
    hit: boolean;
    sa: sa_t;
    conf: conf_t;
    victim_valid: boolean;
    victim_line: line_t;
  end;

  entry_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    fill_record: record_t;
    in_pool: boolean;
    in_flight: boolean;
    ps_present: boolean;
    ps: result_t;
  end;

  rel_t: record
    valid: boolean;
    op: rel_op_t;
    seq: seq_t;
    line: line_t;
    sa: sa_t;
    conf: conf_t;
    allowed: line_mask_t;
  end;

  queue_t: array [queue_index_t] of rel_t;

  relmd_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    hit: boolean;
    fill_record: record_t;
  end;

  tu_value_t: record
    valid: boolean;
    line: line_t;
    sa: sa_t;
  end;

var
  -- PS bank 0 holds every line in one set of one way, so each miss replaces the mapped line
  ps: ps_entry_t;
  busy: boolean;
  sp: array [bank_t] of sp_entry_t;

  -- Release queues, PS and SP operations of a bank taken independently
  ps_queue: queue_t;
  sp_queue: array [bank_t] of queue_t;

  -- Order buffer, sequential TU and stream allocator
  entries: array [seq_t] of entry_t;
  next_seq: seq_count_t;
  head: seq_count_t;
  tu: tu_value_t;
  fresh_sa: sa_t;
  relmd: array [queue_index_t] of relmd_t;

  -- Metadata engine, one page of PAGE_LINES lines
  page: page_state_t;
  offered: line_count_t;
  returned: line_count_t;
  absent_evict: boolean;
  removed: array [page_line_t] of relmd_t;
  buffer: array [page_line_t] of record_t;
  notices: array [0..NOTICES-1] of notice_t;
  notice_count: 0..NOTICES;
  notices_sent: 0..NOTICES;
  events_sent: 0..EVENTS;

  -- Memory and its channel
  memory: array [page_line_t] of record_t;
  read_request: boolean;
  read_data: boolean;
  readback: boolean;
  write_request: boolean;
  write_data: array [page_line_t] of record_t;
  write_done: boolean;

  -- Sequential reference
  ghost_ps: array [line_t] of record_t;
  owned: boolean;
  last_ps_performed: seq_count_t;
  last_sp_performed: array [bank_t] of seq_count_t;

function sa_next(sa: sa_t): sa_t;
begin
  return (sa + 1) % SA_COUNT;
end;

function sp_bank(sa: sa_t): bank_t;
begin
  return sa % SP_BANKS;
end;

function queue_count(queue: queue_t): queue_count_t;
var count: queue_count_t;
begin
  count := 0;
  for i: queue_index_t do
    if queue[i].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function is_ps_op(op: rel_op_t): boolean;
begin
  return op = PS_FREE | op = PS_WRITE | op = PS_CLEAR;
end;

procedure push(bank: bank_t; op: rel_op_t; seq: seq_t; line: line_t; sa: sa_t; conf: conf_t);
var
  count: queue_count_t;
  rel: rel_t;
begin
  if is_ps_op(op) then
    count := queue_count(ps_queue);
  else
    count := queue_count(sp_queue[bank]);
  endif;
  assert count < QUEUE_DEPTH "release queue overflow";
  undefine rel;
  rel.valid := true;
  rel.op := op;
  rel.seq := seq;
  rel.line := line;
  if op != PS_FREE & op != PS_CLEAR then
    rel.sa := sa;
  endif;
  if op = PS_WRITE then
    rel.conf := conf;
  endif;
  if op = SP_LOOKUP then
    for l: line_t do
      rel.allowed[l] := ghost_ps[l].valid & ghost_ps[l].sa = sa;
    endfor;
  endif;
  if is_ps_op(op) then
    ps_queue[count] := rel;
    if BUSY_CLEAR_ON_ARRIVAL then
      busy := false;
    endif;
  else
    sp_queue[bank][count] := rel;
  endif;
end;

procedure push_relmd(seq: seq_t; result: result_t);
var
  count: queue_count_t;
begin
  count := 0;
  for i: queue_index_t do
    if relmd[i].valid then count := count + 1; endif;
  endfor;
  assert count < QUEUE_DEPTH "release info queue overflow";
  undefine relmd[count];
  relmd[count].valid := true;
  relmd[count].op := entries[seq].op;
  relmd[count].line := entries[seq].line;
  relmd[count].hit := result.hit;
  if entries[seq].op = OP_REMOVE & result.hit then
    relmd[count].fill_record.valid := true;
    relmd[count].fill_record.sa := result.sa;
    relmd[count].fill_record.conf := result.conf;
  endif;
end;

procedure ghost_write(line: line_t; sa: sa_t);
begin
  ghost_ps[line].valid := true;
  ghost_ps[line].sa := sa;
  undefine ghost_ps[line].conf;
end;

procedure ghost_clear(line: line_t);
begin
  undefine ghost_ps[line];
  ghost_ps[line].valid := false;
end;

-- Decision table, one entry in sequence order
procedure decide(seq: seq_t);
var
  entry: entry_t;
  line: line_t;
  proposal: sa_t;
  final: sa_t;
  predict: boolean;
  train: boolean;
begin
  entry := entries[seq];
  line := entry.line;
  predict := false;
  train := false;

  switch entry.op
  case OP_EVENT:
    if tu.valid & tu.line = line then
      push(0, PS_FREE, seq, line, 0, 0);
      if entry.ps.hit then
        predict := true;
        final := entry.ps.sa;
      endif;
    elsif entry.ps.hit & !tu.valid then
      final := entry.ps.sa;
      push(0, PS_FREE, seq, line, 0, 0);
      push(sp_bank(final), SP_WRITE, seq, line, final, 0);
      predict := true;
      train := true;
    elsif entry.ps.hit then
      proposal := sa_next(tu.sa);
      train := true;
      final := entry.ps.sa;
      predict := true;
      if entry.ps.sa = proposal & entry.ps.conf < CONF_MAX then
        push(0, PS_WRITE, seq, line, final, entry.ps.conf + 1);
      elsif entry.ps.sa = proposal then
        push(0, PS_FREE, seq, line, 0, 0);
        push(sp_bank(final), SP_WRITE, seq, line, final, 0);
      elsif entry.ps.conf > 0 then
        push(0, PS_WRITE, seq, line, final, entry.ps.conf - 1);
      else
        final := proposal;
        predict := false;
        push(0, PS_WRITE, seq, line, final, 1);
        ghost_write(line, final);
        push(sp_bank(entry.ps.sa), SP_INVALIDATE, seq, line, entry.ps.sa, 0);
        push(sp_bank(final), SP_WRITE, seq, line, final, 0);
      endif;
    else
      if tu.valid then
        final := sa_next(tu.sa);
      else
        final := fresh_sa;
        fresh_sa := (fresh_sa + STREAM_STEP) % SA_COUNT;
      endif;
      push(0, PS_WRITE, seq, line, final, 1);
      if entry.ps.victim_valid then
        ghost_clear(entry.ps.victim_line);
      endif;
      ghost_write(line, final);
      if entry.ps.victim_valid then
        push(sp_bank(entry.ps.sa), SP_INVALIDATE, seq, line, entry.ps.sa, 0);
      endif;
      push(sp_bank(final), SP_WRITE, seq, line, final, 0);
      train := true;
    endif;
    if predict then
      push(sp_bank(sa_next(final)), SP_LOOKUP, seq, line, sa_next(final), 0);
    endif;
    if train then
      tu.valid := true;
      tu.line := line;
      tu.sa := final;
    endif;

  case OP_INSTALL:
    if entry.ps.hit | !entry.fill_record.valid then
      push(0, PS_FREE, seq, line, 0, 0);
    else
      push(0, PS_WRITE, seq, line, entry.fill_record.sa, entry.fill_record.conf);
      if entry.ps.victim_valid then
        ghost_clear(entry.ps.victim_line);
      endif;
      ghost_write(line, entry.fill_record.sa);
      if entry.ps.victim_valid then
        push(sp_bank(entry.ps.sa), SP_INVALIDATE, seq, line, entry.ps.sa, 0);
      endif;
      push(sp_bank(entry.fill_record.sa), SP_WRITE, seq, line, entry.fill_record.sa, 0);
    endif;

  case OP_REMOVE:
    if entry.ps.hit then
      push(0, PS_CLEAR, seq, line, 0, 0);
      ghost_clear(line);
      push(sp_bank(entry.ps.sa), SP_INVALIDATE, seq, line, entry.ps.sa, 0);
    else
      push(0, PS_FREE, seq, line, 0, 0);
    endif;
  endswitch;

  push_relmd(seq, entry.ps);
end;

-- One release queue entry performed by its bank
procedure perform(bank: bank_t; rel: rel_t);
begin
  if is_ps_op(rel.op) then
    assert rel.seq >= last_ps_performed "PS operations out of release order";
    last_ps_performed := rel.seq;
  else
    assert rel.seq >= last_sp_performed[bank] "SP operations out of release order";
    last_sp_performed[bank] := rel.seq;
  endif;
  switch rel.op
  case PS_FREE, PS_CLEAR, PS_WRITE:
    if !BUSY_CLEAR_ON_ARRIVAL & !busy then
      error "PS release for a set that is not busy";
    endif;
    assert owned "PS release with no decision in flight";
    if rel.op = PS_CLEAR then
      undefine ps;
      ps.valid := false;
    elsif rel.op = PS_WRITE then
      ps.valid := true;
      ps.line := rel.line;
      ps.sa := rel.sa;
      ps.conf := rel.conf;
    endif;
    owned := false;
    busy := false;
  case SP_INVALIDATE:
    if sp[bank].valid & sp[bank].sa = rel.sa then
      undefine sp[bank];
      sp[bank].valid := false;
    endif;
  case SP_WRITE:
    sp[bank].valid := true;
    sp[bank].sa := rel.sa;
    sp[bank].line := rel.line;
  case SP_LOOKUP:
    if sp[bank].valid & sp[bank].sa = rel.sa then
      assert rel.allowed[sp[bank].line] "SP lookup returned a stale reverse entry";
    endif;
  endswitch;
end;

procedure allocate(op: op_t; line: line_t);
var seq: seq_t;
begin
  seq := next_seq;
  next_seq := next_seq + 1;
  undefine entries[seq];
  entries[seq].valid := true;
  entries[seq].op := op;
  entries[seq].line := line;
  if op = OP_INSTALL then
    entries[seq].fill_record := buffer[line];
  endif;
  entries[seq].in_pool := true;
  entries[seq].in_flight := false;
  entries[seq].ps_present := false;
end;

function quiet(): boolean;
var result: boolean;
begin
  result := head = next_seq & !relmd[0].valid & !read_request & !read_data & !write_request & !write_done
            & notice_count = 0 & (page = PAGE_FREE | page = RESIDENT) & !ps_queue[0].valid;
  for b: bank_t do
    result := result & !sp_queue[b][0].valid;
  endfor;
  return result;
end;

procedure reset();
begin
  undefine ps;
  ps.valid := false;
  busy := false;
  owned := false;
  for i: queue_index_t do
    undefine ps_queue[i];
    ps_queue[i].valid := false;
  endfor;
  last_ps_performed := 0;
  for b: bank_t do
    undefine sp[b];
    sp[b].valid := false;
    for i: queue_index_t do
      undefine sp_queue[b][i];
      sp_queue[b][i].valid := false;
    endfor;
    last_sp_performed[b] := 0;
  endfor;
  for s: seq_t do
    undefine entries[s];
    entries[s].valid := false;
  endfor;
  next_seq := 0;
  head := 0;
  undefine tu;
  tu.valid := false;
  fresh_sa := 0;
  for i: queue_index_t do
    undefine relmd[i];
    relmd[i].valid := false;
  endfor;
  page := PAGE_FREE;
  for l: line_t do
    ghost_clear(l);
  endfor;
  for l: page_line_t do
    undefine removed[l];
    undefine buffer[l];
    undefine write_data[l];
  endfor;
  offered := 0;
  returned := 0;
  absent_evict := false;
  undefine notices;
  notice_count := 0;
  notices_sent := 0;
  events_sent := 0;

  -- Memory holds a learned record for every line of the page
  for l: page_line_t do
    memory[l].valid := true;
    memory[l].sa := l + 1;
    memory[l].conf := 1;
  endfor;
  read_request := false;
  read_data := false;
  readback := false;
  write_request := false;
  write_done := false;
end;

startstate "reset"
begin
  reset();
end;

-- Environment: events and TLB notices
ruleset line: line_t do
  rule "event"
    events_sent < EVENTS & next_seq < REQUESTS
  ==>
  begin
    events_sent := events_sent + 1;
    allocate(OP_EVENT, line);
  end;
endruleset;

ruleset notice: notice_t do
  rule "TLB notice"
    notices_sent < NOTICES
  ==>
  begin
    notices[notice_count] := notice;
    notice_count := notice_count + 1;
    notices_sent := notices_sent + 1;
  end;
endruleset;

-- Metadata engine: notice at the head of its queue
rule "take notice"
  notice_count > 0 & page != FETCH & page != INSTALL & page != REMOVE & page != WRITE
==>
begin
  switch notices[0]
  case NOTICE_FILL:
    if page = PAGE_FREE then
      page := FETCH;
      read_request := true;
    endif;
  case NOTICE_EVICT:
    absent_evict := page = PAGE_FREE;
    page := REMOVE;
    offered := 0;
    returned := 0;
  endswitch;
  for i: 0..NOTICES-1 do
    if i < notice_count - 1 then
      notices[i] := notices[i + 1];
    else
      undefine notices[i];
    endif;
  endfor;
  notice_count := notice_count - 1;
end;

rule "memory read"
  read_request
==>
begin
  read_request := false;
  read_data := true;
end;

rule "read data"
  read_data
==>
begin
  read_data := false;
  if page = FETCH then
    buffer := memory;
    page := INSTALL;
    offered := 0;
    returned := 0;
  elsif page = WRITE & readback then
    readback := false;
    for l: page_line_t do
      if !removed[l].hit then
        write_data[l] := memory[l];
      endif;
    endfor;
    write_request := true;
  else
    error "read data in a page state that expects none";
  endif;
end;

ruleset line: page_line_t do
  rule "offer install or remove"
    (page = INSTALL | page = REMOVE) & offered = line & next_seq < REQUESTS
  ==>
  begin
    allocate(page = INSTALL ? OP_INSTALL : OP_REMOVE, line);
    offered := offered + 1;
  end;
endruleset;

rule "release info"
  relmd[0].valid
==>
var
  info: relmd_t;
  need_read: boolean;
begin
  info := relmd[0];
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      relmd[i] := relmd[i + 1];
    else
      undefine relmd[i];
      relmd[i].valid := false;
    endif;
  endfor;

  switch info.op
  case OP_EVENT:
  case OP_INSTALL:
    if page != INSTALL then error "install released for a page not in INSTALL"; endif;
    returned := returned + 1;
    if returned = PAGE_LINES then
      page := RESIDENT;
      undefine buffer;
    endif;
  case OP_REMOVE:
    if page != REMOVE then error "remove released for a page not in REMOVE"; endif;
    removed[info.line] := info;
    returned := returned + 1;
    if returned = PAGE_LINES then
      page := WRITE;
      need_read := absent_evict;
      for l: page_line_t do
        need_read := need_read | (!removed[l].hit & !NO_READBACK_ON_MISS);
      endfor;
      for l: page_line_t do
        if removed[l].hit then
          write_data[l] := removed[l].fill_record;
        else
          undefine write_data[l];
          write_data[l].valid := false;
        endif;
      endfor;
      if need_read then
        readback := true;
        read_request := true;
      else
        write_request := true;
      endif;
    endif;
  endswitch;
end;

function same_record(a: record_t; b: record_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.sa = b.sa & a.conf = b.conf));
end;

-- A write-back keeps what the map knew: the removed record on a hit, memory's own record on a miss
rule "memory write"
  write_request
==>
begin
  for l: page_line_t do
    if removed[l].hit then
      assert same_record(write_data[l], removed[l].fill_record) "write-back lost a removed record";
    else
      assert same_record(write_data[l], memory[l]) "write-back dropped a record that memory held";
    endif;
  endfor;
  memory := write_data;
  write_request := false;
  write_done := true;
end;

rule "write response"
  write_done
==>
begin
  write_done := false;
  if page != WRITE then error "write response for a page not in WRITE"; endif;
  page := PAGE_FREE;
  undefine removed;
  undefine write_data;
  absent_evict := false;
end;

-- PS bank: the oldest waiting lookup of the set, once the set is free
ruleset seq: seq_t do
  rule "PS lookup"
    entries[seq].valid & entries[seq].in_pool & !busy
    & (ANY_ORDER_LOOKUP | forall s: seq_t do (s < seq & entries[s].valid) -> !entries[s].in_pool end)
  ==>
  var result: result_t;
  begin
    assert !owned "two decisions in flight for one PS set";
    owned := true;
    busy := true;
    undefine result;
    result.hit := ps.valid & ps.line = entries[seq].line;
    result.victim_valid := false;
    if result.hit then
      result.sa := ps.sa;
      result.conf := ps.conf;
    elsif ps.valid then
      result.victim_valid := true;
      result.victim_line := ps.line;
      result.sa := ps.sa;
    endif;
    entries[seq].in_pool := false;
    entries[seq].in_flight := true;
    entries[seq].ps := result;
  end;

  rule "PS result"
    entries[seq].valid & entries[seq].in_flight
  ==>
  begin
    if entries[seq].ps_present then error "second PS result for one entry"; endif;
    entries[seq].in_flight := false;
    entries[seq].ps_present := true;
  end;
endruleset;

-- Order buffer: the head entry decides and releases
rule "release"
  head < next_seq & entries[head].ps_present & queue_count(ps_queue) < QUEUE_DEPTH
  & forall b: bank_t do queue_count(sp_queue[b]) + 3 <= QUEUE_DEPTH end
==>
begin
  decide(head);
  undefine entries[head];
  entries[head].valid := false;
  head := head + 1;
end;

procedure take(var queue: queue_t; position: queue_index_t; var rel: rel_t);
begin
  rel := queue[position];
  for i: queue_index_t do
    if i >= position then
      if i < QUEUE_DEPTH - 1 then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
        queue[i].valid := false;
      endif;
    endif;
  endfor;
end;

-- Release queues: each side performs its own operations in order, whatever the other side does
ruleset position: queue_index_t do
  rule "perform PS"
    ps_queue[position].valid & (position = 0 | UNORDERED_RELEASE)
  ==>
  var rel: rel_t;
  begin
    take(ps_queue, position, rel);
    perform(0, rel);
  end;
endruleset;

ruleset bank: bank_t; position: queue_index_t do
  rule "perform SP"
    sp_queue[bank][position].valid & (position = 0 | UNORDERED_RELEASE)
  ==>
  var rel: rel_t;
  begin
    take(sp_queue[bank], position, rel);
    perform(bank, rel);
  end;
endruleset;

rule "restart"
  quiet() & events_sent = EVENTS & notices_sent = NOTICES
==>
begin
  reset();
end;

-- Properties
invariant "PS matches the sequential map when quiet"
  quiet() -> forall l: line_t do
    ghost_ps[l].valid = (ps.valid & ps.line = l & ps.sa = ghost_ps[l].sa)
  end;

invariant "no stale reverse entry when quiet"
  quiet() -> forall b: bank_t do
    sp[b].valid -> (ghost_ps[sp[b].line].valid & ghost_ps[sp[b].line].sa = sp[b].sa)
  end;
