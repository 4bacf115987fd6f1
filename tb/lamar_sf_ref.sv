// Transaction-level model of the Lamar-SF directory, used as the bench scoreboard.
//
// Where the interface leaves the order free (an update accepted on or after
// the edge that accepts a probe of its line, a victim taken while its line has
// updates queued, which of two open probes of a line a multicast serves), we
// do not guess the slice's order. Each line keeps a few hypotheses, each with
// a set of candidate states, and updates are applied lazily. An observed
// multicast, back-invalidation or socket response must fit at least one
// hypothesis, and only the hypotheses that fit are kept.

`timescale 1ns/1ps

package lamar_sf_ref_pkg;

  localparam int UPD_FILL_S  = 0;
  localparam int UPD_FILL_E  = 1;
  localparam int UPD_UPGRADE = 2;
  localparam int UPD_EVICT   = 3;

  localparam int PRB_SHR  = 0;
  localparam int PRB_INV  = 1;
  localparam int PRB_BINV = 2;

  localparam int RES_MISS  = 0;
  localparam int RES_CLEAN = 1;
  localparam int RES_DIRTY = 2;

  localparam int MAX_CANDIDATES = 64;
  localparam int MAX_WORLDS     = 16;
  localparam int LAZY_UPDATES   = 48;

  // Address mapping
  function automatic bit [2:0] slice_of(bit [39:0] line);
    return line[2:0] ^ line[13:11] ^ line[16:14];
  endfunction

  function automatic bit [7:0] set_of(bit [39:0] line);
    return line[10:3];
  endfunction

  function automatic bit [39:0] make_line(bit [2:0] slice, bit [7:0] set, bit [28:0] tag);
    bit [39:0] line;
    line[39:11] = tag;
    line[10:3]  = set;
    line[2:0]   = slice ^ tag[2:0] ^ tag[5:3];
    return line;
  endfunction

  function automatic int set_key(bit [2:0] slice, bit [7:0] set);
    return int'(slice) * 256 + int'(set);
  endfunction

  // One candidate state of a line. applied counts the line's accepted
  // updates that this state already contains.
  typedef struct packed {
    bit        tracked;
    bit        owned;
    bit [15:0] mask;
    int        applied;
    bit        probe_open;
    bit        binv_open;
    bit        victimized;
  } point_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [3:0] core;
  } update_t;

  typedef struct packed {
    bit        multicast;
    bit [1:0]  result;
    bit        kept;
    bit        broadcast;
    bit [15:0] mask;
  } outcome_t;

  typedef struct packed {
    int     id;
    point_t point;
  } alternative_t;

  class probe_record;
    int        id;
    bit [39:0] line;
    bit        inv;
    longint    accepted;
    int        updates_before;
    bit [15:0] holders;
    bit [15:0] writers;
  endclass

  class multicast_record;
    bit [39:0] line;
    int        kind;
    bit [15:0] mask;
    bit [15:0] remaining;
    bit        broadcast;
    bit        done;
    bit [15:0] kept;
    bit        any_clean;
    bit        any_dirty;
    longint    last_answer;
  endclass

  // One hypothesis about the order the slice chose for a line
  class world_record;
    point_t          candidates[$];
    multicast_record owner[int];
    bit [1:0]        kinds[int];
    alternative_t    alternatives[$];
    int              active;

    function new();
      active = -1;
    endfunction

    function world_record copy();
      world_record twin = new();
      foreach (candidates[i]) twin.candidates.push_back(candidates[i]);
      foreach (owner[id]) twin.owner[id] = owner[id];
      foreach (kinds[id]) twin.kinds[id] = kinds[id];
      foreach (alternatives[i]) twin.alternatives.push_back(alternatives[i]);
      twin.active = active;
      return twin;
    endfunction

    function string signature();
      string text = $sformatf("a%0d", active);
      foreach (owner[id]) text = {text, $sformatf(" o%0d", id)};
      foreach (kinds[id]) text = {text, $sformatf(" k%0d:%0d", id, kinds[id])};
      foreach (alternatives[i]) text = {text, $sformatf(" x%0d", alternatives[i].id)};
      return text;
    endfunction
  endclass

  class line_record;
    bit [39:0]       line;
    update_t         updates[$];
    int              base;
    world_record     worlds[$];
    probe_record     open_probes[$];
    multicast_record binv;
    longint          released_at;
    bit [15:0]       invalidated_masks[$];
    longint          invalidated_at[$];

    function new(bit [39:0] address);
      world_record first = new();
      point_t start = '0;
      line = address;
      base = 0;
      released_at = -1;
      first.candidates.push_back(start);
      worlds.push_back(first);
      binv = null;
    endfunction

    function int total_updates();
      return base + updates.size();
    endfunction
  endclass

  class lamar_directory_model;
    int              errors;
    int              notes;
    longint          cycle;
    bit              tracing;
    bit [39:0]       trace_line;
    line_record      lines[bit [39:0]];
    probe_record     probes[int];
    multicast_record multicasts[int];
    bit              bad_set[int];
    bit              bad_line[bit [39:0]];
    bit [39:0]       set_lines[int][$];
    longint          fill_times[int][$];
    bit              victim_expected[int];
    bit [39:0]       victim_line[int];
    bit              victim_strict;
    int              responses;
    int              multicast_count;
    int              binv_count;
    int              shortcut_count;
    int              print_limit;

    function new();
      print_limit = 20;
      errors = 0;
      notes = 0;
      cycle = 0;
      tracing = 1'b0;
      trace_line = 40'h0;
      clear();
    endfunction

    function void clear();
      lines.delete();
      probes.delete();
      multicasts.delete();
      bad_set.delete();
      bad_line.delete();
      set_lines.delete();
      fill_times.delete();
      victim_expected.delete();
      victim_line.delete();
      victim_strict = 1'b0;
      responses = 0;
      multicast_count = 0;
      binv_count = 0;
      shortcut_count = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= print_limit) $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= 5) $display("NOTE cycle %0d: %s", cycle, text);
    endfunction

    function void trace(bit [39:0] line, string text);
      if (tracing && line == trace_line) $display("TRACE cycle %0d line %010h: %s", cycle, line, text);
    endfunction

    function line_record get_line(bit [39:0] line);
      int key;
      if (!lines.exists(line)) begin
        lines[line] = new(line);
        key = set_key(slice_of(line), set_of(line));
        set_lines[key].push_back(line);
      end
      return lines[line];
    endfunction

    // Fills of a set in the last few thousand cycles; the oldest bounds when
    // a victim's lookup can have happened
    function void note_fill(bit [39:0] line);
      int key = set_key(slice_of(line), set_of(line));
      fill_times[key].push_back(cycle);
      while (fill_times[key].size() > 0 && fill_times[key][0] < cycle - 4000) void'(fill_times[key].pop_front());
    endfunction

    // Directory update rules
    function point_t apply_update(point_t point, update_t update);
      point_t next = point;
      case (int'(update.kind))
        UPD_FILL_S: begin
          if (next.tracked) next.mask[update.core] = 1'b1;
          else begin
            next.tracked = 1'b1;
            next.owned = 1'b0;
            next.mask = 16'h0;
            next.mask[update.core] = 1'b1;
          end
        end
        UPD_FILL_E, UPD_UPGRADE: begin
          if (!next.tracked) next.mask = 16'h0;
          next.tracked = 1'b1;
          next.owned = 1'b1;
          next.mask[update.core] = 1'b1;
        end
        default: begin
          if (next.tracked) begin
            next.mask[update.core] = 1'b0;
            if (next.mask == 16'h0) begin
              next.tracked = 1'b0;
              next.owned = 1'b0;
            end
          end
        end
      endcase
      next.applied = point.applied + 1;
      return next;
    endfunction

    function point_t complete_probe(world_record world, point_t point);
      point_t next = point;
      multicast_record probe = world.owner[world.active];
      next.probe_open = 1'b0;
      if (!point.victimized) begin
        if (probe.kind == PRB_INV || probe.kept == 16'h0) begin
          next.tracked = 1'b0;
          next.owned = 1'b0;
          next.mask = 16'h0;
        end else begin
          next.tracked = 1'b1;
          next.owned = 1'b0;
          next.mask = probe.kept;
        end
      end
      next.victimized = 1'b0;
      return next;
    endfunction

    // Every state reachable by legal steps: completion of an answered
    // operation, then the line's accepted updates in order
    function void reach_from(line_record record, world_record world, point_t start[$], ref point_t found[$]);
      point_t work[$];
      point_t point;
      point_t next;
      bit seen;
      int limit = record.total_updates();
      found.delete();
      foreach (start[i]) work.push_back(start[i]);
      while (work.size() > 0) begin
        point = work.pop_front();
        seen = 1'b0;
        foreach (found[i]) if (found[i] == point) seen = 1'b1;
        if (seen) continue;
        found.push_back(point);
        if (point.probe_open && world.active >= 0 && world.owner.exists(world.active) && world.owner[world.active].done)
          work.push_back(complete_probe(world, point));
        if (point.binv_open && record.binv != null && record.binv.done) begin
          next = point;
          next.binv_open = 1'b0;
          work.push_back(next);
        end
        if (!point.probe_open && !point.binv_open && point.applied < limit)
          work.push_back(apply_update(point, record.updates[point.applied - record.base]));
      end
    endfunction

    function void reach(line_record record, world_record world, ref point_t found[$]);
      reach_from(record, world, world.candidates, found);
    endfunction

    function outcome_t predict(probe_record probe, point_t point);
      outcome_t outcome = '0;
      if (bad_set.exists(set_key(slice_of(probe.line), set_of(probe.line)))) begin
        outcome.multicast = 1'b1;
        outcome.broadcast = 1'b1;
        outcome.mask = 16'hFFFF;
      end else if (!point.tracked) begin
        outcome.result = 2'(RES_MISS);
      end else if (!probe.inv && !point.owned) begin
        outcome.result = 2'(RES_CLEAN);
        outcome.kept = 1'b1;
      end else begin
        outcome.multicast = 1'b1;
        outcome.mask = point.mask;
      end
      return outcome;
    endfunction

    function bit usable(probe_record probe, point_t point);
      return !point.probe_open && !point.binv_open && point.applied >= probe.updates_before;
    endfunction

    function void add_unique(ref point_t list[$], input point_t point);
      foreach (list[i]) if (list[i] == point) return;
      if (list.size() < MAX_CANDIDATES) list.push_back(point);
      else note("candidate list of a line is full");
    endfunction

    // Merge hypotheses that differ only in their candidates, drop updates
    // that every candidate has applied
    function void tidy(line_record record, world_record list[$]);
      string keys[$];
      int lowest = record.total_updates();
      record.worlds.delete();
      foreach (list[i]) begin
        string key = list[i].signature();
        int found = -1;
        foreach (keys[k]) if (keys[k] == key) found = k;
        if (found < 0) begin
          if (record.worlds.size() >= MAX_WORLDS) begin
            note("hypothesis list of a line is full");
            continue;
          end
          keys.push_back(key);
          record.worlds.push_back(list[i]);
        end else begin
          foreach (list[i].candidates[c]) add_unique(record.worlds[found].candidates, list[i].candidates[c]);
        end
      end
      foreach (record.worlds[w])
        foreach (record.worlds[w].candidates[c])
          if (record.worlds[w].candidates[c].applied < lowest) lowest = record.worlds[w].candidates[c].applied;
      while (record.base < lowest) begin
        void'(record.updates.pop_front());
        record.base++;
      end
    endfunction

    function string describe(point_t point);
      return $sformatf("{tracked %0d owned %0d mask %04h updates %0d open %0d%0d}",
                       point.tracked, point.owned, point.mask, point.applied,
                       point.probe_open, point.binv_open);
    endfunction

    function string describe_all(line_record record);
      string text = "";
      foreach (record.worlds[w]) begin
        text = {text, $sformatf(" [%s]", record.worlds[w].signature())};
        foreach (record.worlds[w].candidates[i]) text = {text, " ", describe(record.worlds[w].candidates[i])};
      end
      return text;
    endfunction

    function probe_record find_probe(line_record record, int id);
      foreach (record.open_probes[i]) if (record.open_probes[i].id == id) return record.open_probes[i];
      return null;
    endfunction

    function bit resolved(world_record world, int id);
      return world.owner.exists(id) || world.kinds.exists(id);
    endfunction

    // Events seen at the ports

    function void update_accepted(bit [39:0] line, int kind, int core);
      line_record record = get_line(line);
      update_t update;
      world_record world;
      trace(line, $sformatf("update %0d core %0d accepted; states before:%s", kind, core, describe_all(record)));
      update.kind = kind[1:0];
      update.core = core[3:0];
      record.updates.push_back(update);
      if (kind == UPD_EVICT) record.released_at = cycle;
      else note_fill(line);

      // Apply old updates once the line has nothing in flight, to keep the log short
      if (record.worlds.size() == 1 && record.worlds[0].candidates.size() == 1 && record.open_probes.size() == 0) begin
        world = record.worlds[0];
        if (!world.candidates[0].probe_open && !world.candidates[0].binv_open &&
            record.total_updates() - world.candidates[0].applied > LAZY_UPDATES) begin
          world.candidates[0] = apply_update(world.candidates[0], record.updates[world.candidates[0].applied - record.base]);
          void'(record.updates.pop_front());
          record.base++;
        end
      end
    endfunction

    function void probe_accepted(int id, bit [39:0] line, bit inv, bit [15:0] holders, bit [15:0] writers);
      line_record record = get_line(line);
      probe_record probe;
      if (probes.exists(id)) begin
        error($sformatf("bench reused open probe ID %0d", id));
        return;
      end
      probe = new();
      probe.id = id;
      probe.line = line;
      probe.inv = inv;
      probe.accepted = cycle;
      probe.updates_before = record.total_updates();
      probe.holders = holders;
      probe.writers = writers;
      probes[id] = probe;
      record.open_probes.push_back(probe);
      trace(line, $sformatf("probe %0d %s accepted, holders %04h writers %04h", id, inv ? "INV" : "SHR", holders, writers));
    endfunction

    // A core of the line stopped holding it (state 0) or lost write permission (state 1)
    function void core_changed(bit [39:0] line, int core, int state);
      line_record record;
      if (!lines.exists(line)) return;
      record = lines[line];
      foreach (record.open_probes[i]) begin
        if (state == 0) record.open_probes[i].holders[core] = 1'b0;
        if (state <= 1) record.open_probes[i].writers[core] = 1'b0;
      end
    endfunction

    function void multicast_seen(int slice, int index, bit [39:0] line, int kind, bit [15:0] mask);
      int key = slice * 32 + index;
      multicast_record entry;
      if (slice_of(line) != 3'(slice))
        error($sformatf("slice %0d sent a multicast for line %010h of slice %0d", slice, line, slice_of(line)));
      if (multicasts.exists(key))
        error($sformatf("slice %0d reused table index %0d while answers to it are missing", slice, index));
      if (mask == 16'h0)
        error($sformatf("slice %0d sent a multicast with an empty mask (line %010h)", slice, line));
      entry = new();
      entry.line = line;
      entry.kind = kind;
      entry.mask = mask;
      entry.remaining = mask;
      entry.broadcast = bad_set.exists(set_key(slice_of(line), set_of(line)));
      entry.done = 1'b0;
      entry.kept = 16'h0;
      entry.any_clean = 1'b0;
      entry.any_dirty = 1'b0;
      entry.last_answer = 0;
      multicasts[key] = entry;
      multicast_count++;
      trace(line, $sformatf("multicast type %0d mask %04h index %0d; states:%s", kind, mask, index, describe_all(get_line(line))));
      if (kind == PRB_BINV) binv_seen(slice, line, entry);
      else if (kind == PRB_SHR || kind == PRB_INV) probe_multicast(slice, index, line, entry);
      else error($sformatf("slice %0d sent a multicast of reserved type 3", slice));
    endfunction

    function void probe_multicast(int slice, int index, bit [39:0] line, multicast_record entry);
      line_record record = get_line(line);
      world_record next_worlds[$];
      world_record twin;
      point_t frontier[$];
      point_t found[$];
      point_t shortcuts[$];
      point_t hits[$];
      point_t point;
      outcome_t outcome;
      probe_record probe;
      bit [1:0] kinds[$];
      int earlier[$];
      bit inclusion_kept = 1'b0;
      bit [15:0] omitted = 16'h0;
      string expected = "";

      // Inclusion, whichever open probe the multicast serves
      foreach (record.open_probes[n]) begin
        probe = record.open_probes[n];
        if (probe.inv != (entry.kind == PRB_INV)) continue;
        if ((probe.holders & ~entry.mask) == 16'h0) inclusion_kept = 1'b1;
        else omitted = probe.holders & ~entry.mask;
      end
      if (!inclusion_kept && omitted != 16'h0)
        error($sformatf("multicast for line %010h (mask %04h) omits cores %04h that hold the line since before the probe",
                        line, entry.mask, omitted));

      foreach (record.worlds[w]) begin
        world_record world = record.worlds[w];
        frontier.delete();
        kinds.delete();
        earlier.delete();
        foreach (world.candidates[i]) frontier.push_back(world.candidates[i]);

        // The multicast serves one open probe; the older unresolved ones then
        // took effect as shortcuts before it
        foreach (record.open_probes[n]) begin
          probe = record.open_probes[n];
          if (resolved(world, probe.id)) continue;
          reach_from(record, world, frontier, found);
          hits.delete();
          shortcuts.delete();
          foreach (found[i]) begin
            if (!usable(probe, found[i])) continue;
            outcome = predict(probe, found[i]);
            if (outcome.multicast) begin
              expected = {expected, $sformatf(" %0d:%s/%04h", probe.id, probe.inv ? "INV" : "SHR", outcome.mask)};
              if (outcome.mask == entry.mask && entry.kind == (probe.inv ? PRB_INV : PRB_SHR)) begin
                point = found[i];
                point.probe_open = 1'b1;
                point.victimized = 1'b0;
                add_unique(hits, point);
              end
            end else begin
              add_unique(shortcuts, found[i]);
            end
          end
          if (hits.size() > 0) begin
            twin = world.copy();
            foreach (earlier[e]) twin.kinds[earlier[e]] = kinds[e];
            twin.owner[probe.id] = entry;
            twin.active = probe.id;
            twin.candidates.delete();
            foreach (hits[i]) twin.candidates.push_back(hits[i]);
            next_worlds.push_back(twin);
          end
          begin
            bit [1:0] allowed = 2'b00;
            bit [1:0] before_loss = 2'b00;
            foreach (shortcuts[i]) begin
              outcome = predict(probe, shortcuts[i]);
              if (outcome.result == 2'(RES_MISS)) allowed[0] = 1'b1;
              else allowed[1] = 1'b1;
            end
            // A shortcut taken before the line was lost leaves the states as they are
            foreach (world.alternatives[i]) begin
              if (world.alternatives[i].id != probe.id || !usable(probe, world.alternatives[i].point)) continue;
              outcome = predict(probe, world.alternatives[i].point);
              if (outcome.multicast) continue;
              if (outcome.result == 2'(RES_MISS)) before_loss[0] = 1'b1;
              else before_loss[1] = 1'b1;
            end
            if (allowed == 2'b00 && before_loss == 2'b00) break;
            kinds.push_back(allowed | before_loss);
            earlier.push_back(probe.id);
            if (before_loss != 2'b00) foreach (frontier[i]) add_unique(shortcuts, frontier[i]);
          end
          frontier.delete();
          foreach (shortcuts[i]) frontier.push_back(shortcuts[i]);
        end

        // The probe may have taken its entry before the line was lost to a
        // fill that we saw first
        foreach (record.open_probes[n]) begin
          bit matched = 1'b0;
          probe = record.open_probes[n];
          if (resolved(world, probe.id)) continue;
          foreach (world.alternatives[i]) begin
            if (world.alternatives[i].id != probe.id || !usable(probe, world.alternatives[i].point)) continue;
            outcome = predict(probe, world.alternatives[i].point);
            if (outcome.multicast && outcome.mask == entry.mask && entry.kind == (probe.inv ? PRB_INV : PRB_SHR))
              matched = 1'b1;
          end
          if (matched) begin
            twin = world.copy();
            twin.owner[probe.id] = entry;
            twin.active = probe.id;
            foreach (twin.candidates[i]) begin
              twin.candidates[i].probe_open = 1'b1;
              twin.candidates[i].victimized = 1'b1;
            end
            next_worlds.push_back(twin);
          end
          break;
        end
      end

      if (next_worlds.size() == 0) begin
        error($sformatf("slice %0d sent an unexpected %s multicast for line %010h mask %04h index %0d; model:%s; open probes %0d; possible:%s",
                        slice, entry.kind == PRB_INV ? "INV" : "SHR", line, entry.mask, index,
                        describe_all(record), record.open_probes.size(), expected));
        return;
      end
      tidy(record, next_worlds);
    endfunction

    function void binv_seen(int slice, bit [39:0] line, multicast_record entry);
      line_record record = get_line(line);
      world_record next_worlds[$];
      point_t found[$];
      point_t hits[$];
      point_t point;
      alternative_t alternative;
      int key = set_key(slice_of(line), set_of(line));
      int possible;
      int bad_ways;
      longint since = fill_times.exists(key) && fill_times[key].size() > 0 ? fill_times[key][0] : cycle;
      bit taken_before_inv = 1'b0;

      binv_count++;
      if (bad_line.exists(line))
        error($sformatf("slice %0d back-invalidated line %010h, whose entry is uncorrectable", slice, line));
      if (victim_expected.exists(slice) && victim_expected[slice]) begin
        if (victim_line[slice] != line)
          error($sformatf("slice %0d chose victim %010h, expected %010h", slice, line, victim_line[slice]));
        victim_expected[slice] = 1'b0;
      end else if (victim_strict) begin
        error($sformatf("slice %0d took victim %010h where no victim was predicted", slice, line));
      end

      foreach (record.worlds[w]) begin
        world_record world = record.worlds[w];
        reach(record, world, found);
        hits.delete();
        foreach (found[i]) begin
          if (found[i].tracked && !found[i].binv_open && found[i].mask == entry.mask) begin
            point = found[i];
            point.tracked = 1'b0;
            point.owned = 1'b0;
            point.mask = 16'h0;
            point.binv_open = 1'b1;
            point.victimized = found[i].probe_open;
            add_unique(hits, point);
          end
        end
        if (hits.size() == 0) continue;
        // Open probes may have taken effect before the line was lost
        foreach (record.open_probes[n]) begin
          if (resolved(world, record.open_probes[n].id)) continue;
          foreach (found[i]) begin
            alternative.id = record.open_probes[n].id;
            alternative.point = found[i];
            world.alternatives.push_back(alternative);
          end
        end
        world.candidates.delete();
        foreach (hits[i]) world.candidates.push_back(hits[i]);
        next_worlds.push_back(world);
      end

      // The fill may have taken the line while an INV probe of it waited for
      // a credit, and that probe's response may come first. The INV leaves
      // the line untracked either way, so the states stand.
      foreach (record.invalidated_at[i])
        if (record.invalidated_at[i] >= since && record.invalidated_masks[i] == entry.mask) taken_before_inv = 1'b1;
      if (next_worlds.size() == 0 && taken_before_inv)
        foreach (record.worlds[w]) next_worlds.push_back(record.worlds[w]);

      if (next_worlds.size() == 0) begin
        error($sformatf("slice %0d back-invalidated line %010h with mask %04h; model:%s",
                        slice, line, entry.mask, describe_all(record)));
        foreach (record.worlds[w]) begin
          point = '0;
          point.applied = record.total_updates();
          point.binv_open = 1'b1;
          record.worlds[w].candidates.delete();
          record.worlds[w].candidates.push_back(point);
          record.worlds[w].active = -1;
          next_worlds.push_back(record.worlds[w]);
        end
      end
      record.binv = entry;
      tidy(record, next_worlds);

      // A victim is taken only from a set with no free way at its fill's
      // lookup. A line released since the oldest recent fill of the set may
      // still have been tracked then, because a multicast can wait for credits.
      record.released_at = cycle;
      possible = 0;
      bad_ways = 0;
      begin
        bit [39:0] members[$] = set_lines[key];
        foreach (members[n]) begin
          line_record other;
          bit tracked = 1'b0;
          if (bad_line.exists(members[n])) begin
            bad_ways++;
            continue;
          end
          other = lines[members[n]];
          if (other == record || other.released_at >= since) tracked = 1'b1;
          else begin
            foreach (other.worlds[w]) begin
              point_t states[$];
              reach(other, other.worlds[w], states);
              foreach (states[i]) if (states[i].tracked) tracked = 1'b1;
            end
          end
          if (tracked) possible++;
        end
      end
      if (possible + bad_ways < 9)
        error($sformatf("slice %0d took victim %010h from set %0d, where at most %0d lines can be tracked",
                        slice, line, set_of(line), possible));
    endfunction

    function void answer_seen(int slice, int index, int core, int result, bit kept);
      int key = slice * 32 + index;
      multicast_record entry;
      if (!multicasts.exists(key)) begin
        error($sformatf("bank %0d answered table index %0d, which has no multicast open", slice, index));
        return;
      end
      entry = multicasts[key];
      if (!entry.remaining[core]) begin
        error($sformatf("bank %0d answered index %0d twice for core %0d", slice, index, core));
        return;
      end
      entry.remaining[core] = 1'b0;
      trace(entry.line, $sformatf("answer index %0d core %0d result %0d kept %0d", index, core, result, kept));
      if (kept) entry.kept[core] = 1'b1;
      if (result == RES_CLEAN) entry.any_clean = 1'b1;
      if (result == RES_DIRTY) entry.any_dirty = 1'b1;
      entry.last_answer = cycle;
      if (entry.remaining == 16'h0) begin
        entry.done = 1'b1;
        multicasts.delete(key);
      end
    endfunction

    // Returns the latency in cycles, or -1
    function int response_seen(bit [23:0] data);
      int id = int'(data[9:0]);
      bit [1:0] result = data[11:10];
      bit kept = data[12];
      bit broadcast = data[13];
      bit [2:0] slice = data[16:14];
      probe_record probe;
      line_record record;
      outcome_t outcome;
      world_record next_worlds[$];
      point_t found[$];
      point_t hits[$];
      string reasons = "";
      bit shortcut_form;
      bit all_shortcut = 1'b1;
      int latency;

      responses++;
      if (!probes.exists(id)) begin
        error($sformatf("socket response with ID %0d, which has no open probe (data %06h)", id, data));
        return -1;
      end
      probe = probes[id];
      record = get_line(probe.line);
      record.released_at = cycle;
      latency = int'(cycle - probe.accepted);
      trace(probe.line, $sformatf("response %06h for probe %0d; states:%s", data, id, describe_all(record)));

      if (data[23:17] != 7'h0) error($sformatf("socket response %0d has nonzero bits 23:17", id));
      if (slice != slice_of(probe.line))
        error($sformatf("socket response %0d names slice %0d, the line maps to slice %0d", id, slice, slice_of(probe.line)));
      if (result == 2'd3) error($sformatf("socket response %0d has reserved result 3", id));
      if (record.open_probes.size() == 0 || record.open_probes[0] != probe)
        error($sformatf("socket response %0d overtakes an older probe of line %010h", id, probe.line));

      shortcut_form = !broadcast && result != 2'(RES_DIRTY) && kept == (result == 2'(RES_CLEAN)) &&
                      !(result == 2'(RES_CLEAN) && probe.inv);

      foreach (record.worlds[w]) begin
        world_record world = record.worlds[w];
        if (world.owner.exists(id)) begin
          multicast_record entry = world.owner[id];
          bit [1:0] expected_result = entry.any_dirty ? 2'(RES_DIRTY) : entry.any_clean ? 2'(RES_CLEAN) : 2'(RES_MISS);
          bit expected_kept = !probe.inv && entry.kept != 16'h0;
          all_shortcut = 1'b0;
          if (!entry.done || entry.last_answer >= cycle) begin
            reasons = {reasons, $sformatf(" [multicast mask %04h not fully answered]", entry.mask)};
            continue;
          end
          if (result != expected_result || kept != expected_kept || broadcast != entry.broadcast) begin
            reasons = {reasons, $sformatf(" [multicast mask %04h gives result %0d kept %0d broadcast %0d]",
                                          entry.mask, expected_result, expected_kept, entry.broadcast)};
            continue;
          end
          if (world.active == id) begin
            foreach (world.candidates[i])
              if (world.candidates[i].probe_open) world.candidates[i] = complete_probe(world, world.candidates[i]);
            world.active = -1;
          end
          if (probe.inv && !entry.broadcast) begin
            record.invalidated_masks.push_back(entry.mask);
            record.invalidated_at.push_back(cycle);
            if (record.invalidated_at.size() > 4) begin
              void'(record.invalidated_masks.pop_front());
              void'(record.invalidated_at.pop_front());
            end
          end
          world.owner.delete(id);
        end else if (world.kinds.exists(id)) begin
          if (!shortcut_form || !world.kinds[id][result == 2'(RES_CLEAN) ? 1 : 0]) begin
            reasons = {reasons, $sformatf(" [taken as a shortcut allowing %b]", world.kinds[id])};
            continue;
          end
          world.kinds.delete(id);
        end else begin
          // Either the probe took effect now, or before its line was lost to
          // a fill, which leaves the candidates as they are
          bit before_loss = 1'b0;
          hits.delete();
          if (shortcut_form) begin
            reach(record, world, found);
            foreach (found[i]) begin
              if (!usable(probe, found[i])) continue;
              outcome = predict(probe, found[i]);
              if (!outcome.multicast && outcome.result == result) add_unique(hits, found[i]);
            end
            foreach (world.alternatives[i]) begin
              if (world.alternatives[i].id != id || !usable(probe, world.alternatives[i].point)) continue;
              outcome = predict(probe, world.alternatives[i].point);
              if (!outcome.multicast && outcome.result == result) before_loss = 1'b1;
            end
          end
          if (hits.size() == 0 && !before_loss) begin
            reasons = {reasons, " [no state gives this without a multicast]"};
            continue;
          end
          if (hits.size() > 0 && before_loss) begin
            world_record twin = world.copy();
            for (int i = twin.alternatives.size() - 1; i >= 0; i--)
              if (twin.alternatives[i].id == id) twin.alternatives.delete(i);
            next_worlds.push_back(twin);
          end
          if (hits.size() > 0) begin
            world.candidates.delete();
            foreach (hits[i]) world.candidates.push_back(hits[i]);
          end
        end
        for (int i = world.alternatives.size() - 1; i >= 0; i--)
          if (world.alternatives[i].id == id) world.alternatives.delete(i);
        next_worlds.push_back(world);
      end

      if (next_worlds.size() == 0) begin
        error($sformatf("socket response %0d (line %010h, %s) is result %0d kept %0d broadcast %0d, which fits no legal order:%s; model:%s",
                        id, probe.line, probe.inv ? "INV" : "SHR", result, kept, broadcast, reasons, describe_all(record)));
      end else begin
        tidy(record, next_worlds);
      end
      if (all_shortcut) shortcut_count++;

      // A shortcut must hide no core that held the line throughout
      if (all_shortcut && result == 2'(RES_MISS) && probe.holders != 16'h0)
        error($sformatf("MISS for probe %0d of line %010h hides cores %04h that hold it since before the probe",
                        id, probe.line, probe.holders));
      if (all_shortcut && result == 2'(RES_CLEAN) && probe.writers != 16'h0)
        error($sformatf("CLEAN shortcut for probe %0d of line %010h hides cores %04h with write permission",
                        id, probe.line, probe.writers));

      // Single writer across sockets
      if (probe.inv && probe.holders != 16'h0)
        error($sformatf("after INV response %0d, cores %04h still hold line %010h since before the probe",
                        id, probe.holders, probe.line));
      if (!probe.inv && probe.writers != 16'h0)
        error($sformatf("after SHR response %0d, cores %04h still hold line %010h exclusive since before the probe",
                        id, probe.writers, probe.line));

      foreach (record.open_probes[i])
        if (record.open_probes[i] == probe) begin
          record.open_probes.delete(i);
          break;
        end
      probes.delete(id);
      return latency;
    endfunction

    // Queries for the bench

    function int open_probe_count();
      return probes.num();
    endfunction

    function int open_multicast_count();
      return multicasts.num();
    endfunction

    function bit probe_open(int id);
      return probes.exists(id);
    endfunction

    function void mark_bad(bit [39:0] line);
      bad_line[line] = 1'b1;
      bad_set[set_key(slice_of(line), set_of(line))] = 1'b1;
      void'(get_line(line));
    endfunction

    function void expect_victim(int slice, bit [39:0] line);
      victim_expected[slice] = 1'b1;
      victim_line[slice] = line;
    endfunction

    function bit victim_pending(int slice);
      return victim_expected.exists(slice) && victim_expected[slice];
    endfunction
  endclass

endpackage
