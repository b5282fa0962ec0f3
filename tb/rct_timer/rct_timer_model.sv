// Reference model of rct_timer at its ports: wheel entries, sweep windows, old deadlines and the merge

package rct_timer_model_pkg;

  localparam int SLOTS = 8192;
  localparam int ROWS = 1024;
  localparam int TICKS = 16384;
  localparam int DUE_BOUND = 7168;
  localparam int STREAMS = 5;
  localparam int MAX_REPORTS = 40;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  class rct_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int permille);
      return range(0, 999) < permille;
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  typedef struct {
    int slot;
    int generation;
    bit mandatory;
    bit from_scan;
    longint read;
    longint earliest;
    longint latest;
    longint made;
  } expiry_t;

  typedef struct {
    longint start;
    int tick;
  } sweep_t;

  class rct_timer_model;
    int errors = 0;
    longint now = 0;
    string section = "";

    // wheel, slot ID {tile, local slot}
    int generation[SLOTS];
    int deadline[SLOTS];
    bit armed[SLOTS];
    int ambiguous_sweep[SLOTS];

    // scan: sweep x reads row r in cycle sweeps[x].start + r while it is not paused
    bit phase_known = 0;
    bit frozen = 0;
    int frozen_last = 0;
    int frozen_sweep_tick = 0;
    sweep_t sweeps[$];
    int first_sweep = 0;
    int scan_sweep = 0;
    int scan_row = 0;
    int sweeps_dropped = 0;
    int start_tick = 0;
    int margin = 24;
    int guard = 40;
    longint latency_bound = 160;
    int last_tick_seen = -1;

    // expiries still expected, by slot
    expiry_t expected[int][$];
    longint expiries_seen = 0;
    longint expiries_scanned = 0;
    longint expiries_at_once = 0;

    // old deadlines, one outstanding swap for each stash entry
    bit stash_busy[16];
    int stash_deadline[16];
    longint stash_cycle[16];
    longint old_deadlines_seen = 0;

    // merge
    // Fixed arrays of queues misbehave in Verilator 5.046 when indexed by a variable, so these are keyed.
    bit [127:0] stream_queue[int][$];
    longint stream_cycle[int][$];
    int last_stream = -1;
    longint completions_out = 0;

    function void fail(string text);
      errors++;
      if (errors > MAX_REPORTS) return;
      if (section == "") $display("BENCH FAIL cycle %0d: %s", now, text);
      else $display("BENCH FAIL cycle %0d (%s): %s", now, section, text);
    endfunction

    static function int wrap(int value);
      return ((value % TICKS) + TICKS) % TICKS;
    endfunction

    // d lies in (last, sweep] modulo 2^14
    static function bit in_window(int d, int last, int sweep);
      int offset = wrap(d - last);
      return offset > 0 && offset <= wrap(sweep - last);
    endfunction

    static function bit is_due(int reference, int d);
      return wrap(reference - d) < DUE_BOUND;
    endfunction

    static function string slot_name(int slot);
      return $sformatf("tile %0d slot 0x%03h (row %0d entry %0d)", slot >> 11, slot & 11'h7ff, slot >> 3, slot & 7);
    endfunction

    // Reset: every entry back to deadline 2n and generation 0, every message dropped
    function void reset();
      for (int n = 0; n < SLOTS; n++) begin
        generation[n] = 0;
        deadline[n] = wrap(2 * n);
        armed[n] = 0;
        ambiguous_sweep[n] = -1;
      end
      expected.delete();
      for (int s = 0; s < 16; s++) stash_busy[s] = 0;
      for (int i = 0; i < STREAMS; i++) begin
        stream_queue[i] = {};
        stream_cycle[i] = {};
      end
      sweeps.delete();
      sweeps_dropped = 0;
      phase_known = 0;
      frozen = 0;
      last_stream = -1;
    endfunction

    // The scan starts at row 0 as init_done rises, within the margin. The tick count seen during
    // initialization is both latches of the first sweep.
    function void initialized(longint cycle, int tick);
      sweep_t first;
      start_tick = tick;
      first.start = cycle - ROWS;
      first.tick = tick;
      sweeps.push_back(first);
      first.start = cycle;
      sweeps.push_back(first);
      first_sweep = 1;
      scan_sweep = 1;
      scan_row = 0;
      phase_known = 1;
      last_tick_seen = tick;
    endfunction

    function int sweep_count();
      return sweeps.size() + sweeps_dropped;
    endfunction

    function longint next_boundary();
      return sweeps[sweeps.size() - 1].start + ROWS;
    endfunction

    // Cycles in which the tick count may change: away from every row-0 latch by the guard
    function bit tick_may_change(longint cycle);
      longint phase;
      if (!phase_known || frozen) return 0;
      phase = (cycle - sweeps[0].start) % ROWS;
      return phase > guard + 2 && phase < ROWS - guard - 2;
    endfunction

    // Scan position, latched ticks and window of the current sweep
    function int current_sweep_tick();
      if (frozen) return frozen_sweep_tick;
      return sweeps[sweeps.size() - 1].tick;
    endfunction

    function int current_last_tick();
      if (frozen) return frozen_last;
      return sweeps[sweeps.size() - 2].tick;
    endfunction

    // Both latches of the sweep under way equal the tick count
    function bit settled_at(longint cycle);
      int x = sweeps.size() - 1;
      if (frozen) return 1;
      if (!phase_known) return 0;
      return sweeps[x].tick == sweeps[x - 1].tick && sweeps[x].tick == last_tick_seen &&
             cycle >= sweeps[x].start + margin + 2;
    endfunction

    function int scan_position(longint cycle);
      if (!phase_known) return 0;
      return int'(((cycle - sweeps[0].start) % ROWS + ROWS) % ROWS);
    endfunction

    function void add_expiry(int slot, int gen, bit mandatory, bit from_scan, longint earliest, longint latest,
                             longint read = -NEVER);
      expiry_t record;
      record.read = from_scan ? earliest + margin : read;
      record.slot = slot;
      record.generation = gen;
      record.mandatory = mandatory;
      record.from_scan = from_scan;
      record.earliest = earliest;
      record.latest = latest;
      record.made = now;
      expected[slot].push_back(record);
    endfunction

    function longint bound_after(longint cycle);
      if (frozen || latency_bound >= NEVER / 2) return NEVER;
      return cycle + latency_bound;
    endfunction

    // Scan rows a margin ahead of their read, in order. An arm that comes later within the margin
    // makes the old entry's expiry optional.
    function void scan_rows(longint cycle);
      while (phase_known && !frozen && scan_sweep < sweeps.size() &&
             cycle >= sweeps[scan_sweep].start + scan_row - margin) begin
        scan_one_row(scan_sweep, scan_row);
        scan_row++;
        if (scan_row == ROWS) begin
          scan_row = 0;
          scan_sweep++;
        end
      end
    endfunction

    function void scan_one_row(int x, int row);
      longint read = sweeps[x].start + row;
      for (int entry = 0; entry < 8; entry++) begin
        row_entry_expiry(x, 8 * row + entry, read, bound_after(read + margin));
      end
    endfunction

    // What the scan of sweep x finds in one entry
    function void row_entry_expiry(int x, int slot, longint read, longint latest);
      int last = sweeps[x - 1].tick;
      int sweep = sweeps[x].tick;
      if (ambiguous_sweep[slot] == x + sweeps_dropped) return;
      if (in_window(deadline[slot], last, sweep)) begin
        add_expiry(slot, generation[slot], 1, 1, read - margin, latest);
      end else if (x == first_sweep && !armed[slot] && wrap(sweep - deadline[slot]) < 64) begin
        // the window before the first latch is not defined, at most 64 ticks
        add_expiry(slot, generation[slot], 0, 1, read - margin, latest);
      end
    endfunction

    // Per cycle: sweep latches, scanned rows, late expiries, the bench's own tick rule
    function void clock(longint cycle, int tick);
      now = cycle;
      if (phase_known && !frozen) begin
        if (tick != last_tick_seen && !tick_may_change(cycle - 1)) begin
          fail($sformatf("bench: tick count changed from %0d to %0d within %0d cycles of a sweep start", last_tick_seen, tick, guard));
        end
        if (cycle >= next_boundary() - guard) begin
          sweep_t record;
          record.start = next_boundary();
          record.tick = tick;
          sweeps.push_back(record);
        end
        while (sweeps.size() > 4 && scan_sweep > 2) begin
          void'(sweeps.pop_front());
          sweeps_dropped++;
          scan_sweep--;
          first_sweep--;
        end
        scan_rows(cycle);
      end
      if (frozen && tick != last_tick_seen) fail($sformatf("bench: tick count changed from %0d to %0d while held", last_tick_seen, tick));
      last_tick_seen = tick;
      if (cycle % 16 == 0) check_late(cycle);
    endfunction

    function void check_late(longint cycle);
      foreach (expected[slot]) begin
        for (int i = 0; i < expected[slot].size(); i++) begin
          if (expected[slot][i].latest < cycle) begin
            if (expected[slot][i].mandatory) begin
              fail($sformatf("expiry of %s generation %0d (deadline %0d, expected by cycle %0d%s) did not arrive",
                             slot_name(slot), expected[slot][i].generation, deadline[slot], expected[slot][i].latest,
                             expected[slot][i].from_scan ? ", from the scan" : ", armed when due"));
            end
            expected[slot].delete(i);
            i--;
          end
        end
      end
    endfunction

    // Where the scan stands for an arm of a row in this cycle. Returns the sweep whose read of the
    // row lies within the margin (ambiguous), else -1 with the reference of the last read before.
    function int locate(longint cycle, int row, output int reference);
      int latest = -1;
      reference = start_tick;
      for (int x = 0; x < sweeps.size(); x++) begin
        longint read = sweeps[x].start + row;
        if (read >= cycle - margin && read <= cycle + margin && x > 0) return x;
        if (read < cycle - margin) latest = x;
      end
      if (latest >= 0) reference = sweeps[latest].tick;
      return -1;
    endfunction

    // An arm taken at the port
    function void arm(int tile, int local_slot, int gen, int d, bit swap, int stash, longint cycle);
      int slot = (tile << 11) | local_slot;
      int row = slot >> 3;
      int old_deadline = deadline[slot];
      int old_generation = generation[slot];
      int reference;
      int x;
      now = cycle;

      if (swap) begin
        if (stash_busy[stash]) fail($sformatf("bench: stash entry %0d armed twice", stash));
        stash_busy[stash] = 1;
        stash_deadline[stash] = old_deadline;
        stash_cycle[stash] = cycle;
      end

      // An expiry of the old entry that relies on a scan not yet certain to precede this arm may not come.
      for (int i = 0; i < expected[slot].size(); i++) begin
        if (expected[slot][i].generation == old_generation &&
            (frozen && expected[slot][i].from_scan || expected[slot][i].read + margin >= cycle)) begin
          expected[slot][i].mandatory = 0;
        end
      end

      if (frozen) begin
        if (is_due(frozen_sweep_tick, d)) add_expiry(slot, gen, 1, 0, cycle, NEVER);
        else if (is_due(frozen_last, d)) add_expiry(slot, gen, 0, 0, cycle, NEVER);
        else if (in_window(d, frozen_last, frozen_sweep_tick)) add_expiry(slot, gen, 1, 0, cycle, NEVER);
      end else if (!phase_known) begin
        fail("bench: arm before the scan position is known");
      end else begin
        x = locate(cycle, row, reference);
        if (x < 0) begin
          if (is_due(reference, d)) add_expiry(slot, gen, 1, 0, cycle, bound_after(cycle));
        end else begin
          int last = sweeps[x - 1].tick;
          int sweep = sweeps[x].tick;
          longint read = sweeps[x].start + row;
          longint early = (read - margin < cycle) ? read - margin : cycle;
          longint late = (read + margin > cycle) ? read + margin : cycle;
          if (in_window(old_deadline, last, sweep)) add_expiry(slot, old_generation, 0, 1, read - margin, bound_after(read + margin));
          if (is_due(sweep, d)) add_expiry(slot, gen, 1, 0, early, bound_after(late), read);
          else if (is_due(last, d) || in_window(d, last, sweep)) add_expiry(slot, gen, 0, 0, early, bound_after(late), read);
          ambiguous_sweep[slot] = x + sweeps_dropped;
        end
      end

      generation[slot] = gen;
      deadline[slot] = d;
      armed[slot] = 1;
    endfunction

    // Expiry taken from the port of a tile
    function void expiry(int tile, int local_slot, int gen, longint cycle);
      int slot = (tile << 11) | local_slot;
      int pick = -1;
      now = cycle;
      expiries_seen++;
      if (expected.exists(slot)) begin
        for (int i = 0; i < expected[slot].size(); i++) begin
          if (expected[slot][i].generation == gen && expected[slot][i].earliest <= cycle) begin
            if (pick < 0 || expected[slot][i].mandatory && !expected[slot][pick].mandatory) pick = i;
          end
        end
      end
      if (pick < 0) begin
        string detail = "";
        if (expected.exists(slot)) begin
          for (int i = 0; i < expected[slot].size(); i++) detail = {detail, $sformatf(" [generation %0d from cycle %0d]", expected[slot][i].generation, expected[slot][i].earliest)};
        end
        fail($sformatf("unexpected expiry of %s generation %0d; wheel holds generation %0d deadline %0d, sweep window (%0d, %0d]%s",
                       slot_name(slot), gen, generation[slot], deadline[slot], current_last_tick(), current_sweep_tick(),
                       detail == "" ? "" : {", expected:", detail}));
        return;
      end
      if (expected[slot][pick].from_scan) expiries_scanned++;
      else expiries_at_once++;
      expected[slot].delete(pick);
      if (expected[slot].size() == 0) expected.delete(slot);
    endfunction

    function void old_deadline(int stash, int d, longint cycle);
      now = cycle;
      old_deadlines_seen++;
      if (!stash_busy[stash]) begin
        fail($sformatf("old deadline %0d for stash entry %0d, which has no swap outstanding", d, stash));
        return;
      end
      if (d != stash_deadline[stash]) begin
        fail($sformatf("old deadline %0d for stash entry %0d, expected %0d from the swap of cycle %0d",
                       d, stash, stash_deadline[stash], stash_cycle[stash]));
      end
      stash_busy[stash] = 0;
    endfunction

    function int outstanding_swaps();
      int count = 0;
      for (int s = 0; s < 16; s++) count += stash_busy[s];
      return count;
    endfunction

    function int expiries_pending(bit mandatory_only);
      int count = 0;
      foreach (expected[slot]) begin
        for (int i = 0; i < expected[slot].size(); i++) if (!mandatory_only || expected[slot][i].mandatory) count++;
      end
      return count;
    endfunction

    // Stop following the scan position: the tick count is held from here on, so every later
    // window is empty and both latches end at the tick count.
    function void freeze(longint cycle);
      if (frozen) return;
      scan_rows(cycle);
      if (phase_known) begin
        int x = sweeps.size() - 1;
        frozen_last = sweeps[x - 1].tick;
        frozen_sweep_tick = sweeps[x].tick;
        // rows the scan may not have read yet
        for (int sx = scan_sweep; sx < sweeps.size(); sx++) begin
          for (int row = (sx == scan_sweep) ? scan_row : 0; row < ROWS; row++) begin
            for (int entry = 0; entry < 8; entry++) row_entry_expiry(sx, 8 * row + entry, sweeps[sx].start + row, NEVER);
          end
        end
      end
      frozen = 1;
      foreach (expected[slot]) for (int i = 0; i < expected[slot].size(); i++) expected[slot][i].latest = NEVER;
    endfunction

    // Merge
    function void completion_in(int stream, bit [127:0] data, longint cycle);
      stream_queue[stream].push_back(data);
      stream_cycle[stream].push_back(cycle);
    endfunction

    function int completions_held();
      int count = 0;
      for (int i = 0; i < STREAMS; i++) count += stream_queue[i].size();
      return count;
    endfunction

    // Returns the stream of the completion, -1 if it matches no stream's oldest one
    function int completion_out(bit [127:0] data, longint cycle, output longint accepted);
      now = cycle;
      accepted = 0;
      completions_out++;
      for (int i = 0; i < STREAMS; i++) begin
        if (stream_queue[i].size() > 0 && stream_queue[i][0] == data) begin
          accepted = stream_cycle[i][0];
          stream_queue[i].delete(0);
          stream_cycle[i].delete(0);
          last_stream = i;
          return i;
        end
      end
      begin
        string heads = "";
        for (int i = 0; i < STREAMS; i++) begin
          if (stream_queue[i].size() > 0) heads = {heads, $sformatf(" %0d:0x%032h", i, stream_queue[i][0])};
          for (int k = 0; k < stream_queue[i].size(); k++) begin
            if (stream_queue[i][k] == data) heads = {heads, $sformatf(" (found at place %0d of stream %0d)", k, i)};
          end
        end
        fail($sformatf("completion 0x%032h is the oldest of no stream; oldest:%s", data, heads == "" ? " none" : heads));
      end
      return -1;
    endfunction

    // End of a test: nothing mandatory left
    function void finish();
      foreach (expected[slot]) begin
        for (int i = 0; i < expected[slot].size(); i++) begin
          if (expected[slot][i].mandatory) begin
            fail($sformatf("expiry of %s generation %0d never arrived (expected from cycle %0d)",
                           slot_name(slot), expected[slot][i].generation, expected[slot][i].earliest));
          end
        end
      end
      for (int s = 0; s < 16; s++) begin
        if (stash_busy[s]) fail($sformatf("old deadline for stash entry %0d (swap of cycle %0d) never arrived", s, stash_cycle[s]));
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (stream_queue[i].size() > 0) begin
          fail($sformatf("%0d completions of stream %0d never left the merge", stream_queue[i].size(), i));
        end
      end
    endfunction
  endclass

endpackage
