-- one bank, cycle by cycle: combine rows, eviction queue, eviction pipeline t to t+4, drain and link

const
  TILES: 2;
  QUADS: 2;
  PIXELS: 2;
  ROWS: 2;
  CREDITS: 2;
  EVICTIONS: 3;
  BEATS: 2;
  QUAD_LIMIT: 4;

  -- true moves the draining flag to the completing write at t+4
  DRAINING_AT_WRITE: false;

  -- false reads the stored line only when it is partial as well
  READ_FULL_STORED_LINE: true;

  STALE: 0;

type
  tile_t: 0..TILES-1;
  quad_t: 0..QUADS-1;
  pixel_t: 0..PIXELS-1;
  row_t: 0..ROWS-1;
  credit_t: 0..CREDITS;
  sent_t: 0..QUAD_LIMIT;

  -- a colour is the sequence number of the quad that wrote it, and STALE marks register or macro data that no quad wrote
  colour_t: 0..QUAD_LIMIT;
  age_t: 0..7;

  copy_t: record
    valid: boolean;
    colour: colour_t;
  end;

  line_t: array [pixel_t] of copy_t;
  mask_t: array [pixel_t] of boolean;
  coverage_t: array [quad_t] of mask_t;

  request_t: record
    valid: boolean;
    tile: tile_t;
    quad: quad_t;
    line: line_t;
  end;

  eviction_t: record
    tile: tile_t;
    quad: quad_t;
    line: line_t;
    delayed: boolean;
    age: age_t;
  end;

  queue_index_t: 0..EVICTIONS-1;

  queue_t: record
    count: 0..EVICTIONS;
    entry: array [queue_index_t] of eviction_t;
  end;

  -- t+2: raw macro output
  read_stage_t: record
    valid: boolean;
    ev: eviction_t;
    line_read: boolean;
    tag: tile_t;
    coverage: coverage_t;
    stored: line_t;
  end;

  -- t+3: decision taken, stored line after bypass
  merge_stage_t: record
    valid: boolean;
    ev: eviction_t;
    line_read: boolean;
    stored_mask: mask_t;
    stored: line_t;
    coverage: coverage_t;
    completes: boolean;
  end;

  -- t+4: merged line and entry
  write_stage_t: record
    valid: boolean;
    ev: eviction_t;
    merged: line_t;
    coverage: coverage_t;
    completes: boolean;
  end;

  beat_index_t: 0..BEATS-1;

  beat_t: record
    tile: tile_t;
    quad: quad_t;
    line: line_t;
  end;

  beat_queue_t: record
    count: 0..BEATS;
    entry: array [beat_index_t] of beat_t;
  end;

  bank_t: record
    flushing: boolean;
    head: request_t;
    rows: array [row_t] of request_t;
    queue: queue_t;
    s2: read_stage_t;
    s3: merge_stage_t;
    s4: write_stage_t;
    tag: tile_t;
    coverage: coverage_t;
    data: array [quad_t] of line_t;
    valid: boolean;
    draining: boolean;
    drain_ready: boolean;
    drain_quiet: boolean;
    drain_active: boolean;
    drain_next: quad_t;
    beats: beat_queue_t;
    credits: credit_t;
    owed: credit_t;
  end;

  pixel_ghost_t: record
    covered: boolean;
    last: colour_t;
  end;

var
  bank: bank_t;
  quads_sent: sent_t;
  memory: array [tile_t] of array [quad_t] of line_t;
  ghost: array [tile_t] of array [quad_t] of array [pixel_t] of pixel_ghost_t;

-- lines

procedure clear_line(var l: line_t);
begin
  for p: pixel_t do
    l[p].valid := false;
    undefine l[p].colour;
  endfor;
end;

function full(l: line_t): boolean;
begin
  return forall p: pixel_t do l[p].valid endforall;
end;

function empty(l: line_t): boolean;
begin
  return forall p: pixel_t do !l[p].valid endforall;
end;

