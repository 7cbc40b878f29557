package rop_bank_pkg;

  import rop_ref_pkg::*;
  import rop_tb_pkg::*;

  localparam int BANKS = 8;
  localparam int ROWS = 2;
  localparam int SLOTS = 32;

  // kinds of decision that every bank must meet
  typedef enum int {
    GOAL_COUNT,
    GOAL_TIE,
    GOAL_SITE,
    GOAL_ALLOC,
    GOAL_STALE
  } goal_kind_t;

  typedef struct {
    goal_kind_t kind;
    int first;
    int second;
    int third;
  } goal_t;

  // The rows as a miss with every row busy finds them. The site is the last row
  // written, r for a hit on row r and ROWS + r for a miss into it.
  typedef struct {
    int count [ROWS];
    logic [3:0] pixels [ROWS];
    int lower;
    int site;
    bit stale;
    int realloc_row;
  } decision_t;

  typedef struct {
    logic [35:0] line;
    logic [3:0] coverage;
    logic [127:0] color;
  } request_t;

  function automatic bit pair_equal(logic [3:0] pixels);
    return pixels[0] == pixels[1];
  endfunction

  function automatic string beat_key(logic [34:0] address, logic [31:0] enables, logic [255:0] data);
    logic [255:0] masked;
    for (int b = 0; b < 32; b++)
      masked[8 * b +: 8] = enables[b] ? data[8 * b +: 8] : 8'h00;
    return $sformatf("%09h %08h %064h", address, enables, masked);
  endfunction

  function automatic int slot_of_tile(logic [33:0] tile);
    logic [4:0] slot;
    slot = tile[4:0] ^ tile[9:5];
    return int'(slot);
  endfunction

  function automatic int bank_of_tile(int layer, int tile_x, int tile_y);
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0] bank;
    x = 11'(tile_x);
    y = 11'(tile_y);
    bank = {x[1], x[0], y[0]} ^ x[4:2] ^ y[3:1] ^ 3'(layer);
    return int'(bank);
  endfunction

  // One bank as the link sees it. Its combine rows follow the victim rule, its direct-mapped
  // slots send a tile once it is complete or once another tile needs the slot, and a flush
  // evicts every row and then drains every slot.
  class rop_bank_model;

    logic [35:0] row_line [ROWS];
    logic [3:0] row_pixels [ROWS];
    logic [127:0] row_color [ROWS];

    bit slot_valid [SLOTS];
    logic [33:0] slot_tile [SLOTS];
    logic [15:0] slot_coverage [SLOTS];
    logic [127:0] slot_data [SLOTS][4];

    int beats [string];
    int beat_count;

    // victim decisions so far, and the one to invert (-1 for none)
    int decisions;
    int flip_at;
    decision_t history [$];

    // state behind the decision records
    int last_row;
    bit last_hit;
    int realloc_row;
    logic [35:0] realloc_old_line;
    int hits_since_realloc;

    function new();
      flip_at = -1;
      for (int r = 0; r < ROWS; r++) begin
        row_line[r] = '0;
        row_pixels[r] = '0;
        row_color[r] = '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] = 0;
        slot_tile[s] = '0;
        slot_coverage[s] = '0;
        for (int q = 0; q < 4; q++)
          slot_data[s][q] = '0;
      end
      beat_count = 0;
      decisions = 0;
      last_row = -1;
      last_hit = 0;
      realloc_row = -1;
      realloc_old_line = '0;
      hits_since_realloc = 0;
    endfunction

    function int count(int row);
      return $countones(row_pixels[row]);
    endfunction

    function int row_of(logic [35:0] line);
      for (int r = 0; r < ROWS; r++)
        if (row_pixels[r] != 0 && row_line[r] == line)
          return r;
      return -1;
    endfunction

    // fullest row, the lower line on a tie
    function int victim();
      int best;
      best = 0;
      for (int r = 1; r < ROWS; r++)
        if (count(r) > count(best) || (count(r) == count(best) && row_line[r] < row_line[best]))
          best = r;
      return best;
    endfunction

    function int lower_row();
      int best;
      best = 0;
      for (int r = 1; r < ROWS; r++)
        if (row_line[r] < row_line[best])
          best = r;
      return best;
    endfunction

    function decision_t describe();
      decision_t decision;
      int other;
      for (int r = 0; r < ROWS; r++) begin
        decision.count[r] = count(r);
        decision.pixels[r] = row_pixels[r];
      end
      decision.lower = lower_row();
      decision.site = last_hit ? last_row : ROWS + last_row;
      decision.realloc_row = realloc_row;
      decision.stale = 0;
      if (realloc_row >= 0 && hits_since_realloc > 0 && count(0) == count(1)) begin
        other = 1 - realloc_row;
        decision.stale = (row_line[realloc_row] < row_line[other]) != (realloc_old_line < row_line[other]);
      end
      return decision;
    endfunction

    function void add_beat(logic [34:0] address, logic [31:0] enables, logic [255:0] data);
      string key;
      key = beat_key(address, enables, data);
      if (beats.exists(key))
        beats[key]++;
      else
        beats[key] = 1;
      beat_count++;
    endfunction

    function void drain(int slot);
      logic [31:0] enables;
      for (int half = 0; half < 2; half++) begin
        for (int p = 0; p < 8; p++)
          enables[4 * p +: 4] = {4{slot_coverage[slot][8 * half + p]}};
        if (enables != 0)
          add_beat({slot_tile[slot], 1'(half)}, enables, {slot_data[slot][2 * half + 1], slot_data[slot][2 * half]});
      end
      slot_valid[slot] = 0;
    endfunction

    // an evicted line: the slot's other tile leaves first, and a tile leaves once all 16 pixels are covered
    function void store_line(logic [35:0] line, logic [3:0] pixels, logic [127:0] color);
      logic [33:0] tile;
      int quad;
      int slot;
      tile = line[35:2];
      quad = int'(line[1:0]);
      slot = slot_of_tile(tile);
      if (slot_valid[slot] && slot_tile[slot] != tile)
        drain(slot);
      if (!slot_valid[slot]) begin
        slot_valid[slot] = 1;
        slot_tile[slot] = tile;
        slot_coverage[slot] = '0;
      end
      for (int p = 0; p < 4; p++)
        if (pixels[p]) begin
          slot_data[slot][quad][32 * p +: 32] = color[32 * p +: 32];
          slot_coverage[slot][4 * quad + p] = 1'b1;
        end
      if (&slot_coverage[slot])
        drain(slot);
    endfunction

    function void evict(int row);
      store_line(row_line[row], row_pixels[row], row_color[row]);
      row_pixels[row] = '0;
    endfunction

    function void write_row(int row, request_t request, bit hit);
      for (int p = 0; p < 4; p++)
        if (request.coverage[p])
          row_color[row][32 * p +: 32] = request.color[32 * p +: 32];
      row_pixels[row] = hit ? row_pixels[row] | request.coverage : request.coverage;
      row_line[row] = request.line;
      last_row = row;
      last_hit = hit;
    endfunction

    // one request in acceptance order; returns 1 on a hit
    function bit apply(request_t request);
      int row;
      if (request.coverage == 0)
        return 0;
      row = row_of(request.line);
      if (row >= 0) begin
        write_row(row, request, 1);
        hits_since_realloc++;
        return 1;
      end
      for (int r = 0; r < ROWS; r++)
        if (row_pixels[r] == 0) begin
          write_row(r, request, 0);
          realloc_row = -1;
          return 0;
        end
      history.push_back(describe());
      row = victim();
      if (decisions == flip_at)
        row = (row + 1) % ROWS;
      decisions++;
      realloc_row = row;
      realloc_old_line = row_line[row];
      hits_since_realloc = 0;
      evict(row);
      write_row(row, request, 0);
      return 0;
    endfunction

    // the order in which a flush evicts the rows is free
    function void flush(bit descending);
      for (int i = 0; i < ROWS; i++) begin
        int row;
        row = descending ? ROWS - 1 - i : i;
        if (row_pixels[row] != 0)
          evict(row);
      end
      for (int s = 0; s < SLOTS; s++)
        if (slot_valid[s])
          drain(s);
    endfunction

  endclass

  function automatic bit same_beats(ref int first [string], ref int second [string]);
    if (first.size() != second.size())
      return 0;
    foreach (first[key])
      if (!second.exists(key) || second[key] != first[key])
        return 0;
    return 1;
  endfunction

  // the beats that a bank sends for its requests and a flush, for either row order of the flush
  class rop_bank_outcome;
    int beats [2][string];
    int total [2];

    function new(request_t requests [$], int flip_at);
      rop_bank_model bank;
      for (int order = 0; order < 2; order++) begin
        bank = new();
        bank.flip_at = flip_at;
        foreach (requests[i])
          void'(bank.apply(requests[i]));
        bank.flush(order == 1);
        beats[order] = bank.beats;
        total[order] = bank.beat_count;
      end
    endfunction

    function bit agrees(ref int observed [string]);
      return same_beats(beats[0], observed) || same_beats(beats[1], observed);
    endfunction

    function bit overlaps(rop_bank_outcome other);
      for (int a = 0; a < 2; a++)
        for (int b = 0; b < 2; b++)
          if (same_beats(beats[a], other.beats[b]))
            return 1;
      return 0;
    endfunction
  endclass

  typedef struct {
    int tile_x;
    int tile_y;
    logic [33:0] tile;
    int quad;
    logic [3:0] pixels;
  } chain_tile_t;

  // what the hits ahead of the next miss must build
  typedef struct {
    bit valid;
    int target [ROWS];
    int pair_type [ROWS];
    int site;
  } plan_t;

  // Short request sequences into every bank that make the victim choice decide which
  // beats leave. Each line that takes part in a decision finds the rest of its tile
  // stored, so the row that is evicted completes its tile at once, and a hit on the
  // row that stays then gives that tile beats that the other choice would not give.
  class rop_victim_case;

    localparam int ROUNDS = 2;
    localparam int MAX_ROUNDS = 4;
    localparam int CHAIN_TILES = 30;
    localparam int WIDTH = 64;
    localparam int HEIGHT = 32;
    localparam int ANY = 2;
    localparam goal_kind_t RARITY [5] = '{GOAL_ALLOC, GOAL_SITE, GOAL_STALE, GOAL_TIE, GOAL_COUNT};

    rop_ref_model registers;
    rop_random rng;
    int layer;

    rop_bank_model bank [BANKS];
    request_t requests [BANKS][$];
    quad_t bank_quads [BANKS][$];
    int chain_start [BANKS];
    int chain_end [BANKS];
    goal_t goals [BANKS][$];
    goal_t open_goals [BANKS][$];
    decision_t decisions [BANKS][$];

    quad_t offers [$];
    int tile_bank [longint unsigned];
    int observed [BANKS][string];
    int observed_count [BANKS];
    int stray_beats;
    int beats_total;
    string notes [$];

    // state of the bank being planned
    plan_t plan;
    int tail_row;

    function new(rop_ref_model registers, longint unsigned seed, int layer = 0);
      this.registers = registers;
      this.layer = layer;
      rng = new(seed + 64'd7919);
      beats_total = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int c0 = 1; c0 <= 4; c0++)
          for (int c1 = 1; c1 <= 4; c1++)
            if (c0 != c1)
              goals[b].push_back('{GOAL_COUNT, c0, c1, 0});
        for (int c = 1; c <= 4; c++)
          for (int lower = 0; lower < ROWS; lower++)
            goals[b].push_back('{GOAL_TIE, c, lower, 0});
        for (int row = 0; row < ROWS; row++)
          for (int second = 0; second < 2; second++) begin
            goals[b].push_back('{GOAL_SITE, row, second, 0});
            goals[b].push_back('{GOAL_STALE, row, second, 0});
            for (int third = 0; third < 2; third++)
              goals[b].push_back('{GOAL_ALLOC, row, second, third});
          end
        open_goals[b] = goals[b];
      end
    endfunction

    function string goal_text(goal_t goal);
      case (goal.kind)
        GOAL_COUNT: return $sformatf("rows of %0d and %0d pixels", goal.first, goal.second);
        GOAL_TIE: return $sformatf("a tie at %0d pixels with the lower line in row %0d", goal.first, goal.second);
        GOAL_SITE: return $sformatf("a tie after a hit on row %0d with the lower line in row %0d", goal.first,
                                    goal.second);
        GOAL_ALLOC: begin
          if (goal.second == 0 && goal.third == 0)
            return $sformatf("a tie right after a miss into row %0d, its first two pixels unequal", goal.first);
          if (goal.second == 0)
            return $sformatf("a tie right after a miss into row %0d, the other row's first two pixels equal",
                             goal.first);
          if (goal.third == 0)
            return $sformatf("a near tie right after a miss into row %0d, its first two pixels unequal", goal.first);
          return $sformatf("a near tie right after a miss into row %0d, the other row's first two pixels equal",
                           goal.first);
        end
        default: return $sformatf("a tie after row %0d was taken by a miss and hit, with the lower line in row %0d",
                                  goal.first, goal.second);
      endcase
    endfunction

    function bit meets(goal_t goal, decision_t decision);
      int row;
      int other;
      bit tie;
      tie = decision.count[0] == decision.count[1];
      case (goal.kind)
        GOAL_COUNT:
          return decision.count[0] == goal.first && decision.count[1] == goal.second;
        GOAL_TIE:
          return tie && decision.count[0] == goal.first && decision.lower == goal.second;
        GOAL_SITE: begin
          other = 1 - decision.lower;
          return tie && decision.site == goal.first && decision.lower == goal.second && decision.count[0] < 4 &&
                 pair_equal(decision.pixels[other]) && !pair_equal(decision.pixels[decision.lower]);
        end
        GOAL_ALLOC: begin
          row = goal.first;
          other = 1 - row;
          if (decision.site != ROWS + row)
            return 0;
          if (goal.third == 0 ? pair_equal(decision.pixels[row]) : !pair_equal(decision.pixels[other]))
            return 0;
          if (goal.second == 0)
            return tie && decision.lower == row;
          return decision.count[row] == decision.count[other] + 1 && decision.lower == other;
        end
        default:
          return decision.stale && decision.realloc_row == goal.first && decision.lower == goal.second;
      endcase
    endfunction

    // a pattern that holds the pixels given, with the count and pair type asked for
    function logic [3:0] grow(logic [3:0] pixels, int target, int pair_type);
      logic [3:0] options [$];
      for (int value = 0; value < 16; value++) begin
        logic [3:0] candidate;
        candidate = 4'(value);
        if ((candidate & pixels) != pixels || $countones(candidate) != target)
          continue;
        if (pair_type != ANY && int'(pair_equal(candidate)) != pair_type)
          continue;
        options.push_back(candidate);
      end
      if (options.size() == 0)
        return 4'bxxxx;
      return options[rng.below(options.size())];
    endfunction

    function bit can_grow(logic [3:0] pixels, int target, int pair_type);
      for (int value = 0; value < 16; value++) begin
        logic [3:0] candidate;
        candidate = 4'(value);
        if ((candidate & pixels) != pixels || $countones(candidate) != target)
          continue;
        if (pair_type == ANY || int'(pair_equal(candidate)) == pair_type)
          return 1;
      end
      return 0;
    endfunction

    function logic [3:0] random_pixels(int count);
      logic [3:0] pixels;
      int pixel;
      pixels = '0;
      while ($countones(pixels) < count) begin
        pixel = int'(rng.below(4));
        pixels[pixel] = 1'b1;
      end
      return pixels;
    endfunction

    function void add_request(int b, int tile_x, int tile_y, int quad, logic [3:0] coverage, bit expect_hit);
      quad_t entry;
      request_t request;
      bit hit;
      entry.x = 12'(2 * tile_x + (quad & 1));
      entry.y = 12'(2 * tile_y + (quad >> 1));
      entry.coverage = coverage;
      entry.mask = 8'(1 << layer);
      entry.color = rng.color();
      request.line = {registers.tile_address(layer, entry.x, entry.y), 2'(quad)};
      request.coverage = coverage;
      request.color = entry.color;
      hit = bank[b].apply(request);
      if (expect_hit && !hit)
        notes.push_back($sformatf("victim case: bank %0d, a planned hit on line 0x%09h missed", b, request.line));
      requests[b].push_back(request);
      bank_quads[b].push_back(entry);
    endfunction

    function chain_tile_t tile_in_row(chain_tile_t chain [$], logic [35:0] line);
      foreach (chain[i])
        if ({chain[i].tile, 2'(chain[i].quad)} == line)
          return chain[i];
      notes.push_back($sformatf("victim case: no chain tile holds line 0x%09h", line));
      return chain[0];
    endfunction

    // hits that take the rows to the plan, the last one on the plan's row
    function void realize(int b, chain_tile_t chain [$]);
      logic [3:0] final_pixels [ROWS];
      logic [3:0] part;
      int order [ROWS];
      int kept;
      chain_tile_t owner;
      if (plan.site >= ROWS)
        return;

      // a kept row with equal first pixels lets a later miss meet an open goal
      kept = planned_victim(b) == 0 ? 1 : 0;
      if (plan.pair_type[kept] == ANY && alloc_open(b) && can_grow(bank[b].row_pixels[kept], plan.target[kept], 1))
        plan.pair_type[kept] = 1;

      for (int r = 0; r < ROWS; r++) begin
        final_pixels[r] = grow(bank[b].row_pixels[r], plan.target[r], plan.pair_type[r]);
        if ($isunknown(final_pixels[r])) begin
          notes.push_back($sformatf("victim case: bank %0d, row %0d cannot grow to %0d pixels", b, r,
                                    plan.target[r]));
          final_pixels[r] = bank[b].row_pixels[r];
        end
      end
      order[0] = 1 - plan.site;
      order[1] = plan.site;
      foreach (order[k]) begin
        int r;
        bit needed;
        r = order[k];
        owner = tile_in_row(chain, bank[b].row_line[r]);
        needed = final_pixels[r] != bank[b].row_pixels[r] || r == plan.site || r == tail_row;
        if (!needed)
          continue;
        // two hits now and then, each covering some of the row's pixels again
        if (rng.chance(30)) begin
          part = (final_pixels[r] & ~bank[b].row_pixels[r]) & 4'(rng.below(16));
          part |= final_pixels[r] & 4'(rng.below(16));
          if (part != 0)
            add_request(b, owner.tile_x, owner.tile_y, owner.quad, part, 1);
        end
        part = (final_pixels[r] & ~bank[b].row_pixels[r]) | (final_pixels[r] & 4'(rng.below(16)));
        while (part == 0)
          part = final_pixels[r] & 4'(1 << rng.below(4));
        add_request(b, owner.tile_x, owner.tile_y, owner.quad, part, 1);
        if (r == tail_row)
          tail_row = -1;
      end
    endfunction

    function bit alloc_open(int b);
      for (int g = 0; g < open_goals[b].size(); g++)
        if (open_goals[b][g].kind == GOAL_ALLOC)
          return 1;
      return 0;
    endfunction

    // the row that the next miss will evict once the rows meet the plan
    function int planned_victim(int b);
      if (plan.target[0] != plan.target[1])
        return plan.target[1] > plan.target[0] ? 1 : 0;
      return bank[b].lower_row();
    endfunction

    // whether the next miss can bring this tile so that the decision after it meets the goal
    function bit fits(goal_t goal, chain_tile_t tile, int victim_row, logic [35:0] victim_line,
                      logic [35:0] kept_line, logic [3:0] kept_pixels);
      int count;
      int kept_count;
      int kept;
      bit below_kept;
      bit lower_as_asked;
      int pair_type [ROWS];
      kept = 1 - victim_row;
      count = $countones(tile.pixels);
      kept_count = $countones(kept_pixels);
      below_kept = {tile.tile, 2'(tile.quad)} < kept_line;
      lower_as_asked = below_kept == (goal.second == victim_row);
      case (goal.kind)
        GOAL_COUNT: begin
          if (victim_row == 0)
            return goal.first >= count && goal.second >= kept_count;
          return goal.second >= count && goal.first >= kept_count;
        end
        GOAL_TIE:
          return goal.first >= count && goal.first >= kept_count && lower_as_asked;
        GOAL_STALE:
          return goal.first == victim_row && lower_as_asked && below_kept != (victim_line < kept_line);
        GOAL_SITE: begin
          pair_type[goal.second] = 0;
          pair_type[1 - goal.second] = 1;
          if (!lower_as_asked)
            return 0;
          for (int tie = 1; tie <= 3; tie++)
            if (tie >= count && tie >= kept_count && can_grow(tile.pixels, tie, pair_type[victim_row]) &&
                can_grow(kept_pixels, tie, pair_type[kept]))
              return 1;
          return 0;
        end
        default: begin
          if (goal.first != victim_row || (goal.third == 0 ? pair_equal(tile.pixels) : !pair_equal(kept_pixels)))
            return 0;
          if (goal.second == 0)
            return count == kept_count && below_kept;
          return count == kept_count + 1 && !below_kept;
        end
      endcase
    endfunction

    function plan_t plan_for(goal_t goal, chain_tile_t tile, int victim_row, logic [3:0] kept_pixels);
      plan_t next;
      int count;
      int kept_count;
      int kept;
      int low;
      int pair_type [ROWS];
      int options [$];
      kept = 1 - victim_row;
      count = $countones(tile.pixels);
      kept_count = $countones(kept_pixels);
      low = count > kept_count ? count : kept_count;
      next.valid = 1;
      next.site = int'(rng.below(ROWS));
      next.pair_type[0] = ANY;
      next.pair_type[1] = ANY;
      case (goal.kind)
        GOAL_COUNT: begin
          next.target[0] = goal.first;
          next.target[1] = goal.second;
        end
        GOAL_TIE: begin
          next.target[0] = goal.first;
          next.target[1] = goal.first;
        end
        GOAL_STALE: begin
          next.target[0] = int'(rng.range(low, 4));
          next.target[1] = next.target[0];
        end
        GOAL_SITE: begin
          pair_type[goal.second] = 0;
          pair_type[1 - goal.second] = 1;
          for (int tie = low; tie <= 3; tie++)
            if (can_grow(tile.pixels, tie, pair_type[victim_row]) && can_grow(kept_pixels, tie, pair_type[kept]))
              options.push_back(tie);
          next.target[0] = options[rng.below(options.size())];
          next.target[1] = next.target[0];
          next.site = goal.first;
          next.pair_type[0] = pair_type[0];
          next.pair_type[1] = pair_type[1];
        end
        default: begin
          next.target[victim_row] = count;
          next.target[kept] = kept_count;
          next.site = ROWS + victim_row;
        end
      endcase
      return next;
    endfunction

    // The line that the next miss brings, chosen for an open goal of the decision after it.
    // Returns the index in the pool, or -1 where no open goal fits.
    function int plan_next(int b, ref chain_tile_t pool [$], output plan_t next, input bit alloc_only);
      int victim_row;
      logic [35:0] victim_line;
      logic [35:0] kept_line;
      logic [3:0] kept_pixels;
      int start;
      int total;
      victim_row = bank[b].victim();
      victim_line = bank[b].row_line[victim_row];
      kept_line = bank[b].row_line[1 - victim_row];
      kept_pixels = bank[b].row_pixels[1 - victim_row];
      total = open_goals[b].size();
      start = int'(rng.below(total));
      // the rarer kinds first
      for (int n = 0; n < 5 * total; n++) begin
        goal_t goal;
        int candidates [$];
        goal = open_goals[b][(start + n) % total];
        if (goal.kind != RARITY[n / total] || (alloc_only && goal.kind != GOAL_ALLOC))
          continue;
        foreach (pool[i])
          if (fits(goal, pool[i], victim_row, victim_line, kept_line, kept_pixels))
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[rng.below(candidates.size())];
          next = plan_for(goal, pool[pick], victim_row, kept_pixels);
          return pick;
        end
      end
      return -1;
    endfunction

    // Where no open goal fits, rows that let a decision right after a miss meet its goal
    // later. Row r is evicted and the other row is kept with one or two pixels, and with
    // its first two pixels equal.
    function int plan_setup(int b, ref chain_tile_t pool [$], output plan_t next);
      int victim_row;
      int start;
      victim_row = bank[b].victim();
      start = int'(rng.below(pool.size()));
      for (int g = 0; g < open_goals[b].size(); g++) begin
        int r;
        if (open_goals[b][g].kind != GOAL_ALLOC)
          continue;
        r = open_goals[b][g].first;
        for (int n = 0; n < pool.size(); n++) begin
          int i;
          int low;
          logic [3:0] low_pixels;
          logic [3:0] high_pixels;
          i = (start + n) % pool.size();
          low_pixels = victim_row == r ? bank[b].row_pixels[1 - victim_row] : pool[i].pixels;
          high_pixels = victim_row == r ? pool[i].pixels : bank[b].row_pixels[1 - victim_row];
          for (low = 1; low <= 2; low++)
            if (can_grow(low_pixels, low, 1))
              break;
          if (low > 2)
            continue;
          next.valid = 1;
          next.pair_type[r] = ANY;
          next.pair_type[1 - r] = 1;
          next.target[1 - r] = low;
          next.target[r] = $countones(high_pixels) > low + 1 ? $countones(high_pixels) : low + 1;
          next.site = int'(rng.below(ROWS));
          return i;
        end
      end
      return -1;
    endfunction

    // any decision that the pool allows, with targets drawn at random
    function int plan_random(int b, ref chain_tile_t pool [$], output plan_t next);
      int pick;
      int victim_row;
      int kept_count;
      pick = int'(rng.below(pool.size()));
      victim_row = bank[b].victim();
      kept_count = bank[b].count(1 - victim_row);
      next.valid = 1;
      next.site = int'(rng.below(ROWS));
      next.pair_type[0] = ANY;
      next.pair_type[1] = ANY;
      next.target[victim_row] = int'(rng.range($countones(pool[pick].pixels), 4));
      next.target[1 - victim_row] = rng.chance(50) ? kept_count : int'(rng.range(kept_count, 4));
      return pick;
    endfunction

    function void pick_tiles(int b, ref chain_tile_t chain [$], output chain_tile_t parking);
      chain_tile_t by_slot [SLOTS][$];
      int slots [$];
      logic [33:0] lowest;
      int lowest_slot;
      lowest_slot = -1;
      for (int tile_y = 0; tile_y < HEIGHT; tile_y++)
        for (int tile_x = 0; tile_x < WIDTH; tile_x++) begin
          chain_tile_t entry;
          if (bank_of_tile(layer, tile_x, tile_y) != b)
            continue;
          entry.tile_x = tile_x;
          entry.tile_y = tile_y;
          entry.tile = registers.tile_address(layer, 12'(2 * tile_x), 12'(2 * tile_y));
          entry.quad = int'(rng.below(4));
          entry.pixels = '0;
          by_slot[slot_of_tile(entry.tile)].push_back(entry);
          if (lowest_slot < 0 || entry.tile < lowest) begin
            lowest = entry.tile;
            lowest_slot = slot_of_tile(entry.tile);
            parking = entry;
          end
        end
      for (int s = 0; s < SLOTS; s++)
        if (s != lowest_slot && by_slot[s].size() > 0)
          slots.insert(int'(rng.below(slots.size() + 1)), s);
      while (slots.size() > CHAIN_TILES)
        void'(slots.pop_back());
      foreach (slots[i])
        chain.push_back(by_slot[slots[i]][rng.below(by_slot[slots[i]].size())]);
      if (chain.size() < CHAIN_TILES)
        notes.push_back($sformatf("victim case: bank %0d has only %0d free slots", b, chain.size()));
    endfunction

    function void plan_bank(int b);
      chain_tile_t chain [$];
      chain_tile_t pool [$];
      chain_tile_t parking;
      int lines [$];

      bank[b] = new();
      requests[b].delete();
      bank_quads[b].delete();
      pick_tiles(b, chain, parking);
      tile_bank[longint'(parking.tile)] = b;

      // the first two chain lines hold one pixel, the rest mostly few
      foreach (chain[i]) begin
        int count;
        case (rng.below(20))
          0, 1, 2, 3, 4, 5, 6: count = 1;
          7, 8, 9, 10, 11, 12: count = 2;
          13, 14, 15, 16, 17: count = 3;
          default: count = 4;
        endcase
        chain[i].pixels = random_pixels(i < 2 ? 1 : count);
        tile_bank[longint'(chain[i].tile)] = b;
      end

      // the rest of each chain tile goes first, as three full quads and the chain quad
      // less one of its pixels, so that every line stored ahead has three or four pixels
      foreach (chain[i])
        for (int q = 0; q < 4; q++)
          lines.insert(int'(rng.below(lines.size() + 1)), 4 * i + q);
      foreach (lines[k]) begin
        chain_tile_t tile;
        int q;
        logic [3:0] coverage;
        tile = chain[lines[k] / 4];
        q = lines[k] % 4;
        coverage = 4'b1111;
        if (q == tile.quad)
          coverage = ~4'(1 << pick_pixel(tile.pixels));
        add_request(b, tile.tile_x, tile.tile_y, q, coverage, 0);
      end

      // Two single pixels of the bank's lowest tile push out the last stored lines, and
      // the first two chain lines, higher and as empty, then push out those two.
      add_request(b, parking.tile_x, parking.tile_y, 0, 4'(1 << rng.below(4)), 0);
      add_request(b, parking.tile_x, parking.tile_y, 1, 4'(1 << rng.below(4)), 0);
      for (int i = 0; i < 2; i++)
        add_request(b, chain[i].tile_x, chain[i].tile_y, chain[i].quad, chain[i].pixels, 0);
      for (int i = 0; i < 2; i++)
        if (bank[b].row_of({chain[i].tile, 2'(chain[i].quad)}) < 0)
          notes.push_back($sformatf("victim case: bank %0d, chain line %0d is not in a row", b, i));
      for (int i = 2; i < chain.size(); i++)
        pool.push_back(chain[i]);

      // hits to the plan, then a miss with the next chain line
      chain_start[b] = bank[b].decisions;
      tail_row = -1;
      plan.valid = 0;
      while (pool.size() > 0) begin
        plan_t next;
        decision_t decision;
        int pick;
        int victim_row;
        if (plan.valid)
          realize(b, chain);
        else
          tail_keep(b, chain);
        decision = bank[b].describe();
        for (int g = open_goals[b].size() - 1; g >= 0; g--)
          if (meets(open_goals[b][g], decision))
            open_goals[b].delete(g);
        pick = -1;
        if (pool.size() > 1) begin
          pick = plan_next(b, pool, next, 1);
          if (pick < 0 && alloc_open(b) && rng.chance(50))
            pick = plan_setup(b, pool, next);
          if (pick < 0)
            pick = plan_next(b, pool, next, 0);
        end
        if (pick < 0)
          pick = plan_random(b, pool, next);
        victim_row = bank[b].victim();
        if (tail_row == victim_row)
          notes.push_back($sformatf("victim case: bank %0d evicts row %0d before its hit", b, tail_row));
        add_request(b, pool[pick].tile_x, pool[pick].tile_y, pool[pick].quad, pool[pick].pixels, 0);
        pool.delete(pick);
        tail_row = 1 - victim_row;
        plan = next;
      end
      tail_keep(b, chain);
      chain_end[b] = bank[b].decisions;
      for (int d = chain_start[b]; d < chain_end[b]; d++)
        decisions[b].push_back(bank[b].history[d]);
    endfunction

    function int pick_pixel(logic [3:0] pixels);
      int p;
      do
        p = int'(rng.below(4));
      while (!pixels[p]);
      return p;
    endfunction

    // a hit on the row kept by the last decision, where it still owes one
    function void tail_keep(int b, chain_tile_t chain [$]);
      chain_tile_t owner;
      logic [3:0] part;
      if (tail_row < 0)
        return;
      owner = tile_in_row(chain, bank[b].row_line[tail_row]);
      part = bank[b].row_pixels[tail_row] & 4'(rng.below(16));
      while (part == 0)
        part = bank[b].row_pixels[tail_row] & 4'(1 << rng.below(4));
      add_request(b, owner.tile_x, owner.tile_y, owner.quad, part, 1);
      tail_row = -1;
    endfunction

    // requests of every bank for one flush, the banks taking turns
    function void build_round();
      int longest;
      offers.delete();
      for (int b = 0; b < BANKS; b++) begin
        plan_bank(b);
        observed[b].delete();
        observed_count[b] = 0;
      end
      stray_beats = 0;
      longest = 0;
      for (int b = 0; b < BANKS; b++)
        if (bank_quads[b].size() > longest)
          longest = bank_quads[b].size();
      for (int i = 0; i < longest; i++)
        for (int b = 0; b < BANKS; b++)
          if (i < bank_quads[b].size())
            offers.push_back(bank_quads[b][i]);
    endfunction

    function void take_beat(logic [34:0] address, logic [31:0] enables, logic [255:0] data);
      string key;
      int b;
      if (!tile_bank.exists(longint'(address[34:1]))) begin
        stray_beats++;
        return;
      end
      b = tile_bank[longint'(address[34:1])];
      key = beat_key(address, enables, data);
      if (observed[b].exists(key))
        observed[b][key]++;
      else
        observed[b][key] = 1;
      observed_count[b]++;
      beats_total++;
    endfunction

    // beats against the model, and every decision of the chain seen in them
    function void check_round(int round, ref string messages [$]);
      rop_bank_outcome expected;
      rop_bank_outcome flipped;
      foreach (notes[i])
        messages.push_back(notes[i]);
      notes.delete();
      if (stray_beats > 0)
        messages.push_back($sformatf("victim case: %0d beats to tiles that round %0d never wrote", stray_beats, round));
      for (int b = 0; b < BANKS; b++) begin
        expected = new(requests[b], -1);
        if (!expected.agrees(observed[b])) begin
          messages.push_back($sformatf("victim case: bank %0d sent %0d beats in round %0d, not the %0d that its rows predict",
                                       b, observed_count[b], round, expected.total[0]));
          report_difference(b, expected, messages);
        end
        for (int d = chain_start[b]; d < chain_end[b]; d++) begin
          flipped = new(requests[b], d);
          if (flipped.overlaps(expected))
            messages.push_back($sformatf("victim case: bank %0d, decision %0d of round %0d does not show in the beats",
                                         b, d, round));
        end
      end
    endfunction

    function void report_difference(int b, rop_bank_outcome expected, ref string messages [$]);
      int shown;
      int predicted [string];
      int seen [string];
      predicted = expected.beats[0];
      seen = observed[b];
      shown = 0;
      foreach (predicted[key])
        if (!seen.exists(key) && shown < 3) begin
          messages.push_back($sformatf("victim case: bank %0d, expected beat %s not seen", b, key));
          shown++;
        end
      foreach (seen[key])
        if (!expected.beats[0].exists(key) && !expected.beats[1].exists(key) && shown < 6) begin
          messages.push_back($sformatf("victim case: bank %0d, beat %s not expected", b, key));
          shown++;
        end
    endfunction

    // every kind of decision met in every bank
    function void check_goals(ref string messages [$]);
      for (int b = 0; b < BANKS; b++)
        for (int g = 0; g < goals[b].size(); g++) begin
          bit met;
          met = 0;
          for (int d = 0; d < decisions[b].size(); d++)
            if (meets(goals[b][g], decisions[b][d]))
              met = 1;
          if (!met)
            messages.push_back($sformatf("victim case: bank %0d never met %s", b, goal_text(goals[b][g])));
        end
    endfunction

    function bit more_rounds(int round);
      return round < ROUNDS || (open_total() > 0 && round < MAX_ROUNDS);
    endfunction

    function int open_total();
      int total;
      total = 0;
      for (int b = 0; b < BANKS; b++)
        total += open_goals[b].size();
      return total;
    endfunction

    function int decision_total();
      int total;
      total = 0;
      for (int b = 0; b < BANKS; b++)
        total += decisions[b].size();
      return total;
    endfunction

  endclass

endpackage
