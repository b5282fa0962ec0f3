// Reference model of rct_tile at its ports, applied in the order that the tile accepts operations

package rct_tile_model_pkg;

  localparam int BANKS = 2;
  localparam int SLOTS_PER_BUCKET = 4;
  localparam int BUCKETS = 512;
  localparam int SLOTS = BUCKETS * SLOTS_PER_BUCKET;

  typedef enum int {CLEAN, CORRECTED, UNCORRECTABLE} error_t;

  // Event ports, in the order they are counted
  localparam int EVENT_KINDS = 3;
  localparam int EVENT_REMOVED = 0;
  localparam int EVENT_CORRECTED = 1;
  localparam int EVENT_UNCORRECTABLE = 2;
  localparam string EVENT_NAME[EVENT_KINDS] = '{"removed", "corrected", "uncorrectable"};

  localparam bit [1:0] KIND_FIND = 2'd0;
  localparam bit [1:0] KIND_PLACED = 2'd1;
  localparam bit [1:0] KIND_SWAPPED = 2'd2;
  localparam bit [1:0] KIND_FULL = 2'd3;

  typedef struct {
    bit op;
    bit [8:0] bucket;
    bit [51:0] key;
    bit [63:0] wake;
    bit [13:0] deadline;
    bit hint_valid;
    bit [1:0] hint_slot;
    bit [51:0] hint_key;
    bit [1:0] hint_generation;
    bit inject;
    bit [4:0] tag;
    bit [3:0] stash;
  } update_t;

  typedef struct {
    bit [8:0] bucket;
    bit [51:0] key;
    bit [29:0] tag;
    bit [5:0] id;
  } probe_t;

  typedef struct {
    bit [10:0] slot;
    bit [1:0] generation;
  } expire_t;

  typedef struct {
    bit [1:0] kind;
    bit duplicate;
    bit free;
    bit [1:0] slot;
    bit [51:0] key;
    bit [1:0] generation;
    bit [63:0] wake;
  } reply_t;

  typedef struct {
    bit [1:0] kind;
    bit check_flags;
    bit duplicate;
    bit free;
    bit check_victim;
    bit check_entry;
    bit [1:0] slot;
    bit [51:0] key;
    bit [1:0] generation;
    bit [63:0] wake;
    bit [3:0] victim_slots;
    bit [51:0] victim_key[SLOTS_PER_BUCKET];
    bit [1:0] victim_generation[SLOTS_PER_BUCKET];
    longint accepted;
  } reply_expect_t;

  typedef struct {
    bit [10:0] slot;
    bit [1:0] generation;
    bit [13:0] deadline;
    bit swap;
    bit [3:0] stash;
  } arm_t;

  typedef struct {
    arm_t arm;
    longint accepted;
  } arm_expect_t;

  typedef struct {
    bit [127:0] data;
    longint accepted;
  } completion_expect_t;

  function automatic error_t error_of(bit [63:0] mask);
    int bits = $countones(mask);
    if (bits == 0) return CLEAN;
    if (bits == 1) return CORRECTED;
    return UNCORRECTABLE;
  endfunction

  function automatic bit [127:0] matched_completion(bit [51:0] key, bit [63:0] wake, bit [29:0] tag);
    return {tag, 2'd0, key[51:20], wake};
  endfunction

  function automatic bit [127:0] timeout_completion(bit [51:0] key, bit [63:0] wake);
    return {30'd0, 2'd1, key[51:20], wake};
  endfunction

  class rct_tile_model;

    // Table state
    bit valid[SLOTS];
    bit [1:0] generation[SLOTS];
    bit [51:0] key[SLOTS];
    bit [63:0] wake[SLOTS];
    error_t error[SLOTS];

    // Outputs still owed by the tile
    bit result_expect[int][$];
    longint result_accepted[int][$];
    reply_expect_t reply_expect[int][$];
    completion_expect_t completion_expect[$];
    arm_expect_t arm_expect[$];

    // Event totals, expected and seen, and how many operations still owe each count (1 to 7).
    // A table of counts stands in for a queue a bank, which Verilator 5.046 indexes wrongly in an
    // array of queues.
    int event_expect[BANKS][EVENT_KINDS];
    int event_seen[BANKS][EVENT_KINDS];
    int event_owed[BANKS][EVENT_KINDS][8];
    int operation_start[EVENT_KINDS];

    // Figures
    int victim_count[SLOTS_PER_BUCKET];
    int kind_count[4];
    int probes;
    int hits;
    int updates;
    int expiries;
    int expiries_matched;
    int expiries_lost;
    int failures;
    longint cycle;

    function new();
      clear();
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // After reset every row is written empty with correct check bits
    function void clear();
      for (int n = 0; n < SLOTS; n++) begin
        valid[n] = 0;
        generation[n] = 0;
        key[n] = 0;
        wake[n] = 0;
        error[n] = CLEAN;
      end
      result_expect.delete();
      result_accepted.delete();
      reply_expect.delete();
      completion_expect.delete();
      arm_expect.delete();
      clear_events();
    endfunction

    function void clear_events();
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < EVENT_KINDS; k++) begin
          event_expect[b][k] = 0;
          event_seen[b][k] = 0;
          for (int n = 0; n < 8; n++) event_owed[b][k][n] = 0;
        end
      end
    endfunction

    // An operation's counts are what it adds to its bank's totals
    function void begin_operation(int bank);
      for (int k = 0; k < EVENT_KINDS; k++) operation_start[k] = event_expect[bank][k];
    endfunction

    function void end_operation(int bank);
      for (int k = 0; k < EVENT_KINDS; k++) begin
        int count = event_expect[bank][k] - operation_start[k];
        if (count > 7) fail($sformatf("bank %0d: one operation owes %0d event_%s counts", bank, count,
                                      EVENT_NAME[k]));
        else if (count > 0) event_owed[bank][k][count]++;
      end
    endfunction

    function bit usable(int n);
      return valid[n] && error[n] != UNCORRECTABLE;
    endfunction

    function int live_in_bucket(bit [8:0] bucket);
      int count = 0;
      for (int s = 0; s < SLOTS_PER_BUCKET; s++) count += usable({bucket, 2'(s)});
      return count;
    endfunction

    function int live_entries();
      int count = 0;
      for (int n = 0; n < SLOTS; n++) count += usable(n);
      return count;
    endfunction

    // Every operation reads its whole bucket and counts each slot in error
    function void count_read(bit [8:0] bucket);
      int bank = bucket[8];
      for (int s = 0; s < SLOTS_PER_BUCKET; s++) begin
        int n = {bucket, 2'(s)};
        if (error[n] == CORRECTED) event_expect[bank][EVENT_CORRECTED]++;
        if (error[n] == UNCORRECTABLE) event_expect[bank][EVENT_UNCORRECTABLE]++;
      end
    endfunction

    // A written slot takes a freshly encoded word. A lost entry in the other slot of the same
    // SRAM row is written back empty with it, and a lost entry that leaves counts as removed.
    function void write_slot(int n, bit keep, bit [51:0] new_key, bit [63:0] new_wake, error_t new_error);
      int bank = n >> 10;
      int partner = n ^ 1;
      if (error[n] == UNCORRECTABLE) event_expect[bank][EVENT_REMOVED]++;
      valid[n] = keep;
      if (keep) begin
        generation[n] = generation[n] + 2'd1;
        key[n] = new_key;
        wake[n] = new_wake;
      end
      error[n] = new_error;
      if (error[partner] == UNCORRECTABLE) begin
        event_expect[bank][EVENT_REMOVED]++;
        valid[partner] = 0;
        error[partner] = CLEAN;
      end
    endfunction

    function reply_expect_t with_victims(reply_expect_t owed, bit [8:0] bucket);
      owed.check_victim = 1;
      for (int s = 0; s < SLOTS_PER_BUCKET; s++) begin
        int n = {bucket, 2'(s)};
        owed.victim_slots[s] = usable(n);
        owed.victim_key[s] = key[n];
        owed.victim_generation[s] = generation[n];
      end
      return owed;
    endfunction

    function void apply_update(update_t u, bit [63:0] mask);
      reply_expect_t owed;
      int first_free = -1;
      int target = -1;
      bit duplicate = 0;
      owed = '{default: 0};
      owed.accepted = cycle;
      updates++;
      begin_operation(u.bucket[8]);
      count_read(u.bucket);
      for (int s = SLOTS_PER_BUCKET - 1; s >= 0; s--) begin
        int n = {u.bucket, 2'(s)};
        if (!usable(n)) first_free = s;
        if (usable(n) && key[n] == u.key) duplicate = 1;
      end

      if (u.op == 1'b0) begin
        owed.kind = KIND_FIND;
        owed.check_flags = 1;
        owed.duplicate = duplicate;
        owed.free = first_free >= 0;
        if (first_free < 0) owed = with_victims(owed, u.bucket);
      end else begin
        int h = {u.bucket, u.hint_slot};
        if (u.hint_valid && usable(h) && key[h] == u.hint_key && generation[h] == u.hint_generation) begin
          owed.kind = KIND_SWAPPED;
          owed.check_entry = 1;
          owed.slot = u.hint_slot;
          owed.key = key[h];
          owed.generation = generation[h];
          owed.wake = wake[h];
          target = h;
        end else if (first_free >= 0) begin
          owed.kind = KIND_PLACED;
          target = {u.bucket, 2'(first_free)};
        end else begin
          owed.kind = KIND_FULL;
          owed = with_victims(owed, u.bucket);
        end
        if (target >= 0) begin
          arm_expect_t arm;
          write_slot(target, 1, u.key, u.wake, u.inject ? error_of(mask) : CLEAN);
          arm.arm.slot = 11'(target);
          arm.arm.generation = generation[target];
          arm.arm.deadline = u.deadline;
          arm.arm.swap = owed.kind == KIND_SWAPPED;
          arm.arm.stash = arm.arm.swap ? u.stash : 4'd0;
          arm.accepted = cycle;
          arm_expect.push_back(arm);
        end
      end
      end_operation(u.bucket[8]);
      kind_count[owed.kind]++;
      reply_expect[u.tag].push_back(owed);
    endfunction

    function void apply_probe(probe_t p);
      int hit = -1;
      probes++;
      begin_operation(p.bucket[8]);
      count_read(p.bucket);
      for (int s = 0; s < SLOTS_PER_BUCKET; s++) begin
        int n = {p.bucket, 2'(s)};
        if (hit < 0 && usable(n) && key[n] == p.key) hit = n;
      end
      result_expect[p.id].push_back(hit >= 0);
      result_accepted[p.id].push_back(cycle);
      if (hit >= 0) begin
        completion_expect_t owed;
        hits++;
        owed.data = matched_completion(key[hit], wake[hit], p.tag);
        owed.accepted = cycle;
        completion_expect.push_back(owed);
        event_expect[p.bucket[8]][EVENT_REMOVED]++;
        write_slot(hit, 0, 0, 0, CLEAN);
      end
      end_operation(p.bucket[8]);
    endfunction

    function void apply_expire(expire_t e);
      int n = e.slot;
      expiries++;
      begin_operation(e.slot[10]);
      count_read(e.slot[10:2]);
      if (error[n] == UNCORRECTABLE) begin
        expiries_lost++;
        write_slot(n, 0, 0, 0, CLEAN);
      end else if (valid[n] && generation[n] == e.generation) begin
        completion_expect_t owed;
        expiries_matched++;
        owed.data = timeout_completion(key[n], wake[n]);
        owed.accepted = cycle;
        completion_expect.push_back(owed);
        event_expect[e.slot[10]][EVENT_REMOVED]++;
        write_slot(n, 0, 0, 0, CLEAN);
      end
      end_operation(e.slot[10]);
    endfunction

    // Checks of what the tile sends
    function void check_result(bit [5:0] id, bit hit);
      if (!result_expect.exists(id) || result_expect[id].size() == 0) begin
        fail($sformatf("result for lookup ID %0d (hit %0b) that no probe asked for", id, hit));
        return;
      end
      if (result_expect[id][0] != hit)
        fail($sformatf("result for lookup ID %0d: hit %0b, expected %0b (probe accepted in cycle %0d)",
                       id, hit, result_expect[id][0], result_accepted[id][0]));
      void'(result_expect[id].pop_front());
      void'(result_accepted[id].pop_front());
      if (result_expect[id].size() == 0) begin
        result_expect.delete(id);
        result_accepted.delete(id);
      end
    endfunction

    function void check_reply(bit [4:0] tag, reply_t r);
      reply_expect_t e;
      string where;
      if (!reply_expect.exists(tag) || reply_expect[tag].size() == 0) begin
        fail($sformatf("reply with tag %0d (kind %0d) that no update asked for", tag, r.kind));
        return;
      end
      e = reply_expect[tag].pop_front();
      if (reply_expect[tag].size() == 0) reply_expect.delete(tag);
      where = $sformatf("reply with tag %0d (update accepted in cycle %0d)", tag, e.accepted);
      if (r.kind != e.kind) begin
        fail($sformatf("%s: kind %0d, expected %0d", where, r.kind, e.kind));
        return;
      end
      if (e.check_flags && (r.duplicate != e.duplicate || r.free != e.free))
        fail($sformatf("%s: duplicate %0b free %0b, expected %0b and %0b", where,
                       r.duplicate, r.free, e.duplicate, e.free));
      if (e.check_entry && (r.slot != e.slot || r.key != e.key || r.generation != e.generation ||
                            r.wake != e.wake))
        fail($sformatf("%s: victim slot %0d key %h generation %0d wake %h, expected %0d %h %0d %h",
                       where, r.slot, r.key, r.generation, r.wake, e.slot, e.key, e.generation,
                       e.wake));
      if (e.check_victim) begin
        if (!e.victim_slots[r.slot] || r.key != e.victim_key[r.slot] ||
            r.generation != e.victim_generation[r.slot])
          fail($sformatf("%s: victim candidate slot %0d key %h generation %0d is not that slot's entry (%h, %0d)",
                         where, r.slot, r.key, r.generation, e.victim_key[r.slot],
                         e.victim_generation[r.slot]));
        victim_count[r.slot]++;
      end
    endfunction

    function void check_completion(bit [127:0] data);
      foreach (completion_expect[i]) begin
        if (completion_expect[i].data == data) begin
          completion_expect.delete(i);
          return;
        end
      end
      fail($sformatf("completion %h (status %0d, wake %h) that no operation owed",
                     data, data[97:96], data[63:0]));
    endfunction

    function void check_arm(arm_t a);
      foreach (arm_expect[i]) begin
        arm_t e = arm_expect[i].arm;
        if (e.slot == a.slot && e.generation == a.generation && e.deadline == a.deadline &&
            e.swap == a.swap && (!e.swap || e.stash == a.stash)) begin
          arm_expect.delete(i);
          return;
        end
      end
      fail($sformatf("arm of slot %0d generation %0d deadline %0d swap %0b stash %0d that no put owed",
                     a.slot, a.generation, a.deadline, a.swap, a.stash));
    endfunction

    function int outstanding();
      int count = completion_expect.size() + arm_expect.size();
      foreach (result_expect[id]) count += result_expect[id].size();
      foreach (reply_expect[tag]) count += reply_expect[tag].size();
      return count;
    endfunction

    function void report_outstanding();
      foreach (result_expect[id])
        if (result_expect[id].size() > 0)
          fail($sformatf("no result for lookup ID %0d, probe accepted in cycle %0d", id, result_accepted[id][0]));
      foreach (reply_expect[tag])
        if (reply_expect[tag].size() > 0)
          fail($sformatf("no reply with tag %0d, update accepted in cycle %0d", tag, reply_expect[tag][0].accepted));
      foreach (completion_expect[i])
        fail($sformatf("completion %h owed since cycle %0d never came", completion_expect[i].data,
                       completion_expect[i].accepted));
      foreach (arm_expect[i])
        fail($sformatf("arm of slot %0d generation %0d owed since cycle %0d never came",
                       arm_expect[i].arm.slot, arm_expect[i].arm.generation, arm_expect[i].accepted));
    endfunction

    // A count in a cycle is the whole count of one operation of the bank
    function void check_event_count(int bank, int kind, int count);
      string owed = "";
      if (count == 0) return;
      event_seen[bank][kind] += count;
      if (event_owed[bank][kind][count] > 0) begin
        event_owed[bank][kind][count]--;
        return;
      end
      for (int n = 1; n < 8; n++)
        if (event_owed[bank][kind][n] > 0) owed = {owed, $sformatf(" %0d of %0d", event_owed[bank][kind][n], n)};
      fail($sformatf("bank %0d: event_%s count %0d that no operation owes (owed:%s)", bank,
                     EVENT_NAME[kind], count, owed == "" ? " none" : owed));
    endfunction

    function void check_events(string where);
      for (int b = 0; b < BANKS; b++) begin
        bit same = 1;
        for (int k = 0; k < EVENT_KINDS; k++) same &= event_seen[b][k] == event_expect[b][k];
        if (!same)
          fail($sformatf("%s, bank %0d: events removed %0d corrected %0d uncorrectable %0d, expected %0d %0d %0d",
                         where, b, event_seen[b][EVENT_REMOVED], event_seen[b][EVENT_CORRECTED],
                         event_seen[b][EVENT_UNCORRECTABLE], event_expect[b][EVENT_REMOVED],
                         event_expect[b][EVENT_CORRECTED], event_expect[b][EVENT_UNCORRECTABLE]));
        for (int k = 0; k < EVENT_KINDS; k++) begin
          int left = 0;
          for (int n = 1; n < 8; n++) left += event_owed[b][k][n];
          if (left > 0)
            fail($sformatf("%s, bank %0d: %0d operations never sent their event_%s counts", where, b,
                           left, EVENT_NAME[k]));
        end
      end
    endfunction

  endclass

endpackage
