-- Map bank and order buffer, one rule per clock cycle

const
  LINES: 3;
  PS_SETS: 2;
  PS_WAYS: 1;
  SP_WAYS: 2;
  SA_COUNT: 4;
  STREAM_STEP: 2;
  STREAMS: 2;
  WINDOW: 4;
  CONF_MAX: 1;
  KINDS: 2;
  RECORD_SAS: 2;
  REL_DEPTH: 8;
  TU_QUEUE_DEPTH: 4;
  RELEASE_WIDTH: 3;
  BANK_OPS_PER_CYCLE: 4;
  PF_ENABLE: true;
  MD_LANE: true;

  -- Fault switches, both false for the design's rules
  BUSY_CLEAR_ON_ARRIVAL: false;
  TU_LATE_DATA_WINS: false;

type
  line_t: 0..LINES-1;
  set_t: 0..PS_SETS-1;
  ps_way_t: 0..PS_WAYS-1;
  sp_way_t: 0..SP_WAYS-1;
  sa_t: 0..SA_COUNT-1;
  conf_t: 0..CONF_MAX;
  stream_t: 0..STREAMS-1;
  seq_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  lane_t: 0..2;
  line_mask_t: array [line_t] of boolean;

  kind_t: enum { ACCESS, TRAIN, PREDICT };
  op_t: enum { OP_EVENT, OP_INSTALL, OP_REMOVE };
  rel_op_t: enum { PS_FREE, PS_WRITE, PS_CLEAR, SP_INVALIDATE, SP_WRITE, SP_LOOKUP };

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

  tu_value_t: record
    valid: boolean;
    tag: stream_t;
    line: line_t;
    sa: sa_t;
  end;

  record_t: record
    valid: boolean;
    sa: sa_t;
  end;

  ps_result_t: record
    hit: boolean;
    way: ps_way_t;
    sa: sa_t;
    conf: conf_t;
    victim_valid: boolean;
    victim_line: line_t;
  end;

  entry_t: record
    valid: boolean;
    op: op_t;
    kind: kind_t;
    line: line_t;
    stream: stream_t;
    fill_record: record_t;
    tu_read_done: boolean;
    tu_present: boolean;
    tu_forwarded: boolean;
    tu: tu_value_t;
    ps_present: boolean;
    ps: ps_result_t;
  end;

  lookup_stage_t: record
    valid: boolean;
    seq: seq_t;
    result: ps_result_t;
  end;

  tu_read_t: record
    valid: boolean;
    seq: seq_t;
    value: tu_value_t;
  end;

  tu_write_t: record
    valid: boolean;
    index: stream_t;
    value: tu_value_t;
  end;

  rel_t: record
    valid: boolean;
    op: rel_op_t;
    seq: seq_t;
    set: set_t;
    way: ps_way_t;
    line: line_t;
    sa: sa_t;
    conf: conf_t;
    allowed: line_mask_t;
  end;

  rel_index_t: 0..REL_DEPTH-1;
  rel_count_t: 0..REL_DEPTH;
  -- Every request sends exactly one PS operation, so the window bounds the PS side
  ps_index_t: 0..WINDOW-1;
  ps_queue_t: array [ps_index_t] of rel_t;
  sp_queue_t: array [rel_index_t] of rel_t;
  rel_lane_t: 0..BANK_OPS_PER_CYCLE-1;
  rel_lane_count_t: 0..BANK_OPS_PER_CYCLE;
  tu_queue_index_t: 0..TU_QUEUE_DEPTH-1;

  request_t: record
    valid: boolean;
    op: op_t;
    kind: kind_t;
    line: line_t;
    stream: stream_t;
    fill_record: record_t;
  end;

var
  -- Bank filter and SRAM
  ps: array [set_t] of array [ps_way_t] of ps_entry_t;
  ps_lru: array [set_t] of ps_way_t;
  sp: array [sp_way_t] of sp_entry_t;
  sp_lru: sp_way_t;
  busy: array [set_t] of boolean;

  -- Bank queues and pipeline registers
  dsp_port: array [lane_t] of lookup_stage_t;
  dsp_buffer: array [seq_t] of lookup_stage_t;
  sram_stage: lookup_stage_t;
  res_port: lookup_stage_t;
  rel_port: array [rel_lane_t] of rel_t;
  ps_queue: ps_queue_t;
  sp_queue: sp_queue_t;

  -- Order buffer and training unit
  entries: array [seq_t] of entry_t;
  next_seq: count_t;
  head: count_t;
  fresh_sa: sa_t;
  tu: array [stream_t] of tu_value_t;
  tu_queue: array [tu_queue_index_t] of tu_write_t;
  tu_read: tu_read_t;

  -- Sequential reference state
  ghost_ps: array [line_t] of record_t;
  ghost_tu: array [stream_t] of tu_value_t;
  owned: array [set_t] of boolean;

  -- Environment inputs for the next cycle
  offered: array [lane_t] of request_t;