function pixels(l: line_t): 0..PIXELS;
var n: 0..PIXELS;
begin
  n := 0;
  for p: pixel_t do
    if l[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function complete(c: coverage_t): boolean;
begin
  return forall u: quad_t do forall p: pixel_t do c[u][p] endforall endforall;
end;

procedure clear_eviction(var e: eviction_t);
begin
  undefine e.tile;
  undefine e.quad;
  clear_line(e.line);
  undefine e.delayed;
  undefine e.age;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.tile;
  undefine r.quad;
  clear_line(r.line);
end;

procedure clear_read_stage(var s: read_stage_t);
begin
  s.valid := false;
  clear_eviction(s.ev);
  undefine s.line_read;
  undefine s.tag;
  undefine s.coverage;
  clear_line(s.stored);
end;

procedure clear_merge_stage(var s: merge_stage_t);
begin
  s.valid := false;
  clear_eviction(s.ev);
  undefine s.line_read;
  undefine s.stored_mask;
  clear_line(s.stored);
  undefine s.coverage;
  undefine s.completes;
end;

procedure clear_write_stage(var s: write_stage_t);
begin
  s.valid := false;
  clear_eviction(s.ev);
  clear_line(s.merged);
  undefine s.coverage;
  undefine s.completes;
end;

-- queues

procedure push_eviction(var q: queue_t; e: eviction_t);
begin
  assert q.count < EVICTIONS "eviction queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure push_front_eviction(var q: queue_t; e: eviction_t);
begin
  assert q.count < EVICTIONS "eviction queue overflow on replay";
  for i := EVICTIONS - 1 to 1 by -1 do
    q.entry[i] := q.entry[i - 1];
  endfor;
  q.entry[0] := e;
  q.count := q.count + 1;
end;

procedure pop_eviction(var q: queue_t);
begin
  for i: queue_index_t do
    if i < EVICTIONS - 1 then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  clear_eviction(q.entry[EVICTIONS - 1]);
  q.count := q.count - 1;
end;

procedure pop_beat(var q: beat_queue_t);
begin
  for i: beat_index_t do
    if i < BEATS - 1 then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  undefine q.entry[BEATS - 1];
  q.count := q.count - 1;
end;

-- combine rows

function hit_row(b: bank_t; t: tile_t; u: quad_t): -1..ROWS-1;
begin
  for r: row_t do
    if b.rows[r].valid & b.rows[r].tile = t & b.rows[r].quad = u then return r; endif;
  endfor;
  return -1;
end;

function free_row(b: bank_t): -1..ROWS-1;
begin
  for r: row_t do
    if !b.rows[r].valid then return r; endif;
  endfor;
  return -1;
end;

-- fullest valid row, the lower line address on a tie
function victim_row(b: bank_t): -1..ROWS-1;
var best: -1..ROWS-1;
begin
  best := -1;
  for r: row_t do
    if b.rows[r].valid then
      if best = -1 then
        best := r;
      elsif pixels(b.rows[r].line) > pixels(b.rows[best].line) then
        best := r;
      elsif pixels(b.rows[r].line) = pixels(b.rows[best].line)
            & b.rows[r].tile * QUADS + b.rows[r].quad
              < b.rows[best].tile * QUADS + b.rows[best].quad then
        best := r;
      endif;
    endif;
  endfor;
  return best;
end;

procedure evict_row(var b: bank_t; r: row_t);
var e: eviction_t;
begin
  e.tile := b.rows[r].tile;
  e.quad := b.rows[r].quad;
  e.line := b.rows[r].line;
  e.delayed := false;
  e.age := 1;
  push_eviction(b.queue, e);
  clear_request(b.rows[r]);
end;

-- merge by pixel valid bits

function merge(s: merge_stage_t): line_t;
var m: line_t;
begin
  for p: pixel_t do
    if s.ev.line[p].valid then
      m[p] := s.ev.line[p];
    elsif s.stored_mask[p] & s.line_read then
      m[p] := s.stored[p];
    elsif s.stored_mask[p] then
      -- the row register of a pixel the row never covered
      m[p].valid := true;
      m[p].colour := STALE;
    else
      m[p].valid := false;
      undefine m[p].colour;
    endif;
  endfor;
  return m;
end;

-- ownership

function owns(c: copy_t; t: tile_t; u: quad_t; p: pixel_t): 0..1;
begin
  if c.valid & ghost[t][u][p].covered then
    if c.colour = ghost[t][u][p].last then return 1; endif;
  endif;
  return 0;
end;

function owners(t: tile_t; u: quad_t; p: pixel_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if bank.head.valid & bank.head.tile = t & bank.head.quad = u then
    n := n + owns(bank.head.line[p], t, u, p);
  endif;
  for r: row_t do
    if bank.rows[r].valid & bank.rows[r].tile = t & bank.rows[r].quad = u then
      n := n + owns(bank.rows[r].line[p], t, u, p);
    endif;
  endfor;
  for i: queue_index_t do
    if i < bank.queue.count then
      if bank.queue.entry[i].tile = t & bank.queue.entry[i].quad = u then
        n := n + owns(bank.queue.entry[i].line[p], t, u, p);
      endif;
    endif;
  endfor;
  if bank.s2.valid & bank.s2.ev.tile = t & bank.s2.ev.quad = u then
    n := n + owns(bank.s2.ev.line[p], t, u, p);
  endif;
  if bank.s3.valid & bank.s3.ev.tile = t & bank.s3.ev.quad = u then
    n := n + owns(bank.s3.ev.line[p], t, u, p);
  endif;
  if bank.s4.valid & bank.s4.ev.tile = t & bank.s4.ev.quad = u then
    if bank.s4.ev.line[p].valid then
      n := n + owns(bank.s4.merged[p], t, u, p);
    endif;
  endif;

  -- lines that an active drain has read belong to the beat buffer
  if bank.valid & bank.tag = t & bank.coverage[u][p] then
    if !(bank.drain_active & u < bank.drain_next) then
      n := n + owns(bank.data[u][p], t, u, p);
    endif;
  endif;

  for i: beat_index_t do
    if i < bank.beats.count then
      if bank.beats.entry[i].tile = t & bank.beats.entry[i].quad = u then
        n := n + owns(bank.beats.entry[i].line[p], t, u, p);
      endif;
    endif;
  endfor;
  n := n + owns(memory[t][u][p], t, u, p);
  return n;
end;

function pipeline_empty(b: bank_t): boolean;
begin
  return b.queue.count = 0 & !b.s2.valid & !b.s3.valid & !b.s4.valid;
end;

function rows_empty(b: bank_t): boolean;
begin
  return forall r: row_t do !b.rows[r].valid endforall;
end;

-- one clock cycle; request 0 is idle, 1 to 8 a quad, 9 a flush

ruleset request: 0..9; credit: boolean do
  rule "cycle"
    (request = 0 | (request = 9 & !bank.flushing)
     | (request < 9 & !bank.flushing & quads_sent < QUAD_LIMIT))
    & (!credit | bank.owed > 0)
  ==>
  var
    old: bank_t;
    tag_busy: boolean;
    line_busy: boolean;
    replay: boolean;
    occupancy: 0..EVICTIONS+1;
    merged: line_t;
    tag: tile_t;
    coverage: coverage_t;
    stored: line_t;
    e: eviction_t;
    beat: beat_t;
    r: -1..ROWS-1;
    t: tile_t;
    u: quad_t;
    partial: boolean;
    start: boolean;
    pushed: 0..1;
    occupied: boolean;
  begin
    old := bank;
    tag_busy := false;
    line_busy := false;
    replay := false;
    pushed := 0;

    -- link
    if old.beats.count > 0 & old.credits > 0 then
      beat := old.beats.entry[0];
      for p: pixel_t do
        if beat.line[p].valid then
          assert ghost[beat.tile][beat.quad][p].covered "beat enables a pixel that no quad covered";
          assert beat.line[p].colour != STALE "beat carries stale data";
          if memory[beat.tile][beat.quad][p].valid then
            assert beat.line[p].colour >= memory[beat.tile][beat.quad][p].colour
              "older beat lands after a newer one";
          endif;
          memory[beat.tile][beat.quad][p] := beat.line[p];
        endif;
      endfor;
      pop_beat(bank.beats);
      bank.credits := bank.credits - 1;
      bank.owed := bank.owed + 1;
    endif;
    if credit then
      bank.owed := bank.owed - 1;
      bank.credits := bank.credits + 1;
    endif;

    -- t+4 write
    if old.s4.valid then
      if !old.s4.ev.delayed then
        assert old.s4.ev.age = 4 "uncontended eviction misses t+4";
      endif;
      tag_busy := true;
      line_busy := true;
      bank.valid := true;
      bank.tag := old.s4.ev.tile;
      bank.coverage := old.s4.coverage;
      for p: pixel_t do
        if old.s4.merged[p].valid then
          bank.data[old.s4.ev.quad][p] := old.s4.merged[p];
        else
          bank.data[old.s4.ev.quad][p].valid := true;
          bank.data[old.s4.ev.quad][p].colour := STALE;
        endif;
      endfor;
      if old.s4.completes then
        if DRAINING_AT_WRITE then
          bank.draining := true;
        endif;
        bank.drain_ready := true;
      endif;
    endif;

    -- t+3 merge
    clear_write_stage(bank.s4);
    if old.s3.valid then
      merged := merge(old.s3);
      bank.s4.valid := true;
      bank.s4.ev := old.s3.ev;
      bank.s4.merged := merged;
      bank.s4.coverage := old.s3.coverage;
      bank.s4.completes := old.s3.completes;
    endif;

    -- t+2 compare after bypass
    clear_merge_stage(bank.s3);
    if old.s2.valid then
      if old.s3.valid then
        tag := old.s3.ev.tile;
        coverage := old.s3.coverage;
      elsif old.s4.valid then
        tag := old.s4.ev.tile;
        coverage := old.s4.coverage;
      else
        tag := old.s2.tag;
        coverage := old.s2.coverage;
      endif;
      stored := old.s2.stored;
      if old.s2.line_read then
        if old.s3.valid & old.s3.ev.quad = old.s2.ev.quad then
          stored := merged;
        elsif old.s4.valid & old.s4.ev.quad = old.s2.ev.quad then
          stored := old.s4.merged;
        endif;
      endif;

      occupied := old.valid | old.s3.valid | old.s4.valid;
      if old.draining then
        replay := true;
      elsif occupied & tag != old.s2.ev.tile then
        replay := true;
        bank.draining := true;
        bank.drain_quiet := true;
      endif;
      if !replay then
        bank.s3.valid := true;
        bank.s3.ev := old.s2.ev;
        bank.s3.stored := stored;
        if occupied then
          bank.s3.stored_mask := coverage[old.s2.ev.quad];
        else
          for p: pixel_t do
            bank.s3.stored_mask[p] := false;
          endfor;
          for v: quad_t do for p: pixel_t do
            coverage[v][p] := false;
          endfor; endfor;
        endif;
        bank.s3.line_read := old.s2.line_read
          & (READ_FULL_STORED_LINE
             | !forall p: pixel_t do bank.s3.stored_mask[p] endforall);
        for p: pixel_t do
          coverage[old.s2.ev.quad][p] := coverage[old.s2.ev.quad][p] | old.s2.ev.line[p].valid;
        endfor;
        bank.s3.coverage := coverage;
        bank.s3.completes := complete(coverage);
        if bank.s3.completes & !DRAINING_AT_WRITE then
          bank.draining := true;
        endif;
      endif;
    endif;
    clear_read_stage(bank.s2);
    if replay then
      e := old.s2.ev;
      e.delayed := true;
      undefine e.age;
      push_front_eviction(bank.queue, e);
    endif;

    -- drain reads after writes
    start := !old.drain_active & old.valid & old.draining
             & (old.drain_ready | (old.drain_quiet & !old.s3.valid & !old.s4.valid));
    if start then
      bank.drain_active := true;
      bank.drain_next := 0;
      bank.drain_ready := false;
      bank.drain_quiet := false;
    endif;
    if (old.drain_active | start) & !line_busy & old.beats.count < BEATS then
      u := bank.drain_next;
      line_busy := true;
      if u = 0 then
        tag_busy := true;
      endif;
      beat.tile := old.tag;
      beat.quad := u;
      for p: pixel_t do
        if old.coverage[u][p] then
          beat.line[p] := old.data[u][p];
        else
          beat.line[p].valid := false;
          undefine beat.line[p].colour;
        endif;
      endfor;
      if !empty(beat.line) then
        bank.beats.entry[bank.beats.count] := beat;
        bank.beats.count := bank.beats.count + 1;
      endif;
      if u = QUADS - 1 then
        bank.drain_active := false;
        undefine bank.drain_next;
        bank.valid := false;
        bank.draining := false;
      else
        bank.drain_next := u + 1;
      endif;
    endif;

    -- flush drains the slot once the eviction pipeline is empty
    if old.flushing & !old.head.valid & rows_empty(old) & pipeline_empty(old)
       & old.valid & !old.draining then
      bank.draining := true;
      bank.drain_ready := true;
    endif;

    -- t+1 reads, after writes and drain reads
    if !replay & old.queue.count > 0 & !tag_busy
       & (full(old.queue.entry[0].line) | !line_busy) then
      e := old.queue.entry[0];
      pop_eviction(bank.queue);
      bank.s2.valid := true;
      bank.s2.ev := e;
      bank.s2.line_read := !full(e.line);
      bank.s2.tag := old.tag;
      bank.s2.coverage := old.coverage;
      if bank.s2.line_read then
        bank.s2.stored := old.data[e.quad];
      endif;
    endif;

    -- combine decision
    occupancy := old.queue.count;
    if old.s2.valid then
      occupancy := occupancy + 1;
    endif;
    if old.head.valid then
      r := hit_row(old, old.head.tile, old.head.quad);
      if r = -1 then
        r := free_row(old);
      endif;
      if r = -1 & occupancy < EVICTIONS then
        r := victim_row(old);
        evict_row(bank, r);
        pushed := 1;
      endif;
      if r != -1 then
        bank.rows[r].valid := true;
        bank.rows[r].tile := old.head.tile;
        bank.rows[r].quad := old.head.quad;
        for p: pixel_t do
          if old.head.line[p].valid then
            bank.rows[r].line[p] := old.head.line[p];
          endif;
        endfor;
        clear_request(bank.head);
      endif;
    elsif old.flushing & !rows_empty(old) & occupancy < EVICTIONS then
      evict_row(bank, victim_row(old));
      pushed := 1;
    endif;

    -- an eviction still queued after its t+1 cycle counts as contended
    for i: queue_index_t do
      if i < bank.queue.count - pushed then
        bank.queue.entry[i].delayed := true;
        undefine bank.queue.entry[i].age;
      endif;
    endfor;

    -- age in cycles from the eviction decision
    if bank.s2.valid & !bank.s2.ev.delayed then
      bank.s2.ev.age := bank.s2.ev.age + 1;
    endif;
    if bank.s3.valid & !bank.s3.ev.delayed then
      bank.s3.ev.age := bank.s3.ev.age + 1;
    endif;
    if bank.s4.valid & !bank.s4.ev.delayed then
      bank.s4.ev.age := bank.s4.ev.age + 1;
    endif;

    -- flush_done
    if old.flushing & !old.head.valid & rows_empty(old) & pipeline_empty(old)
       & !old.valid & !old.drain_active & old.beats.count = 0 then
      for v: tile_t do for w: quad_t do for p: pixel_t do
        if ghost[v][w][p].covered then
          assert memory[v][w][p].valid & memory[v][w][p].colour = ghost[v][w][p].last
            "memory misses the last colour after flush_done";
        endif;
      endfor; endfor; endfor;

      -- memory now equals the last colours, so the next flush starts from a clean image
      for v: tile_t do for w: quad_t do for p: pixel_t do
        ghost[v][w][p].covered := false;
        undefine ghost[v][w][p].last;
        memory[v][w][p].valid := false;
        undefine memory[v][w][p].colour;
      endfor; endfor; endfor;
      -- colours restart at every flush, so old macro data must not match a new colour
      for v: quad_t do for p: pixel_t do
        bank.data[v][p].colour := STALE;
      endfor; endfor;
      bank.flushing := false;
      quads_sent := 0;
    endif;

    -- inputs
    if request = 9 then
      bank.flushing := true;
    elsif request > 0 & !bank.head.valid then
      t := (request - 1) / 4;
      u := ((request - 1) / 2) % 2;
      partial := (request - 1) % 2 = 0;
      quads_sent := quads_sent + 1;
      bank.head.valid := true;
      bank.head.tile := t;
      bank.head.quad := u;
      for p: pixel_t do
        if p = 0 | !partial then
          bank.head.line[p].valid := true;
          bank.head.line[p].colour := quads_sent;
          ghost[t][u][p].covered := true;
          ghost[t][u][p].last := quads_sent;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

startstate
begin
  bank.flushing := false;
  clear_request(bank.head);
  for r: row_t do
    clear_request(bank.rows[r]);
  endfor;
  bank.queue.count := 0;
  for i: queue_index_t do
    clear_eviction(bank.queue.entry[i]);
  endfor;
  clear_read_stage(bank.s2);
  clear_merge_stage(bank.s3);
  clear_write_stage(bank.s4);
  -- the macros power up with arbitrary contents behind a clear valid flop
  bank.tag := 0;
  for u: quad_t do for p: pixel_t do
    bank.coverage[u][p] := false;
    bank.data[u][p].valid := true;
    bank.data[u][p].colour := STALE;
  endfor; endfor;
  bank.valid := false;
  bank.draining := false;
  bank.drain_ready := false;
  bank.drain_quiet := false;
  bank.drain_active := false;
  undefine bank.drain_next;
  bank.beats.count := 0;
  undefine bank.beats.entry;
  bank.credits := CREDITS;
  bank.owed := 0;
  quads_sent := 0;
  for t: tile_t do for u: quad_t do for p: pixel_t do
    memory[t][u][p].valid := false;
    undefine memory[t][u][p].colour;
    ghost[t][u][p].covered := false;
    undefine ghost[t][u][p].last;
  endfor; endfor; endfor;
endstartstate;

-- properties

invariant "one owner per covered pixel"
  forall t: tile_t do forall u: quad_t do forall p: pixel_t do
    ghost[t][u][p].covered -> owners(t, u, p) = 1
  endforall endforall endforall;

invariant "no uncovered pixel in memory"
  forall t: tile_t do forall u: quad_t do forall p: pixel_t do
    memory[t][u][p].valid -> ghost[t][u][p].covered
  endforall endforall endforall;

invariant "credits are conserved"
  bank.credits + bank.owed = CREDITS;

liveness "flush completes"
  !bank.flushing;
