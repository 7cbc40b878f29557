-- write-combining protocol of one bank, as messages between its units

const
  TILES: 2;
  QUADS: 2;
  PIXELS: 2;
  ROWS: 2;
  COLOURS: 2;
  CREDITS: 2;
  DEPTH: 2;
  QUAD_LIMIT: 4;

  -- false lets the flush reach the tile store ahead of the evictions still queued
  FLUSH_BEHIND_EVICTIONS: true;

type
  tile_t: 0..TILES-1;
  quad_t: 0..QUADS-1;
  pixel_t: 0..PIXELS-1;
  row_t: 0..ROWS-1;
  colour_t: 0..COLOURS-1;
  credit_t: 0..CREDITS;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  coverage_t: 1..3;

  -- colour and newest carry no meaning while valid is false
  copy_t: record
    valid: boolean;
    colour: colour_t;
    newest: boolean;
  end;

  line_t: array [pixel_t] of copy_t;

  kind_t: enum { QUAD, FLUSH, EVICT, BEAT };

  message_t: record
    kind: kind_t;
    tile: tile_t;
    quad: quad_t;
    line: line_t;
  end;

  queue_t: record
    count: count_t;
    entry: array [index_t] of message_t;
  end;

  row_entry_t: record
    valid: boolean;
    tile: tile_t;
    quad: quad_t;
    line: line_t;
  end;

  slot_state_t: enum { EMPTY, HELD, DRAINING };

  slot_t: record
    state: slot_state_t;
    tile: tile_t;
    next: quad_t;
    line: array [quad_t] of line_t;
  end;

  pixel_ghost_t: record
    covered: boolean;
    last: colour_t;
  end;

  memory_t: array [tile_t] of array [quad_t] of array [pixel_t] of copy_t;
  ghost_t: array [tile_t] of array [quad_t] of array [pixel_t] of pixel_ghost_t;

var
  host_flushing: boolean;
  quads_sent: 0..QUAD_LIMIT;
  bank_fifo: queue_t;
  rows: array [row_t] of row_entry_t;
  eviction_queue: queue_t;
  flush_at_store: boolean;
  slot: slot_t;
  beat_buffer: queue_t;
  link_credits: credit_t;
  l2_owed: credit_t;
  credit_wire: credit_t;
  flush_done_wire: boolean;
  memory: memory_t;
  ghost: ghost_t;

-- queues

procedure clear_message(var m: message_t);
begin
  undefine m.kind;
  undefine m.tile;
  undefine m.quad;
  for p: pixel_t do
    m.line[p].valid := false;
    undefine m.line[p].colour;
    undefine m.line[p].newest;
  endfor;
end;

procedure clear_line(var l: line_t);
begin
  for p: pixel_t do
    l[p].valid := false;
    undefine l[p].colour;
    undefine l[p].newest;
  endfor;
end;

procedure push(var q: queue_t; m: message_t);
begin
  assert q.count < DEPTH "push into a full queue";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  assert q.count > 0 "pop from an empty queue";
  for i: index_t do
    if i < DEPTH - 1 then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  clear_message(q.entry[DEPTH - 1]);
  q.count := q.count - 1;
end;

procedure clear_queue(var q: queue_t);
begin
  q.count := 0;
  for i: index_t do
    clear_message(q.entry[i]);
  endfor;
end;

function line_full(l: line_t): boolean;
begin
  return forall p: pixel_t do l[p].valid endforall;
end;