function set_of(line: line_t): set_t;
begin
  return line % PS_SETS;
end;

function sa_next(sa: sa_t): sa_t;
begin
  return (sa + 1) % SA_COUNT;
end;

-- Partial tag of an SA, deliberately narrower than the SA so that false matches occur
function ptag_of(sa: sa_t): boolean;
begin
  return sa % 2 = 1;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_rel(var rel: rel_t);
begin
  undefine rel;
  rel.valid := false;
end;

procedure clear_stage(var stage: lookup_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function rel_occupancy(): rel_count_t;
var count: rel_count_t;
begin
  count := 0;
  for i: ps_index_t do
    if ps_queue[i].valid then count := count + 1; endif;
  endfor;
  for i: rel_index_t do
    if sp_queue[i].valid then count := count + 1; endif;
  endfor;
  for i: rel_lane_t do
    if rel_port[i].valid then count := count + 1; endif;
  endfor;
  return count;
end;

-- PS lookup at the SRAM
function ps_lookup(line: line_t): ps_result_t;
var
  result: ps_result_t;
  set: set_t;
  found: boolean;
begin
  undefine result;
  set := set_of(line);
  result.hit := false;
  result.victim_valid := false;
  for w: ps_way_t do
    if ps[set][w].valid & ps[set][w].line = line then
      result.hit := true;
      result.way := w;
      result.sa := ps[set][w].sa;
      result.conf := ps[set][w].conf;
    endif;
  endfor;
  if !result.hit then
    found := false;
    for w: ps_way_t do
      if !found & !ps[set][w].valid then
        found := true;
        result.way := w;
      endif;
    endfor;
    if !found then
      result.way := ps_lru[set];
      result.victim_valid := true;
      result.victim_line := ps[set][result.way].line;
      result.sa := ps[set][result.way].sa;
    endif;
  endif;
  return result;
end;

procedure touch_ps(set: set_t; way: ps_way_t);
begin
  if PS_WAYS > 1 then
    ps_lru[set] := (way + 1) % PS_WAYS;
  endif;
end;

procedure touch_sp(way: sp_way_t);
begin
  if SP_WAYS > 1 then
    sp_lru := (way + 1) % SP_WAYS;
  endif;
end;

-- Ownership check at lookup issue
procedure issue_lookup(seq: seq_t);
var line: line_t;
begin
  line := entries[seq].line;
  assert !owned[set_of(line)] "two decisions in flight for one PS set";
  owned[set_of(line)] := true;
  busy[set_of(line)] := true;
  sram_stage.valid := true;
  sram_stage.seq := seq;
  sram_stage.result := ps_lookup(line);
  if sram_stage.result.hit then
    touch_ps(set_of(line), sram_stage.result.way);
  endif;
end;

procedure release_set(set: set_t);
begin
  assert owned[set] "PS release for a set with no decision in flight";
  owned[set] := false;
  if !BUSY_CLEAR_ON_ARRIVAL then
    busy[set] := false;
  endif;
end;

-- One release queue entry performed
procedure perform(rel: rel_t);
var
  found: boolean;
  way: sp_way_t;
  hit: boolean;
  tag: boolean;
begin
  switch rel.op
  case PS_FREE:
    release_set(rel.set);
  case PS_CLEAR:
    ps[rel.set][rel.way].valid := false;
    undefine ps[rel.set][rel.way].line;
    undefine ps[rel.set][rel.way].sa;
    undefine ps[rel.set][rel.way].conf;
    release_set(rel.set);
  case PS_WRITE:
    ps[rel.set][rel.way].valid := true;
    ps[rel.set][rel.way].line := rel.line;
    ps[rel.set][rel.way].sa := rel.sa;
    ps[rel.set][rel.way].conf := rel.conf;
    touch_ps(rel.set, rel.way);
    release_set(rel.set);
  case SP_INVALIDATE:
    tag := ptag_of(rel.sa);
    for w: sp_way_t do
      if sp[w].valid & ptag_of(sp[w].sa) = tag then
        undefine sp[w];
        sp[w].valid := false;
      endif;
    endfor;
  case SP_WRITE:
    tag := ptag_of(rel.sa);
    found := false;
    for w: sp_way_t do
      if !found & !sp[w].valid then
        found := true;
        way := w;
      endif;
    endfor;
    if !found then
      way := sp_lru;
    endif;
    for w: sp_way_t do
      if w != way & sp[w].valid & ptag_of(sp[w].sa) = tag then
        undefine sp[w];
        sp[w].valid := false;
      endif;
    endfor;
    sp[way].valid := true;
    sp[way].sa := rel.sa;
    sp[way].line := rel.line;
    touch_sp(way);
  case SP_LOOKUP:
    hit := false;
    for w: sp_way_t do
      if sp[w].valid & sp[w].sa = rel.sa then
        assert !hit "two SP entries for one SA";
        hit := true;
        assert rel.allowed[sp[w].line] "SP lookup returned a stale reverse entry";
        touch_sp(w);
      endif;
    endfor;
  endswitch;
end;

function is_sram_op(op: rel_op_t): boolean;
begin
  return op = PS_WRITE | op = SP_WRITE | op = SP_LOOKUP;
end;

function is_ps_op(op: rel_op_t): boolean;
begin
  return op = PS_FREE | op = PS_WRITE | op = PS_CLEAR;
end;

-- Head of one side once the port register has been queued
function side_head(queued: rel_t; ps_side: boolean): rel_t;
var head: rel_t;
begin
  head := queued;
  for i: rel_lane_t do
    if !head.valid & rel_port[i].valid & is_ps_op(rel_port[i].op) = ps_side then
      head := rel_port[i];
    endif;
  endfor;
  return head;
end;

-- Both heads want the SRAM port this cycle
function sram_conflict(): boolean;
var ps_head: rel_t; sp_head: rel_t;
begin
  ps_head := side_head(ps_queue[0], true);
  sp_head := side_head(sp_queue[0], false);
  return ps_head.valid & sp_head.valid & is_sram_op(ps_head.op) & is_sram_op(sp_head.op);
end;

-- A PS write is at the head and a buffered or arriving lookup has a free set, so the write may give way
function yield_possible(): boolean;
var ps_head: rel_t; lookup: boolean;
begin
  ps_head := side_head(ps_queue[0], true);
  lookup := false;
  for i: seq_t do
    if dsp_buffer[i].valid then
      if !busy[set_of(entries[dsp_buffer[i].seq].line)] then lookup := true; endif;
    endif;
  endfor;
  for l: lane_t do
    if dsp_port[l].valid then
      if !busy[set_of(entries[dsp_port[l].seq].line)] then lookup := true; endif;
    endif;
  endfor;
  return lookup & ps_head.valid & ps_head.op = PS_WRITE;
end;

procedure pop_ps();
begin
  perform(ps_queue[0]);
  for i: ps_index_t do
    if i < WINDOW - 1 then
      ps_queue[i] := ps_queue[i + 1];
    else
      clear_rel(ps_queue[i]);
    endif;
  endfor;
end;

procedure pop_sp();
begin
  perform(sp_queue[0]);
  for i: rel_index_t do
    if i < REL_DEPTH - 1 then
      sp_queue[i] := sp_queue[i + 1];
    else
      clear_rel(sp_queue[i]);
    endif;
  endfor;
end;

-- Release queue, enqueue and pop
-- Each side pops its own head, one entry a cycle, and the two share one SRAM operation. Which side gets the
-- port when both need it is left open, so sp_first picks the winner. A PS write at the head may also give way
-- to a lookup of a free set, which writes_yield chooses, so the bank's rule for that is left open too.
procedure bank_release(sp_first: boolean; writes_yield: boolean; var sram_used: boolean);
var
  ps_count: rel_count_t;
  sp_count: rel_count_t;
  ps_sram: boolean;
  sp_sram: boolean;
  ps_held: boolean;
begin
  ps_count := 0;
  sp_count := 0;
  for i: ps_index_t do
    if ps_queue[i].valid then ps_count := ps_count + 1; endif;
  endfor;
  for i: rel_index_t do
    if sp_queue[i].valid then sp_count := sp_count + 1; endif;
  endfor;
  for i: rel_lane_t do
    if rel_port[i].valid then
      assert rel_occupancy() <= REL_DEPTH "release queue overflow";
      if is_ps_op(rel_port[i].op) then
        assert ps_count < WINDOW "PS release queue overflow";
        ps_queue[ps_count] := rel_port[i];
        ps_count := ps_count + 1;
      else
        sp_queue[sp_count] := rel_port[i];
        sp_count := sp_count + 1;
      endif;
      clear_rel(rel_port[i]);
    endif;
  endfor;

  ps_held := writes_yield & ps_queue[0].valid & ps_queue[0].op = PS_WRITE;
  ps_sram := ps_queue[0].valid & is_sram_op(ps_queue[0].op) & !ps_held;
  sp_sram := sp_queue[0].valid & is_sram_op(sp_queue[0].op);
  sram_used := ps_sram | sp_sram;
  if ps_queue[0].valid & !ps_held & !(ps_sram & sp_sram & sp_first) then
    pop_ps();
  endif;
  if sp_queue[0].valid & !(ps_sram & sp_sram & !sp_first) then
    pop_sp();
  endif;
end;

-- Oldest buffered lookup whose set is not busy
procedure bank_arbitrate(sram_used: boolean);
var
  chosen: boolean;
  position: seq_t;
begin
  chosen := false;
  if !sram_used then
    for i: seq_t do
      if !chosen & dsp_buffer[i].valid then
        if !busy[set_of(entries[dsp_buffer[i].seq].line)] then
          chosen := true;
          position := i;
        endif;
      endif;
    endfor;
  endif;
  if chosen then
    issue_lookup(dsp_buffer[position].seq);
    for i: seq_t do
      if i >= position then
        if i < WINDOW - 1 then
          dsp_buffer[i] := dsp_buffer[i + 1];
        else
          clear_stage(dsp_buffer[i]);
        endif;
      endif;
    endfor;
  endif;
end;

-- Decision helpers
procedure send(var lanes: array [rel_lane_t] of rel_t; var used: rel_lane_count_t;
               op: rel_op_t; seq: seq_t; line: line_t; sa: sa_t);
begin
  assert used < BANK_OPS_PER_CYCLE "release lane overflow";
  undefine lanes[used];
  lanes[used].valid := true;
  lanes[used].op := op;
  lanes[used].seq := seq;
  lanes[used].line := line;
  lanes[used].sa := sa;
  for l: line_t do
    lanes[used].allowed[l] := ghost_ps[l].valid & ghost_ps[l].sa = sa;
  endfor;
  used := used + 1;
end;

procedure send_ps(var lanes: array [rel_lane_t] of rel_t; var used: rel_lane_count_t;
                  op: rel_op_t; seq: seq_t; way: ps_way_t; sa: sa_t; conf: conf_t);
var line: line_t;
begin
  line := entries[seq].line;
  undefine lanes[used];
  lanes[used].valid := true;
  lanes[used].op := op;
  lanes[used].seq := seq;
  lanes[used].set := set_of(line);
  lanes[used].way := way;
  if op = PS_WRITE then
    lanes[used].line := line;
    lanes[used].sa := sa;
    lanes[used].conf := conf;
  endif;
  used := used + 1;
end;

-- Operations one decision sends, counted before it is taken
function ops_needed(seq: seq_t): rel_lane_count_t;
var
  entry: entry_t;
  tu_hit: boolean;
begin
  entry := entries[seq];
  switch entry.op
  case OP_EVENT:
    tu_hit := entry.tu.valid & entry.tu.tag = entry.stream;
    if entry.kind = PREDICT | (tu_hit & entry.tu.line = entry.line) then
      return entry.ps.hit & PF_ENABLE & entry.kind != TRAIN ? 2 : 1;
    elsif entry.ps.hit & !tu_hit then
      return entry.kind != TRAIN & PF_ENABLE ? 3 : 2;
    elsif entry.ps.hit & entry.ps.sa = sa_next(entry.tu.sa) & entry.ps.conf = CONF_MAX then
      return entry.kind != TRAIN & PF_ENABLE ? 3 : 2;
    elsif entry.ps.hit & (entry.ps.sa = sa_next(entry.tu.sa) | entry.ps.conf > 0) then
      return entry.kind != TRAIN & PF_ENABLE ? 2 : 1;
    elsif entry.ps.hit then
      return 3;
    else
      return entry.ps.victim_valid ? 3 : 2;
    endif;
  case OP_INSTALL:
    if entry.ps.hit | !entry.fill_record.valid then
      return 1;
    else
      return entry.ps.victim_valid ? 3 : 2;
    endif;
  case OP_REMOVE:
    return entry.ps.hit ? 2 : 1;
  endswitch;
end;

procedure ghost_write(line: line_t; sa: sa_t);
begin
  ghost_ps[line].valid := true;
  ghost_ps[line].sa := sa;
end;

procedure ghost_clear(line: line_t);
begin
  undefine ghost_ps[line];
  ghost_ps[line].valid := false;
end;

procedure take_fresh(var sa: sa_t);
begin
  sa := fresh_sa;
  fresh_sa := (fresh_sa + STREAM_STEP) % SA_COUNT;
end;

-- Decide one entry and release its operations
procedure decide(seq: seq_t; var lanes: array [rel_lane_t] of rel_t; var used: rel_lane_count_t);
var
  entry: entry_t;
  line: line_t;
  proposal: sa_t;
  final: sa_t;
  tu_write: boolean;
  predict: boolean;
  index: stream_t;
  value: tu_value_t;
begin
  entry := entries[seq];
  line := entry.line;
  tu_write := false;
  predict := false;

  switch entry.op
  case OP_EVENT:
    index := entry.stream;

    -- TU part must equal the sequential TU state
    assert entry.tu.valid = ghost_tu[index].valid "TU part differs from sequential order";
    if entry.tu.valid then
      assert entry.tu.tag = ghost_tu[index].tag & entry.tu.line = ghost_tu[index].line
             & entry.tu.sa = ghost_tu[index].sa "TU part differs from sequential order";
    endif;

    if entry.kind = PREDICT then
      send_ps(lanes, used, PS_FREE, seq, 0, 0, 0);
      if entry.ps.hit then
        predict := true;
        final := entry.ps.sa;
      endif;
    elsif entry.tu.valid & entry.tu.tag = entry.stream & entry.tu.line = line then
      send_ps(lanes, used, PS_FREE, seq, 0, 0, 0);
      if entry.ps.hit then
        predict := true;
        final := entry.ps.sa;
      endif;
    elsif entry.ps.hit & !(entry.tu.valid & entry.tu.tag = entry.stream) then
      final := entry.ps.sa;
      send_ps(lanes, used, PS_FREE, seq, 0, 0, 0);
      send(lanes, used, SP_WRITE, seq, line, final);
      predict := true;
      tu_write := true;
    elsif entry.ps.hit then
      proposal := sa_next(entry.tu.sa);
      tu_write := true;
      if entry.ps.sa = proposal & entry.ps.conf < CONF_MAX then
        final := entry.ps.sa;
        send_ps(lanes, used, PS_WRITE, seq, entry.ps.way, final, entry.ps.conf + 1);
        ghost_write(line, final);
        predict := true;
      elsif entry.ps.sa = proposal then
        final := entry.ps.sa;
        send_ps(lanes, used, PS_FREE, seq, 0, 0, 0);
        send(lanes, used, SP_WRITE, seq, line, final);
        predict := true;
      elsif entry.ps.conf > 0 then
        final := entry.ps.sa;
        send_ps(lanes, used, PS_WRITE, seq, entry.ps.way, final, entry.ps.conf - 1);
        predict := true;
      else
        final := proposal;
        send_ps(lanes, used, PS_WRITE, seq, entry.ps.way, final, 1);
        ghost_write(line, final);
        send(lanes, used, SP_INVALIDATE, seq, line, entry.ps.sa);
        send(lanes, used, SP_WRITE, seq, line, final);
      endif;
    else
      if entry.tu.valid & entry.tu.tag = entry.stream then
        final := sa_next(entry.tu.sa);
      else
        take_fresh(final);
      endif;
      send_ps(lanes, used, PS_WRITE, seq, entry.ps.way, final, 1);
      if entry.ps.victim_valid then
        ghost_clear(entry.ps.victim_line);
      endif;
      ghost_write(line, final);
      if entry.ps.victim_valid then
        send(lanes, used, SP_INVALIDATE, seq, line, entry.ps.sa);
      endif;
      send(lanes, used, SP_WRITE, seq, line, final);
      tu_write := true;
    endif;

    if predict & PF_ENABLE & entry.kind != TRAIN then
      send(lanes, used, SP_LOOKUP, seq, line, sa_next(final));
    endif;

  case OP_INSTALL:
    if entry.ps.hit | !entry.fill_record.valid then
      send_ps(lanes, used, PS_FREE, seq, 0, 0, 0);
    else
      send_ps(lanes, used, PS_WRITE, seq, entry.ps.way, entry.fill_record.sa, 1);
      if entry.ps.victim_valid then
        ghost_clear(entry.ps.victim_line);
      endif;
      ghost_write(line, entry.fill_record.sa);
      if entry.ps.victim_valid then
        send(lanes, used, SP_INVALIDATE, seq, line, entry.ps.sa);
      endif;
      send(lanes, used, SP_WRITE, seq, line, entry.fill_record.sa);
    endif;

  case OP_REMOVE:
    if entry.ps.hit then
      send_ps(lanes, used, PS_CLEAR, seq, entry.ps.way, 0, 0);
      ghost_clear(line);
      send(lanes, used, SP_INVALIDATE, seq, line, entry.ps.sa);
    else
      send_ps(lanes, used, PS_FREE, seq, 0, 0, 0);
    endif;
  endswitch;

  -- TU write, sequential reference and forwarding
  if tu_write & entry.op = OP_EVENT & entry.kind != PREDICT then
    value.valid := true;
    value.tag := entry.stream;
    value.line := line;
    value.sa := final;
    ghost_tu[index] := value;
    for i: tu_queue_index_t do
      if tu_write & !tu_queue[i].valid then
        tu_queue[i].valid := true;
        tu_queue[i].index := index;
        tu_queue[i].value := value;
        tu_write := false;
      endif;
    endfor;
    assert !tu_write "TU write queue overflow";
    for s: seq_t do
      if s > seq & entries[s].valid & entries[s].op = OP_EVENT & entries[s].stream = index then
        entries[s].tu := value;
        entries[s].tu_present := true;
        entries[s].tu_forwarded := true;
      endif;
    endfor;
  endif;
end;

-- Order buffer decide and release, in sequence order
procedure ob_release();
var
  released: 0..RELEASE_WIDTH;
  stop: boolean;
  used: rel_lane_count_t;
  lanes: array [rel_lane_t] of rel_t;
  seen: array [stream_t] of boolean;
  free: rel_count_t;
  count: rel_lane_count_t;
begin
  released := 0;
  stop := false;
  used := 0;
  for i: rel_lane_t do clear_rel(lanes[i]); endfor;
  for s: stream_t do seen[s] := false; endfor;
  free := REL_DEPTH - rel_occupancy();
  while !stop & released < RELEASE_WIDTH & head < next_seq do
    if !entries[head].ps_present | (entries[head].op = OP_EVENT & !entries[head].tu_present) then
      stop := true;
    elsif entries[head].op = OP_EVENT & seen[entries[head].stream] then
      stop := true;
    elsif used + ops_needed(head) > BANK_OPS_PER_CYCLE | used + ops_needed(head) > free then
      stop := true;
    else
      if entries[head].op = OP_EVENT then
        seen[entries[head].stream] := true;
      endif;
      count := used + ops_needed(head);
      decide(head, lanes, used);
      assert used = count "operation count differs from the decision";
      clear_entry(entries[head]);
      head := head + 1;
      released := released + 1;
    endif;
  endwhile;
  for i: rel_lane_t do
    if lanes[i].valid then
      rel_port[i] := lanes[i];
    endif;
  endfor;
end;

-- TU regfile read, one a cycle for the one regfile both streams use
procedure tu_read_issue();
var
  chosen: boolean;
  seq: seq_t;
  index: stream_t;
  value: tu_value_t;
begin
  chosen := false;
  for s: seq_t do
    if !chosen & entries[s].valid & entries[s].op = OP_EVENT & !entries[s].tu_read_done then
      chosen := true;
      seq := s;
    endif;
  endfor;
  if chosen then
    entries[seq].tu_read_done := true;
    index := entries[seq].stream;
    value := tu[index];
    for i: tu_queue_index_t do
      if tu_queue[i].valid & tu_queue[i].index = index then
        value := tu_queue[i].value;
      endif;
    endfor;
    tu_read.valid := true;
    tu_read.seq := seq;
    tu_read.value := value;
  endif;
end;

procedure tu_drain();
begin
  if tu_queue[0].valid then
    tu[tu_queue[0].index] := tu_queue[0].value;
    for i: tu_queue_index_t do
      if i < TU_QUEUE_DEPTH - 1 then
        tu_queue[i] := tu_queue[i + 1];
      else
        undefine tu_queue[i];
        tu_queue[i].valid := false;
      endif;
    endfor;
  endif;
end;

function idle(): boolean;
var quiet: boolean;
begin
  quiet := head = next_seq & !sram_stage.valid & !res_port.valid & !tu_read.valid
           & !ps_queue[0].valid & !sp_queue[0].valid & !tu_queue[0].valid;
  for i: lane_t do
    quiet := quiet & !dsp_port[i].valid;
  endfor;
  for i: rel_lane_t do
    quiet := quiet & !rel_port[i].valid;
  endfor;
  return quiet;
end;

procedure reset_window();
begin
  next_seq := 0;
  head := 0;
  for s: seq_t do
    clear_entry(entries[s]);
  endfor;
end;

-- Accept one request into the order buffer and the bank's port register
procedure dispatch(lane: lane_t; request: request_t);
var seq: seq_t;
begin
  seq := next_seq;
  next_seq := next_seq + 1;
  undefine entries[seq];
  entries[seq].valid := true;
  entries[seq].op := request.op;
  entries[seq].line := request.line;
  entries[seq].ps_present := false;
  entries[seq].tu_forwarded := false;
  if request.op = OP_EVENT then
    entries[seq].kind := request.kind;
    entries[seq].stream := request.stream;
    entries[seq].tu_read_done := false;
    entries[seq].tu_present := false;
  else
    entries[seq].tu_read_done := true;
    entries[seq].tu_present := true;
  endif;
  if request.op = OP_INSTALL then
    entries[seq].fill_record := request.fill_record;
  endif;
  dsp_port[lane].valid := true;
  dsp_port[lane].seq := seq;
end;

-- One clock cycle. Every step reads the registers as they stood at the start of the cycle.
procedure clock(requests: array [lane_t] of request_t; sp_first: boolean; writes_yield: boolean);
var
  sram_used: boolean;
  count: count_t;
  result: lookup_stage_t;
  landing: tu_read_t;
begin
  -- Bank output register, then buffer this cycle's lookups behind older ones
  result := res_port;
  res_port := sram_stage;
  clear_stage(sram_stage);
  count := 0;
  for i: seq_t do
    if dsp_buffer[i].valid then count := count + 1; endif;
  endfor;
  for l: lane_t do
    if dsp_port[l].valid then
      dsp_buffer[count].valid := true;
      dsp_buffer[count].seq := dsp_port[l].seq;
      count := count + 1;
      clear_stage(dsp_port[l]);
    endif;
  endfor;

  -- Release queue first, then the oldest lookup whose set is free
  bank_release(sp_first, writes_yield, sram_used);
  bank_arbitrate(sram_used);

  -- Dispatcher: new requests in lane order, each with its TU read
  for l: lane_t do
    if requests[l].valid & next_seq < WINDOW then
      dispatch(l, requests[l]);
    endif;
  endfor;
  landing := tu_read;
  undefine tu_read;
  tu_read.valid := false;
  tu_read_issue();
  tu_drain();

  -- Decide and release; the lanes reach the bank's port register at the end of the cycle
  ob_release();
  if BUSY_CLEAR_ON_ARRIVAL then
    for i: rel_lane_t do
      if rel_port[i].valid & (rel_port[i].op = PS_FREE | rel_port[i].op = PS_WRITE | rel_port[i].op = PS_CLEAR) then
        busy[rel_port[i].set] := false;
      endif;
    endfor;
  endif;

  -- TU data and PS results load into their entries at the same edge as the release
  if landing.valid then
    if TU_LATE_DATA_WINS | !entries[landing.seq].tu_forwarded then
      entries[landing.seq].tu := landing.value;
    endif;
    entries[landing.seq].tu_present := true;
  endif;
  if result.valid then
    assert !entries[result.seq].ps_present "second PS result for one entry";
    entries[result.seq].ps_present := true;
    entries[result.seq].ps := result.result;
  endif;
end;

procedure reset();
begin
  for s: set_t do
    for w: ps_way_t do
      undefine ps[s][w];
      ps[s][w].valid := false;
    endfor;
    ps_lru[s] := 0;
    busy[s] := false;
    owned[s] := false;
  endfor;
  for w: sp_way_t do
    undefine sp[w];
    sp[w].valid := false;
  endfor;
  sp_lru := 0;
  for l: lane_t do clear_stage(dsp_port[l]); endfor;
  for i: seq_t do clear_stage(dsp_buffer[i]); endfor;
  clear_stage(sram_stage);
  clear_stage(res_port);
  for i: rel_lane_t do clear_rel(rel_port[i]); endfor;
  for i: ps_index_t do clear_rel(ps_queue[i]); endfor;
  for i: rel_index_t do clear_rel(sp_queue[i]); endfor;
  reset_window();
  fresh_sa := 0;
  for s: stream_t do
    undefine tu[s];
    tu[s].valid := false;
    undefine ghost_tu[s];
    ghost_tu[s].valid := false;
  endfor;
  for i: tu_queue_index_t do
    undefine tu_queue[i];
    tu_queue[i].valid := false;
  endfor;
  undefine tu_read;
  tu_read.valid := false;
  for l: line_t do ghost_clear(l); endfor;
  for l: lane_t do
    undefine offered[l];
    offered[l].valid := false;
  endfor;
end;

startstate "reset"
begin
  reset();
end;

-- Environment: up to two events and one metadata operation a cycle
const
  EVENT_CHOICES: LINES * STREAMS * KINDS;
  INSTALL_CHOICES: LINES * RECORD_SAS;
  MD_CHOICES: INSTALL_CHOICES + LINES;

type
  event_choice_t: 0..EVENT_CHOICES;
  md_choice_t: 0..MD_CHOICES;

function event_request(choice: event_choice_t): request_t;
var
  request: request_t;
  code: 0..EVENT_CHOICES;
begin
  undefine request;
  request.valid := choice != 0;
  if choice != 0 then
    code := choice - 1;
    request.op := OP_EVENT;
    request.line := code % LINES;
    request.stream := (code / LINES) % STREAMS;
    switch code / (LINES * STREAMS)
    case 0: request.kind := ACCESS;
    case 1: request.kind := PREDICT;
    else request.kind := TRAIN;
    endswitch;
  endif;
  return request;
end;

function md_request(choice: md_choice_t): request_t;
var
  request: request_t;
  code: 0..MD_CHOICES;
begin
  undefine request;
  request.valid := MD_LANE & choice != 0;
  if choice != 0 then
    code := choice - 1;
    request.line := code % LINES;
    if code < INSTALL_CHOICES then
      request.op := OP_INSTALL;
      request.fill_record.valid := true;
      request.fill_record.sa := code / LINES;
    else
      request.op := OP_REMOVE;
    endif;
  endif;
  return request;
end;

function offered_count(): count_t;
var count: count_t;
begin
  count := 0;
  for l: lane_t do
    if offered[l].valid then count := count + 1; endif;
  endfor;
  return count;
end;

-- Inputs of the next cycle, offered one lane at a time
ruleset choice: 1..EVENT_CHOICES do
  rule "offer event"
    !offered[1].valid & next_seq + offered_count() < WINDOW
  ==>
  begin
    if offered[0].valid then
      offered[1] := event_request(choice);
    else
      offered[0] := event_request(choice);
    endif;
  end;
endruleset;

ruleset choice: 1..MD_CHOICES do
  rule "offer metadata operation"
    MD_LANE & !offered[2].valid & next_seq + offered_count() < WINDOW
  ==>
  begin
    offered[2] := md_request(choice);
  end;
endruleset;

ruleset sp_first: boolean; writes_yield: boolean do
  rule "clock"
    (!sp_first | sram_conflict()) & (!writes_yield | yield_possible())
  ==>
  begin
    clock(offered, sp_first, writes_yield);
    for l: lane_t do
      undefine offered[l];
      offered[l].valid := false;
    endfor;
  end;
endruleset;

-- A drained run starts again, so only a stuck pipeline stutters
rule "restart"
  next_seq = WINDOW & idle()
==>
begin
  reset();
end;

-- Properties
invariant "one PS entry per line"
  forall s: set_t do forall a: ps_way_t do forall b: ps_way_t do
    (a != b & ps[s][a].valid & ps[s][b].valid) -> ps[s][a].line != ps[s][b].line
  end end end;

invariant "PS matches the sequential map when idle"
  idle() -> forall l: line_t do
    ghost_ps[l].valid = exists w: ps_way_t do
      ps[set_of(l)][w].valid & ps[set_of(l)][w].line = l & ps[set_of(l)][w].sa = ghost_ps[l].sa
    end
  end;

invariant "no stale reverse entry when idle"
  idle() -> forall w: sp_way_t do
    sp[w].valid -> (ghost_ps[sp[w].line].valid & ghost_ps[sp[w].line].sa = sp[w].sa)
  end;