function line_pixels(l: line_t): 0..PIXELS;
var n: 0..PIXELS;
begin
  n := 0;
  for p: pixel_t do
    if l[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function line_empty(l: line_t): boolean;
begin
  return forall p: pixel_t do !l[p].valid endforall;
end;

-- newest copy tracking

procedure age_line(var l: line_t; p: pixel_t);
begin
  if l[p].valid then l[p].newest := false; endif;
end;

procedure age_queue(var q: queue_t; t: tile_t; u: quad_t; p: pixel_t);
begin
  for i: index_t do
    if i < q.count & q.entry[i].kind != FLUSH then
      if q.entry[i].tile = t & q.entry[i].quad = u then
        age_line(q.entry[i].line, p);
      endif;
    endif;
  endfor;
end;

procedure age_pixel(t: tile_t; u: quad_t; p: pixel_t);
begin
  age_queue(bank_fifo, t, u, p);
  for r: row_t do
    if rows[r].valid & rows[r].tile = t & rows[r].quad = u then
      age_line(rows[r].line, p);
    endif;
  endfor;
  age_queue(eviction_queue, t, u, p);
  if slot.state != EMPTY & slot.tile = t then
    age_line(slot.line[u], p);
  endif;
  age_queue(beat_buffer, t, u, p);
  if memory[t][u][p].valid then
    memory[t][u][p].newest := false;
  endif;
end;

function count_line(l: line_t; p: pixel_t): 0..1;
begin
  if l[p].valid & l[p].newest then return 1; endif;
  return 0;
end;

function count_queue(q: queue_t; t: tile_t; u: quad_t; p: pixel_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: index_t do
    if i < q.count & q.entry[i].kind != FLUSH then
      if q.entry[i].tile = t & q.entry[i].quad = u then
        n := n + count_line(q.entry[i].line, p);
      endif;
    endif;
  endfor;
  return n;
end;

function owners(t: tile_t; u: quad_t; p: pixel_t): 0..12;
var n: 0..12;
begin
  n := count_queue(bank_fifo, t, u, p);
  for r: row_t do
    if rows[r].valid & rows[r].tile = t & rows[r].quad = u then
      n := n + count_line(rows[r].line, p);
    endif;
  endfor;
  n := n + count_queue(eviction_queue, t, u, p);
  if slot.state != EMPTY & slot.tile = t then
    n := n + count_line(slot.line[u], p);
  endif;
  n := n + count_queue(beat_buffer, t, u, p);
  if memory[t][u][p].valid & memory[t][u][p].newest then
    n := n + 1;
  endif;
  return n;
end;

-- combine rows

function hit_row(t: tile_t; u: quad_t): -1..ROWS-1;
begin
  for r: row_t do
    if rows[r].valid & rows[r].tile = t & rows[r].quad = u then return r; endif;
  endfor;
  return -1;
end;

function free_row(): -1..ROWS-1;
begin
  for r: row_t do
    if !rows[r].valid then return r; endif;
  endfor;
  return -1;
end;

function line_address(r: row_t): 0..TILES*QUADS-1;
begin
  return rows[r].tile * QUADS + rows[r].quad;
end;

-- fullest valid row, the lower line address on a tie
function victim_row(): -1..ROWS-1;
var best: -1..ROWS-1;
begin
  best := -1;
  for r: row_t do
    if rows[r].valid then
      if best = -1 then
        best := r;
      elsif line_pixels(rows[r].line) > line_pixels(rows[best].line) then
        best := r;
      elsif line_pixels(rows[r].line) = line_pixels(rows[best].line)
            & line_address(r) < line_address(best) then
        best := r;
      endif;
    endif;
  endfor;
  return best;
end;

procedure evict_row(r: row_t);
var m: message_t;
begin
  clear_message(m);
  m.kind := EVICT;
  m.tile := rows[r].tile;
  m.quad := rows[r].quad;
  m.line := rows[r].line;
  push(eviction_queue, m);
  rows[r].valid := false;
  undefine rows[r].tile;
  undefine rows[r].quad;
  clear_line(rows[r].line);
end;

procedure write_row(r: row_t; m: message_t);
begin
  rows[r].valid := true;
  rows[r].tile := m.tile;
  rows[r].quad := m.quad;
  for p: pixel_t do
    if m.line[p].valid then
      rows[r].line[p] := m.line[p];
    endif;
  endfor;
end;

function covers(coverage: coverage_t; p: pixel_t): boolean;
var bits: 0..3; shift: 0..PIXELS;
begin
  bits := coverage;
  shift := p;
  while shift > 0 do
    bits := bits / 2;
    shift := shift - 1;
  endwhile;
  return bits % 2 = 1;
end;

function can_take(t: tile_t; u: quad_t): boolean;
begin
  return hit_row(t, u) != -1 | free_row() != -1 | eviction_queue.count < DEPTH;
end;

-- expected messages at each unit

function bank_expects(m: message_t): boolean;
begin
  switch m.kind
    case QUAD: return !line_empty(m.line);
    case FLUSH: return true;
  else
    return false;
  endswitch;
end;

function store_expects(m: message_t): boolean;
begin
  switch m.kind
    case EVICT: return !line_empty(m.line) & !flush_at_store;
    case FLUSH: return !flush_at_store;
  else
    return false;
  endswitch;
end;

function link_expects(m: message_t): boolean;
begin
  switch m.kind
    case BEAT: return !line_empty(m.line);
    case FLUSH: return true;
  else
    return false;
  endswitch;
end;

-- host

ruleset t: tile_t; u: quad_t; coverage: coverage_t do
  rule "host sends a quad"
    !host_flushing & bank_fifo.count < DEPTH & quads_sent < QUAD_LIMIT
  ==>
  var m: message_t; c: colour_t;
  begin
    c := quads_sent % COLOURS;
    quads_sent := quads_sent + 1;
    clear_message(m);
    m.kind := QUAD;
    m.tile := t;
    m.quad := u;
    for p: pixel_t do
      if covers(coverage, p) then
        age_pixel(t, u, p);
        m.line[p].valid := true;
        m.line[p].colour := c;
        m.line[p].newest := true;
        ghost[t][u][p].covered := true;
        ghost[t][u][p].last := c;
      endif;
    endfor;
    push(bank_fifo, m);
  endrule;
endruleset;

rule "host starts a flush"
  !host_flushing & bank_fifo.count < DEPTH
==>
var m: message_t;
begin
  clear_message(m);
  m.kind := FLUSH;
  push(bank_fifo, m);
  host_flushing := true;
endrule;

rule "host takes flush_done"
  flush_done_wire
==>
begin
  if !host_flushing then
    error "flush_done without a flush";
  endif;
  for t: tile_t do for u: quad_t do for p: pixel_t do
    if ghost[t][u][p].covered then
      assert memory[t][u][p].valid & memory[t][u][p].newest
        & memory[t][u][p].colour = ghost[t][u][p].last
        "memory misses the last colour after flush_done";
    endif;
  endfor; endfor; endfor;

  -- memory now equals the last colours, so the next flush starts from a clean image
  for t: tile_t do for u: quad_t do for p: pixel_t do
    ghost[t][u][p].covered := false;
    undefine ghost[t][u][p].last;
    memory[t][u][p].valid := false;
    undefine memory[t][u][p].colour;
    undefine memory[t][u][p].newest;
  endfor; endfor; endfor;
  flush_done_wire := false;
  host_flushing := false;
  quads_sent := 0;
endrule;

-- bank combine rows

rule "bank takes a quad"
  bank_fifo.count > 0 & bank_fifo.entry[0].kind = QUAD & bank_expects(bank_fifo.entry[0])
  & can_take(bank_fifo.entry[0].tile, bank_fifo.entry[0].quad)
==>
var m: message_t; r: -1..ROWS-1;
begin
  m := bank_fifo.entry[0];
  r := hit_row(m.tile, m.quad);
  if r = -1 then
    r := free_row();
  endif;
  if r = -1 then
    r := victim_row();
    evict_row(r);
  endif;
  write_row(r, m);
  pop(bank_fifo);
endrule;

rule "bank flushes a row"
  bank_fifo.count > 0 & bank_fifo.entry[0].kind = FLUSH
  & victim_row() != -1 & eviction_queue.count < DEPTH
==>
begin
  evict_row(victim_row());
endrule;

rule "bank passes the flush on"
  bank_fifo.count > 0 & bank_fifo.entry[0].kind = FLUSH
  & victim_row() = -1 & eviction_queue.count < DEPTH
==>
var m: message_t;
begin
  m := bank_fifo.entry[0];
  pop(bank_fifo);
  if FLUSH_BEHIND_EVICTIONS then
    push(eviction_queue, m);
  else
    flush_at_store := true;
  endif;
endrule;

rule "bank gets an unexpected message"
  bank_fifo.count > 0 & !bank_expects(bank_fifo.entry[0])
==>
begin
  error "unexpected message at the combine rows";
endrule;

-- tile store

rule "store merges or allocates"
  eviction_queue.count > 0 & store_expects(eviction_queue.entry[0])
  & eviction_queue.entry[0].kind = EVICT
  & (slot.state = EMPTY | (slot.state = HELD & slot.tile = eviction_queue.entry[0].tile))
==>
var m: message_t;
begin
  m := eviction_queue.entry[0];
  if slot.state = EMPTY then
    slot.state := HELD;
    slot.tile := m.tile;
  endif;
  for p: pixel_t do
    if m.line[p].valid then
      slot.line[m.quad][p] := m.line[p];
    endif;
  endfor;
  pop(eviction_queue);
  if forall u: quad_t do line_full(slot.line[u]) endforall then
    slot.state := DRAINING;
    slot.next := 0;
  endif;
endrule;

rule "store meets another tile"
  eviction_queue.count > 0 & store_expects(eviction_queue.entry[0])
  & eviction_queue.entry[0].kind = EVICT
  & slot.state = HELD & slot.tile != eviction_queue.entry[0].tile
==>
begin
  slot.state := DRAINING;
  slot.next := 0;
endrule;

rule "store drains a line"
  slot.state = DRAINING & beat_buffer.count < DEPTH
==>
var m: message_t; u: quad_t;
begin
  u := slot.next;
  if !line_empty(slot.line[u]) then
    clear_message(m);
    m.kind := BEAT;
    m.tile := slot.tile;
    m.quad := u;
    m.line := slot.line[u];
    push(beat_buffer, m);
  endif;
  clear_line(slot.line[u]);
  if u = QUADS - 1 then
    slot.state := EMPTY;
    undefine slot.tile;
    undefine slot.next;
  else
    slot.next := u + 1;
  endif;
endrule;

rule "store drains for the flush"
  slot.state = HELD
  & ((eviction_queue.count > 0 & eviction_queue.entry[0].kind = FLUSH) | flush_at_store)
==>
begin
  slot.state := DRAINING;
  slot.next := 0;
endrule;

rule "store passes the flush on"
  slot.state = EMPTY & beat_buffer.count < DEPTH
  & ((eviction_queue.count > 0 & eviction_queue.entry[0].kind = FLUSH) | flush_at_store)
==>
var m: message_t;
begin
  clear_message(m);
  m.kind := FLUSH;
  if flush_at_store then
    flush_at_store := false;
  else
    pop(eviction_queue);
  endif;
  push(beat_buffer, m);
endrule;

rule "store gets an unexpected message"
  eviction_queue.count > 0 & !store_expects(eviction_queue.entry[0])
==>
begin
  error "unexpected message at the tile store";
endrule;

-- link and L2

rule "link sends a beat"
  beat_buffer.count > 0 & beat_buffer.entry[0].kind = BEAT
  & link_expects(beat_buffer.entry[0]) & link_credits > 0
==>
var m: message_t;
begin
  m := beat_buffer.entry[0];
  for p: pixel_t do
    if m.line[p].valid then
      assert ghost[m.tile][m.quad][p].covered "beat enables a pixel that no quad covered";
      assert !(memory[m.tile][m.quad][p].valid & memory[m.tile][m.quad][p].newest
               & !m.line[p].newest) "older beat lands after a newer one";
      memory[m.tile][m.quad][p] := m.line[p];
    endif;
  endfor;
  pop(beat_buffer);
  link_credits := link_credits - 1;
  l2_owed := l2_owed + 1;
endrule;

rule "link ends the flush"
  beat_buffer.count > 0 & beat_buffer.entry[0].kind = FLUSH & !flush_done_wire
==>
begin
  pop(beat_buffer);
  flush_done_wire := true;
endrule;

rule "link gets an unexpected message"
  beat_buffer.count > 0 & !link_expects(beat_buffer.entry[0])
==>
begin
  error "unexpected message at the link";
endrule;

rule "L2 returns a credit"
  l2_owed > 0 & credit_wire < CREDITS
==>
begin
  l2_owed := l2_owed - 1;
  credit_wire := credit_wire + 1;
endrule;

rule "link takes a credit"
  credit_wire > 0
==>
begin
  if link_credits = CREDITS then
    error "credit returned beyond the limit";
  endif;
  credit_wire := credit_wire - 1;
  link_credits := link_credits + 1;
endrule;

startstate
begin
  host_flushing := false;
  quads_sent := 0;
  clear_queue(bank_fifo);
  for r: row_t do
    rows[r].valid := false;
    undefine rows[r].tile;
    undefine rows[r].quad;
    clear_line(rows[r].line);
  endfor;
  clear_queue(eviction_queue);
  flush_at_store := false;
  slot.state := EMPTY;
  undefine slot.tile;
  undefine slot.next;
  for u: quad_t do
    clear_line(slot.line[u]);
  endfor;
  clear_queue(beat_buffer);
  link_credits := CREDITS;
  l2_owed := 0;
  credit_wire := 0;
  flush_done_wire := false;
  for t: tile_t do for u: quad_t do for p: pixel_t do
    memory[t][u][p].valid := false;
    undefine memory[t][u][p].colour;
    undefine memory[t][u][p].newest;
    ghost[t][u][p].covered := false;
    undefine ghost[t][u][p].last;
  endfor; endfor; endfor;
endstartstate;

-- properties

invariant "one owner per covered pixel"
  forall t: tile_t do forall u: quad_t do forall p: pixel_t do
    ghost[t][u][p].covered -> owners(t, u, p) = 1
  endforall endforall endforall;

invariant "no copy of an uncovered pixel"
  forall t: tile_t do forall u: quad_t do forall p: pixel_t do
    !ghost[t][u][p].covered -> owners(t, u, p) = 0 & !memory[t][u][p].valid
  endforall endforall endforall;

invariant "credits are conserved"
  link_credits + l2_owed + credit_wire = CREDITS;

liveness "flush completes"
  !host_flushing;
