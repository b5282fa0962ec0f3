// Reference model and scoreboard of rct_top, seen at its ports

`ifndef RCT_SLOTS_PER_BUCKET
`include "rct_config.vh"
`endif

package rct_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Completion status and insert opcodes
  localparam int STATUS_MATCHED = 0;
  localparam int STATUS_TIMED_OUT = 1;
  localparam int STATUS_UNMATCHED = 2;
  localparam int STATUS_CONFIG = 3;

  localparam int OPCODE_INSERT = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_READ = 2;

  // Register map
  localparam bit [31:0] REG_ID = 32'h00;
  localparam bit [31:0] REG_SEED_A = 32'h01;
  localparam bit [31:0] REG_SEED_B = 32'h02;
  localparam bit [31:0] REG_STATUS = 32'h03;
  localparam bit [31:0] REG_CLASS = 32'h08;
  localparam bit [31:0] REG_TICK = 32'h10;
  localparam bit [31:0] REG_ECC_INJECT = 32'h11;
  localparam bit [31:0] REG_INSERTS = 32'h20;
  localparam bit [31:0] REG_LOOKUPS = 32'h21;
  localparam bit [31:0] REG_MATCHED = 32'h22;
  localparam bit [31:0] REG_UNMATCHED = 32'h23;
  localparam bit [31:0] REG_TIMED_OUT = 32'h24;
  localparam bit [31:0] REG_DUPLICATE = 32'h25;
  localparam bit [31:0] REG_ECC_CORRECTED = 32'h26;
  localparam bit [31:0] REG_ECC_FATAL = 32'h27;
  localparam bit [31:0] REG_SEED_REFUSED = 32'h28;
  localparam bit [31:0] REG_MOVES = 32'h29;
  localparam bit [31:0] REG_BAD_OPCODE = 32'h2A;

  // ID gives the slots per bucket that the RTL was built with
  localparam bit [63:0] ID_VALUE = {48'h5243_5431_0000, 8'(`RCT_SLOTS_PER_BUCKET), 8'h01};
  localparam bit [63:0] SEED_A_RESET = 64'h6a09_e667_f3bc_c908;
  localparam bit [63:0] SEED_B_RESET = 64'hbb67_ae85_84ca_a73b;

  localparam int SLOTS = 8192;
  localparam int TIMEOUT_WINDOW = 2100;
  localparam int SWEEP_CYCLES = 1024;

  // Bench tolerances
  // A tick pulse reaches the TICK register a few cycles after the pin, so a read within this many
  // cycles of a tick may return either count. The late bound of a timeout allows the same.
  localparam int TICK_LAG = 4;
  // Cycles of completion ready after which a missing lookup completion is an error.
  localparam int LOOKUP_LIMIT = 5000;
  // Entries removed inside the design whose completions have not reached the port yet.
  localparam int REMOVAL_SLACK = 160;
  // Entries due this close together can meet in one sweep of the wheel.
  localparam int CROWD_TICKS = 64;
  // Extra time for each other entry due at once in the same wheel row.
  localparam int CROWD_SLACK = 2048;
  // A completion offered in every one of this many cycles in a row means that lookups and
  // timeouts together left the completion port no spare cycle.
  localparam int BUSY_STRETCH = 64;
  localparam int MAX_REPORTS = 40;

  typedef enum int {PENDING, MATCHED, TIMED_OUT, REFUSED} insert_outcome_t;
  typedef enum int {WAITING, FOUND, NOT_FOUND} lookup_outcome_t;
  typedef enum int {EXPECT_ANY, EXPECT_MATCHED, EXPECT_UNMATCHED} lookup_expectation_t;

  // Running totals, kept for every cycle of a short history
  typedef struct {
    longint inserts;
    longint lookups;
    longint matched;
    longint unmatched;
    longint timed_out;
    longint refused;
    longint insert_done;
  } totals_t;

  typedef struct {
    longint first;
    longint last;
  } stretch_t;

  typedef struct {
    bit [31:0] address;
    longint cycle;
    bit [63:0] value;
    bit exact;
    totals_t early;
    totals_t accepted;
    bit quiet;
  } pending_read_t;

  class insert_record;
    int id;
    bit [51:0] key;
    bit [63:0] wake_context;
    longint cycle;
    int class_value;
    longint base_low;
    bit [63:0] mask;
    bit fatal;
    bit forbid_timeout;
    bit reported_late;
    insert_outcome_t outcome;
    longint outcome_cycle;
    int lookup_id;
    int rows[2];
  endclass

  class lookup_record;
    int id;
    bit [51:0] key;
    bit [29:0] tag;
    longint cycle;
    lookup_outcome_t outcome;
    longint outcome_cycle;
    longint first_valid_cycle;
    int insert_id;
    longint ready_at_accept;
    lookup_expectation_t expectation;
    bit reported_lost;
  endclass

  // Small deterministic generator, so both simulators see the same stimulus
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
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // Toeplitz bucket hash and keys that share buckets
  class rct_hash;
    int bucket_bits;
    bit [63:0] seed[2];

    function new(int slots_per_bucket, bit [63:0] seed_a, bit [63:0] seed_b);
      bucket_bits = (slots_per_bucket == 2) ? 11 : 10;
      seed[0] = seed_a;
      seed[1] = seed_b;
    endfunction

    function bit [10:0] bucket(int table_index, bit [51:0] key);
      bit [10:0] result = 0;
      for (int i = 0; i < bucket_bits; i++) begin
        result[i] = ^(key & seed[table_index][i +: 52]);
      end
      return result;
    endfunction

    // Tile index 0 to 3, table in the high bit
    function int tile(int table_index, bit [51:0] key);
      bit [10:0] address = bucket(table_index, key);
      return table_index * 2 + int'(address[bucket_bits - 1]);
    endfunction

    // Key differences that keep the bucket of table A, of table B, or of both
    function void kernel(bit keep_a, bit keep_b, ref bit [51:0] basis[$]);
      bit [21:0] rows[$];
      bit [51:0] masks[$];
      int pivot[22];
      basis.delete();
      foreach (pivot[b]) pivot[b] = -1;
      for (int j = 0; j < 52; j++) begin
        bit [51:0] unit = 52'd1 << j;
        bit [21:0] column = 0;
        bit [51:0] mask = unit;
        if (keep_a) column[10:0] = bucket(0, unit);
        if (keep_b) column[21:11] = bucket(1, unit);
        for (int b = 21; b >= 0; b--) begin
          if (column[b] && pivot[b] >= 0) begin
            column ^= rows[pivot[b]];
            mask ^= masks[pivot[b]];
          end
        end
        if (column == 0) begin
          basis.push_back(mask);
        end else begin
          for (int b = 21; b >= 0; b--) begin
            if (column[b]) begin
              pivot[b] = rows.size();
              break;
            end
          end
          rows.push_back(column);
          masks.push_back(mask);
        end
      end
    endfunction

    // Member number of the coset of base under a kernel basis
    function bit [51:0] member(bit [51:0] base, ref bit [51:0] basis[$], input int number);
      bit [51:0] key = base;
      for (int b = 0; b < basis.size() && b < 31; b++) begin
        if (number[b]) key ^= basis[b];
      end
      return key;
    endfunction
  endclass

  class rct_model;

    // Requests and their outcomes
    insert_record inserts[$];
    lookup_record lookups[$];
    int insert_by_context[bit [63:0]];
    int lookup_by_tag[bit [29:0]];
    int key_inserts[bit [51:0]][$];
    int key_lookups[bit [51:0]][$];
    int pending_lookup_ids[$];
    int pending_insert_ids[$];
    int pending_lookups_of_key[bit [51:0]];
    int row_entries[int][$];
    int bucket_bits = 10;
    int buckets_per_row = 2;

    // Test expectations, keyed before the request is accepted
    lookup_expectation_t expect_by_tag[bit [29:0]];
    bit silent_by_context[bit [63:0]];
    // Wake contexts that a test gives to more than one insert on purpose
    bit shared_by_context[bit [63:0]];
    int shared_inserts[bit [63:0]][$];

    // Time base
    longint tick_cycles[$];
    longint current_cycle;
    longint reset_cycle;
    longint stall_cycles;
    longint ready_cycles;
    longint last_request_cycle;
    longint last_stall_cycle;
    longint busy_first;
    longint longest_busy;
    stretch_t busy_stretches[$];
    longint window_checked;
    longint window_waived;

    // Totals and their history
    totals_t totals;
    totals_t history[16];
    longint bad_opcodes;
    longint seed_refusals;
    longint fatal_pending;

    // Register state
    bit [63:0] seed_a;
    bit [63:0] seed_b;
    bit seed_refused_flag;
    bit seeds_known;
    bit [12:0] class_value[8];
    bit [63:0] ecc_mask;
    bit ecc_injected;
    longint last_counter[bit [31:0]];
    pending_read_t pending_reads[$];
    bit [63:0] read_value[bit [31:0]];
    longint reads_done;
    longint exact_reads;

    // Results
    int errors;
    int notes;
    string section;
    bit judged;

    function new();
      errors = 0;
      notes = 0;
      current_cycle = 0;
      clear(0);
    endfunction

    function void set_geometry(int slots_per_bucket);
      bucket_bits = (slots_per_bucket == 2) ? 11 : 10;
      buckets_per_row = 8 / slots_per_bucket;
    endfunction

    // Wheel row of each table's candidate slot, as the specification numbers slots
    function int wheel_row(int table_index, bit [51:0] key);
      bit [63:0] seed = table_index ? seed_b : seed_a;
      int bucket = 0;
      for (int i = 0; i < bucket_bits; i++) bucket[i] = ^(key & seed[i +: 52]);
      return table_index * 4096 + bucket / buckets_per_row;
    endfunction

    // Other entries that may time out in the same sweep from a wheel row this entry may use
    function int crowd(insert_record entry);
      int count = 0;
      for (int table_index = 0; table_index < 2; table_index++) begin
        foreach (row_entries[entry.rows[table_index]][i]) begin
          insert_record other = inserts[row_entries[entry.rows[table_index]][i]];
          longint gap = deadline_low(other) - deadline_low(entry);
          if (other.id == entry.id || other.outcome == MATCHED || other.outcome == REFUSED) continue;
          if (gap < 0) gap = -gap;
          if (gap <= CROWD_TICKS) count++;
        end
      end
      return count;
    endfunction

    function void fail(string text);
      errors++;
      if (errors > MAX_REPORTS) return;
      if (section == "") $display("BENCH FAIL cycle %0d: %s", current_cycle, text);
      else $display("BENCH FAIL cycle %0d (%s): %s", current_cycle, section, text);
    endfunction

    function void note(string text);
      notes++;
      $display("note cycle %0d: %s", current_cycle, text);
    endfunction

    function void clear(longint cycle);
      inserts.delete();
      lookups.delete();
      insert_by_context.delete();
      lookup_by_tag.delete();
      key_inserts.delete();
      key_lookups.delete();
      pending_lookup_ids.delete();
      pending_insert_ids.delete();
      pending_lookups_of_key.delete();
      row_entries.delete();
      expect_by_tag.delete();
      silent_by_context.delete();
      shared_by_context.delete();
      shared_inserts.delete();
      tick_cycles.delete();
      reset_cycle = cycle;
      judged = 0;
      stall_cycles = 0;
      ready_cycles = 0;
      last_request_cycle = cycle;
      last_stall_cycle = cycle;
      busy_first = -1;
      longest_busy = 0;
      busy_stretches.delete();
      window_checked = 0;
      window_waived = 0;
      totals = '{default: 0};
      foreach (history[i]) history[i] = totals;
      bad_opcodes = 0;
      seed_refusals = 0;
      fatal_pending = 0;
      seed_a = SEED_A_RESET;
      seed_b = SEED_B_RESET;
      seed_refused_flag = 0;
      seeds_known = 1;
      class_value = '{13'd16, 13'd64, 13'd256, 13'd1024, 13'd2048, 13'd4096, 13'd6144, 13'd8191};
      ecc_mask = 0;
      ecc_injected = 0;
      last_counter.delete();
      pending_reads.delete();
      read_value.delete();
    endfunction

    // Reset drops every request without a completion; judge what came before it first,
    // unless the end of a test has judged it already
    function void reset(longint cycle);
      current_cycle = cycle;
      if (!judged) check_all_keys(1);
      clear(cycle);
    endfunction

    // Tick count and its timing
    function longint ticks_at(longint cycle);
      int low = 0;
      int high = tick_cycles.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (tick_cycles[middle] <= cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function longint tick_cycle(longint count);
      if (count <= 0) return reset_cycle;
      if (count > tick_cycles.size()) return -1;
      return tick_cycles[count - 1];
    endfunction

    function longint deadline_low(insert_record entry);
      return entry.base_low + entry.class_value;
    endfunction

    function longint deadline_high(insert_record entry);
      return ticks_at(entry.cycle + TICK_LAG) + entry.class_value;
    endfunction

    // True once the tick count has reached the entry's earliest deadline
    function bit deadline_reached(insert_record entry, longint cycle);
      return ticks_at(cycle) >= deadline_low(entry);
    endfunction

    function void tick(longint cycle);
      tick_cycles.push_back(cycle);
    endfunction

    function string key_text(bit [51:0] key);
      return $sformatf("key conn 0x%05h call 0x%08h", key[19:0], key[51:20]);
    endfunction

    // Requests
    function void insert_accepted(bit [127:0] data, longint cycle);
      bit [2:0] opcode = data[121:119];
      current_cycle = cycle;
      case (opcode)
        OPCODE_INSERT: begin
          last_request_cycle = cycle;
          new_insert(data, cycle);
        end
        OPCODE_WRITE: config_write(data[51:20], data[115:52], cycle);
        OPCODE_READ: config_read(data[51:20], cycle);
        default: bad_opcodes++;
      endcase
    endfunction

    function void new_insert(bit [127:0] data, longint cycle);
      insert_record entry = new;
      entry.id = inserts.size();
      entry.key = data[51:0];
      entry.wake_context = data[115:52];
      entry.cycle = cycle;
      entry.class_value = class_value[data[118:116]];
      // An insert accepted at the edge that samples a tick may leave that tick out of its
      // deadline, but one accepted at any later edge counts it
      entry.base_low = ticks_at(cycle - 1);
      entry.mask = ecc_mask;
      entry.fatal = $countones(ecc_mask) >= 2;
      entry.forbid_timeout = silent_by_context.exists(entry.wake_context);
      entry.outcome = PENDING;
      entry.lookup_id = -1;
      for (int table_index = 0; table_index < 2; table_index++) begin
        entry.rows[table_index] = wheel_row(table_index, entry.key);
        row_entries[entry.rows[table_index]].push_back(entry.id);
      end
      if (ecc_mask != 0) ecc_injected = 1;
      ecc_mask = 0;
      if (entry.fatal) fatal_pending++;
      if (shared_by_context.exists(entry.wake_context)) shared_inserts[entry.wake_context].push_back(entry.id);
      if (!insert_by_context.exists(entry.wake_context)) begin
        insert_by_context[entry.wake_context] = entry.id;
      end else if (!shared_by_context.exists(entry.wake_context)) begin
        fail($sformatf("bench reused wake context 0x%016h", entry.wake_context));
      end
      inserts.push_back(entry);
      key_inserts[entry.key].push_back(entry.id);
      pending_insert_ids.push_back(entry.id);
      totals.inserts++;
    endfunction

    function void lookup_accepted(bit [95:0] data, longint cycle);
      lookup_record request = new;
      current_cycle = cycle;
      last_request_cycle = cycle;
      request.id = lookups.size();
      request.key = data[51:0];
      request.tag = data[81:52];
      request.cycle = cycle;
      request.outcome = WAITING;
      request.first_valid_cycle = -1;
      request.insert_id = -1;
      request.ready_at_accept = ready_cycles;
      request.expectation = EXPECT_ANY;
      if (expect_by_tag.exists(request.tag)) request.expectation = expect_by_tag[request.tag];
      if (request.tag == 0 || lookup_by_tag.exists(request.tag)) begin
        fail($sformatf("bench reused receive tag 0x%08h", request.tag));
      end
      lookups.push_back(request);
      lookup_by_tag[request.tag] = request.id;
      key_lookups[request.key].push_back(request.id);
      pending_lookup_ids.push_back(request.id);
      if (!pending_lookups_of_key.exists(request.key)) pending_lookups_of_key[request.key] = 0;
      pending_lookups_of_key[request.key]++;
      totals.lookups++;
    endfunction

    // Completions
    function void completion(bit [127:0] data, longint cycle, longint first_valid);
      bit [63:0] wake_context = data[63:0];
      bit [31:0] call_id = data[95:64];
      bit [1:0] status = data[97:96];
      bit [29:0] tag = data[127:98];
      current_cycle = cycle;
      case (status)
        STATUS_MATCHED: begin
          totals.matched++;
          matched_completion(wake_context, call_id, tag, cycle, first_valid);
        end
        STATUS_TIMED_OUT: begin
          totals.timed_out++;
          timed_out_completion(wake_context, call_id, tag, cycle);
        end
        STATUS_UNMATCHED: begin
          totals.unmatched++;
          if (tag != 0) unmatched_completion(wake_context, call_id, tag, cycle, first_valid);
          else refusal_completion(wake_context, call_id, cycle);
        end
        default: config_reply(wake_context, call_id, tag, cycle);
      endcase
    endfunction

    function lookup_record waiting_lookup(bit [29:0] tag, string kind);
      lookup_record request;
      if (!lookup_by_tag.exists(tag)) begin
        fail($sformatf("%s completion with receive tag 0x%08h that no accepted lookup carries", kind, tag));
        return null;
      end
      request = lookups[lookup_by_tag[tag]];
      if (request.outcome != WAITING) begin
        fail($sformatf("second completion (%s) for the lookup with tag 0x%08h, %s, accepted in cycle %0d",
                       kind, tag, key_text(request.key), request.cycle));
        return null;
      end
      return request;
    endfunction

    // Where a test gives one wake context to several inserts, a completion goes to a pending one
    // with its call ID: a match to the one of the lookup's key, and a refusal to a repeated key.
    function int insert_of_context(bit [63:0] wake_context, bit [51:0] key, bit whole_key, bit refusal);
      if (shared_inserts.exists(wake_context)) begin
        foreach (shared_inserts[wake_context][i]) begin
          insert_record entry = inserts[shared_inserts[wake_context][i]];
          if (entry.outcome != PENDING || entry.key[51:20] != key[51:20] || whole_key && entry.key != key) continue;
          if (refusal && key_inserts[entry.key][0] == entry.id) continue;
          return entry.id;
        end
      end
      return insert_by_context[wake_context];
    endfunction

    function insert_record waiting_insert(bit [63:0] wake_context, bit [31:0] call_id, string kind);
      insert_record entry;
      if (!insert_by_context.exists(wake_context)) begin
        fail($sformatf("%s completion with wake context 0x%016h that no accepted insert carries", kind, wake_context));
        return null;
      end
      entry = inserts[insert_of_context(wake_context, {call_id, 20'd0}, 0, kind == "refused")];
      if (entry.outcome != PENDING) begin
        fail($sformatf("second completion (%s) for the entry with context 0x%016h, %s, inserted in cycle %0d",
                       kind, wake_context, key_text(entry.key), entry.cycle));
        return null;
      end
      return entry;
    endfunction

    function void finish_lookup(lookup_record request, lookup_outcome_t outcome, longint cycle, longint first_valid);
      request.outcome = outcome;
      request.outcome_cycle = cycle;
      request.first_valid_cycle = first_valid;
      pending_lookups_of_key[request.key]--;
    endfunction

    function void finish_insert(insert_record entry, insert_outcome_t outcome, longint cycle);
      entry.outcome = outcome;
      entry.outcome_cycle = cycle;
      if (entry.fatal) fatal_pending--;
      totals.insert_done++;
    endfunction

    function void matched_completion(bit [63:0] wake_context, bit [31:0] call_id, bit [29:0] tag, longint cycle,
                                     longint first_valid);
      lookup_record request = waiting_lookup(tag, "matched");
      insert_record entry;
      if (request == null) return;
      if (!insert_by_context.exists(wake_context)) begin
        fail($sformatf("matched completion for tag 0x%08h (%s, cycle %0d) carries context 0x%016h of no insert",
                       tag, key_text(request.key), request.cycle, wake_context));
        finish_lookup(request, FOUND, cycle, first_valid);
        return;
      end
      entry = inserts[insert_of_context(wake_context, request.key, 1, 0)];
      if (entry.key != request.key) begin
        fail($sformatf("matched completion for tag 0x%08h (%s) carries context 0x%016h of %s",
                       tag, key_text(request.key), wake_context, key_text(entry.key)));
      end
      if (call_id != request.key[51:20]) begin
        fail($sformatf("matched completion for tag 0x%08h: call ID expected 0x%08h, seen 0x%08h",
                       tag, request.key[51:20], call_id));
      end
      if (request.expectation == EXPECT_UNMATCHED) begin
        fail($sformatf("lookup with tag 0x%08h (%s, cycle %0d) matched, expected unmatched",
                       tag, key_text(request.key), request.cycle));
      end
      finish_lookup(request, FOUND, cycle, first_valid);
      if (entry.outcome != PENDING) begin
        fail($sformatf("entry with context 0x%016h (%s) matched by tag 0x%08h after its completion in cycle %0d",
                       wake_context, key_text(entry.key), tag, entry.outcome_cycle));
        return;
      end
      request.insert_id = entry.id;
      entry.lookup_id = request.id;
      finish_insert(entry, MATCHED, cycle);
    endfunction

    function void unmatched_completion(bit [63:0] wake_context, bit [31:0] call_id, bit [29:0] tag, longint cycle,
                                       longint first_valid);
      lookup_record request = waiting_lookup(tag, "unmatched");
      if (request == null) return;
      if (wake_context != {44'd0, request.key[19:0]}) begin
        fail($sformatf("unmatched completion for tag 0x%08h: wake context expected 0x%016h, seen 0x%016h",
                       tag, {44'd0, request.key[19:0]}, wake_context));
      end
      if (call_id != request.key[51:20]) begin
        fail($sformatf("unmatched completion for tag 0x%08h: call ID expected 0x%08h, seen 0x%08h",
                       tag, request.key[51:20], call_id));
      end
      if (request.expectation == EXPECT_MATCHED) begin
        fail($sformatf("lookup with tag 0x%08h (%s, cycle %0d) unmatched, expected matched",
                       tag, key_text(request.key), request.cycle));
      end
      finish_lookup(request, NOT_FOUND, cycle, first_valid);
    endfunction

    function void refusal_completion(bit [63:0] wake_context, bit [31:0] call_id, longint cycle);
      insert_record entry = waiting_insert(wake_context, call_id, "refused");
      if (entry == null) return;
      if (call_id != entry.key[51:20]) begin
        fail($sformatf("refusal of context 0x%016h: call ID expected 0x%08h, seen 0x%08h",
                       wake_context, entry.key[51:20], call_id));
      end
      finish_insert(entry, REFUSED, cycle);
      totals.refused++;
    endfunction

    function void timed_out_completion(bit [63:0] wake_context, bit [31:0] call_id, bit [29:0] tag, longint cycle);
      insert_record entry = waiting_insert(wake_context, call_id, "timed-out");
      longint deadline_cycle;
      longint limit;
      if (entry == null) return;
      if (tag != 0) fail($sformatf("timed-out completion of context 0x%016h carries tag 0x%08h", wake_context, tag));
      if (call_id != entry.key[51:20]) begin
        fail($sformatf("timed-out completion of context 0x%016h: call ID expected 0x%08h, seen 0x%08h",
                       wake_context, entry.key[51:20], call_id));
      end
      if (entry.forbid_timeout) begin
        fail($sformatf("entry with context 0x%016h (%s) timed out, but its slot was written uncorrectable",
                       wake_context, key_text(entry.key)));
      end
      deadline_cycle = tick_cycle(deadline_low(entry));
      limit = timeout_limit(entry);
      if (limit < longint'(1) << 60) window_checked++;
      else window_waived++;
      if (deadline_cycle < 0 || cycle <= deadline_cycle) begin
        fail($sformatf("early timeout of context 0x%016h (%s): accepted in cycle %0d at tick %0d, class %0d ticks, deadline tick %0d, tick count now %0d",
                       wake_context, key_text(entry.key), entry.cycle, entry.base_low, entry.class_value,
                       deadline_low(entry), ticks_at(cycle)));
      end else if (cycle > limit) begin
        fail($sformatf("late timeout of context 0x%016h (%s): deadline tick %0d reached in cycle %0d, completion in cycle %0d",
                       wake_context, key_text(entry.key), deadline_high(entry),
                       tick_cycle(deadline_high(entry)), cycle));
      end
      finish_insert(entry, TIMED_OUT, cycle);
    endfunction

    // Latest cycle for a timed-out completion; unbounded while its deadline tick is still ahead
    function longint timeout_limit(insert_record entry);
      longint high = deadline_high(entry);
      longint deadline_cycle = tick_cycle(high);
      longint limit;
      if (current_cycle < entry.cycle + TICK_LAG || deadline_cycle < 0) return longint'(1) << 60;
      if (deadline_cycle < entry.cycle) deadline_cycle = entry.cycle;
      // Backpressure at any time since reset can leave the sweep behind, and the specification
      // bounds nothing then; the end of the test still checks that the timeout came
      if (stall_cycles > 0) return longint'(1) << 60;
      limit = deadline_cycle + TIMEOUT_WINDOW + crowd(entry) * CROWD_SLACK;

      // No bound either where the completion port was busy from a sweep before the deadline on
      if (busy_between(deadline_cycle - SWEEP_CYCLES, limit)) return longint'(1) << 60;
      return limit;
    endfunction

    function bit busy_between(longint first, longint last);
      if (busy_first >= 0 && current_cycle - busy_first >= BUSY_STRETCH && current_cycle >= first && busy_first <= last) return 1;
      for (int i = busy_stretches.size() - 1; i >= 0; i--) begin
        if (busy_stretches[i].last < first) break;
        if (busy_stretches[i].first <= last) return 1;
      end
      return 0;
    endfunction

    // Per cycle upkeep
    function void clock(longint cycle, bit completion_ready, bit completion_valid);
      current_cycle = cycle;
      if (completion_ready) ready_cycles++;
      else begin
        stall_cycles++;
        last_stall_cycle = cycle;
      end
      if (completion_valid) begin
        if (busy_first < 0) busy_first = cycle;
      end else if (busy_first >= 0) begin
        if (cycle - busy_first > longest_busy) longest_busy = cycle - busy_first;
        if (cycle - busy_first >= BUSY_STRETCH) busy_stretches.push_back('{busy_first, cycle - 1});
        busy_first = -1;
      end
      history[cycle % 16] = totals;
      if (cycle % 64 == 0) scan(cycle);
    endfunction

    function void scan(longint cycle);
      int kept[$];
      foreach (pending_lookup_ids[i]) begin
        lookup_record request = lookups[pending_lookup_ids[i]];
        if (request.outcome != WAITING) continue;
        kept.push_back(request.id);
        if (!request.reported_lost && ready_cycles - request.ready_at_accept > LOOKUP_LIMIT) begin
          request.reported_lost = 1;
          fail($sformatf("no completion for the lookup with tag 0x%08h (%s) accepted in cycle %0d",
                         request.tag, key_text(request.key), request.cycle));
        end
      end
      pending_lookup_ids = kept;
      kept.delete();
      foreach (pending_insert_ids[i]) begin
        insert_record entry = inserts[pending_insert_ids[i]];
        if (entry.outcome != PENDING) continue;
        kept.push_back(entry.id);
        if (entry.fatal || entry.reported_late) continue;
        if (pending_lookups_of_key.exists(entry.key) && pending_lookups_of_key[entry.key] > 0) continue;
        if (cycle > timeout_limit(entry)) begin
          entry.reported_late = 1;
          fail($sformatf("no completion for context 0x%016h (%s), inserted in cycle %0d, deadline tick %0d reached in cycle %0d",
                         entry.wake_context, key_text(entry.key), entry.cycle, deadline_high(entry),
                         tick_cycle(deadline_high(entry))));
        end
      end
      pending_insert_ids = kept;
    endfunction

    function int pending_lookups();
      int count = 0;
      foreach (pending_lookup_ids[i]) if (lookups[pending_lookup_ids[i]].outcome == WAITING) count++;
      return count;
    endfunction

    function int live_entries();
      int count = 0;
      foreach (pending_insert_ids[i]) if (inserts[pending_insert_ids[i]].outcome == PENDING) count++;
      return count;
    endfunction

    // Entries whose deadline has been reached but whose completion has not been seen
    function int due_entries(longint cycle);
      int count = 0;
      foreach (pending_insert_ids[i]) begin
        insert_record entry = inserts[pending_insert_ids[i]];
        if (entry.outcome == PENDING && !entry.fatal && deadline_reached(entry, cycle + 64)) count++;
      end
      return count;
    endfunction

    // Nothing can change the design's state or counters by itself soon
    function bit quiet(longint cycle);
      return pending_lookups() == 0 && cycle - last_request_cycle >= 256 && cycle - last_stall_cycle >= 256 &&
             due_entries(cycle) == 0;
    endfunction

    // Configuration
    function bit live_for_sure(longint cycle);
      foreach (pending_insert_ids[i]) begin
        insert_record entry = inserts[pending_insert_ids[i]];
        if (entry.outcome != PENDING || entry.fatal) continue;
        if (pending_lookups_of_key.exists(entry.key) && pending_lookups_of_key[entry.key] > 0) continue;
        if (key_inserts[entry.key].size() > 1) continue;
        if (deadline_reached(entry, cycle + 4096)) continue;
        return 1;
      end
      return 0;
    endfunction

    function void config_write(bit [31:0] address, bit [63:0] value, longint cycle);
      case (address)
        REG_SEED_A, REG_SEED_B: begin
          if (live_entries() == 0) begin
            if (address == REG_SEED_A) seed_a = value;
            else seed_b = value;
            seed_refused_flag = 0;
          end else if (live_for_sure(cycle)) begin
            seed_refused_flag = 1;
            seed_refusals++;
          end else begin
            seeds_known = 0;
            note("seed write while entries are leaving; seeds, STATUS.seed_refused and SEED_REFUSED are unchecked until reset");
          end
        end
        REG_ECC_INJECT: ecc_mask = value;
        default: begin
          if (address >= REG_CLASS && address < REG_CLASS + 8) class_value[address - REG_CLASS] = value[12:0];
        end
      endcase
    endfunction

    function void config_read(bit [31:0] address, longint cycle);
      pending_read_t read;
      read.address = address;
      read.cycle = cycle;
      read.exact = 1;
      read.value = 0;
      read.early = history[(cycle - 8) % 16];
      if (cycle - 8 < reset_cycle) read.early = '{default: 0};
      read.accepted = totals;
      read.quiet = quiet(cycle);
      case (address)
        REG_ID: read.value = ID_VALUE;
        REG_SEED_A: begin
          read.value = seed_a;
          read.exact = seeds_known;
        end
        REG_SEED_B: begin
          read.value = seed_b;
          read.exact = seeds_known;
        end
        REG_ECC_INJECT: read.value = ecc_mask;
        REG_SEED_REFUSED: begin
          read.value = seed_refusals;
          read.exact = seeds_known;
        end
        REG_BAD_OPCODE: read.value = bad_opcodes;
        REG_STATUS: begin
          read.value = {62'd0, 1'b1, seed_refused_flag};
          read.exact = 0;
        end
        REG_TICK, REG_INSERTS, REG_LOOKUPS, REG_MATCHED, REG_UNMATCHED, REG_TIMED_OUT, REG_DUPLICATE,
        REG_ECC_CORRECTED, REG_ECC_FATAL, REG_MOVES: read.exact = 0;
        default: begin
          if (address >= REG_CLASS && address < REG_CLASS + 8) read.value = {51'd0, class_value[address - REG_CLASS]};
        end
      endcase
      pending_reads.push_back(read);
    endfunction

    function void check_range(string name, bit [63:0] value, longint low, longint high);
      if (value[63:32] != 0 || longint'(value) < low || longint'(value) > high) begin
        if (low == high) fail($sformatf("%s read 0x%0h, expected %0d", name, value, low));
        else fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
      end
    endfunction

    function void check_counter(string name, bit [31:0] address, bit [63:0] value, longint low, longint high);
      check_range(name, value, low, high);
      if (last_counter.exists(address) && longint'(value) < last_counter[address]) begin
        fail($sformatf("%s went back from %0d to %0d", name, last_counter[address], value));
      end
      last_counter[address] = value;
    endfunction

    function void config_reply(bit [63:0] value, bit [31:0] address, bit [29:0] tag, longint cycle);
      pending_read_t read;
      int index = -1;
      bit exact;
      foreach (pending_reads[i]) begin
        if (pending_reads[i].address == address) begin
          index = i;
          break;
        end
      end
      if (tag != 0) fail($sformatf("configuration reply for address 0x%0h carries tag 0x%08h", address, tag));
      if (index < 0) begin
        fail($sformatf("configuration reply for address 0x%0h (value 0x%016h) with no read outstanding", address, value));
        return;
      end
      if (index != 0) begin
        fail($sformatf("configuration reply for address 0x%0h overtook an earlier read of 0x%0h",
                       address, pending_reads[0].address));
      end
      read = pending_reads[index];
      pending_reads.delete(index);
      read_value[address] = value;
      reads_done++;
      exact = read.quiet && quiet(cycle);
      if (exact) exact_reads++;
      case (address)
        REG_STATUS: check_status(read, value, exact);
        REG_TICK: begin
          longint low = ticks_at(read.cycle - TICK_LAG);
          longint high = ticks_at(cycle);
          bit found = 0;
          for (longint count = low; count <= high; count++) if (value == 64'(count % 16384)) found = 1;
          if (!found) fail($sformatf("TICK read %0d, expected the tick count %0d to %0d", value, low, high));
        end
        REG_INSERTS: check_counter("INSERTS", address, value, exact ? totals.inserts : read.early.inserts, totals.inserts);
        REG_LOOKUPS: check_counter("LOOKUPS", address, value, exact ? totals.lookups : read.early.lookups, totals.lookups);
        REG_MATCHED: check_counter("MATCHED", address, value, exact ? totals.matched : read.early.matched, totals.matched);
        REG_UNMATCHED: check_counter("UNMATCHED", address, value, exact ? totals.unmatched : read.early.unmatched,
                                     totals.unmatched);
        REG_TIMED_OUT: check_counter("TIMED_OUT", address, value, exact ? totals.timed_out : read.early.timed_out,
                                     totals.timed_out);
        REG_DUPLICATE: check_counter("DUPLICATE", address, value, exact ? totals.refused : read.early.refused,
                                     exact ? totals.refused : totals.refused + live_entries());
        REG_ECC_CORRECTED, REG_ECC_FATAL: begin
          string name = (address == REG_ECC_FATAL) ? "ECC_FATAL" : "ECC_CORRECTED";
          if (!ecc_injected) check_counter(name, address, value, 0, 0);
          else check_counter(name, address, value, 0, 64'hffff_ffff);
        end
        REG_MOVES: check_counter("MOVES", address, value, 0, (totals.inserts == 0) ? 0 : 64'hffff_ffff);
        default: begin
          if (read.exact && value != read.value) begin
            fail($sformatf("register 0x%0h read 0x%016h, expected 0x%016h", address, value, read.value));
          end
          if (address == REG_SEED_REFUSED && read.exact) last_counter[address] = value;
        end
      endcase
    endfunction

    function void check_status(pending_read_t read, bit [63:0] value, bit exact);
      longint live = value[29:16];
      longint low;
      longint high;
      if (value[1] != 1) fail("STATUS.ready read 0 after the ready outputs rose");
      if (seeds_known && value[0] != read.value[0]) begin
        fail($sformatf("STATUS.seed_refused read %0d, expected %0d", value[0], read.value[0]));
      end
      if (value[63:30] != 0 || value[15:2] != 0) fail($sformatf("STATUS unused bits read 0x%016h", value));
      if (exact) begin
        high = live_entries();
        low = high - fatal_pending;
      end else begin
        low = read.accepted.inserts - totals.insert_done - REMOVAL_SLACK - fatal_pending;
        high = totals.inserts - read.early.insert_done;
      end
      if (low < 0) low = 0;
      if (live < low || live > high) begin
        fail($sformatf("STATUS live entries read %0d, expected %0d to %0d", live, low, high));
      end
    endfunction

    // Rules that need every outcome of a key

    // Cycle of the earliest tick that can be the entry's deadline, -1 while it is still ahead
    function longint deadline_tick_cycle(insert_record entry);
      return tick_cycle(deadline_low(entry));
    endfunction

    // The lookup that consumed the entry was accepted, or its deadline tick came
    function longint ending_cycle(insert_record entry);
      if (entry.outcome == MATCHED) return lookups[entry.lookup_id].cycle;
      if (entry.outcome == TIMED_OUT) return deadline_tick_cycle(entry);
      return -1;
    endfunction

    // A refused insert can still be taken by a lookup until its refusal is transferred
    function bit maybe_live(insert_record entry, longint cycle);
      if (entry.cycle >= cycle) return 0;
      if (entry.outcome == MATCHED) return lookups[entry.lookup_id].cycle >= cycle;
      if (entry.outcome == TIMED_OUT || entry.outcome == REFUSED) return entry.outcome_cycle >= cycle;
      return 1;
    endfunction

    // Live in that cycle whatever the design decides: its ending event comes later
    function bit surely_live(insert_record entry, longint cycle);
      longint deadline_cycle;
      if (entry.cycle >= cycle || entry.outcome == REFUSED || entry.fatal) return 0;
      if (entry.outcome == MATCHED) return lookups[entry.lookup_id].cycle > cycle;
      deadline_cycle = deadline_tick_cycle(entry);
      return deadline_cycle < 0 || deadline_cycle > cycle;
    endfunction

    // A repeat is never found while an earlier entry of its key may still be live, and until
    // its refusal is transferred it may still be taken instead of that entry
    function bit shadowed(insert_record entry, longint cycle);
      foreach (key_inserts[entry.key][i]) begin
        insert_record earlier = inserts[key_inserts[entry.key][i]];
        if (earlier.cycle < entry.cycle && maybe_live(earlier, entry.cycle) && maybe_live(earlier, cycle)) return 1;
      end
      return 0;
    endfunction

    // At a reset, an entry still pending may have been consumed by an earlier lookup of its key
    // whose matched completion the reset dropped. That lookup counts from the insert's own cycle on,
    // where the order of the two is free.
    function bit taken_before_reset(insert_record entry, lookup_record request);
      if (entry.outcome != PENDING) return 0;
      foreach (key_lookups[entry.key][i]) begin
        lookup_record earlier = lookups[key_lookups[entry.key][i]];
        if (earlier.outcome == WAITING && earlier.cycle >= entry.cycle && earlier.cycle < request.cycle) return 1;
      end
      return 0;
    endfunction

    // An unmatched lookup missed this entry, which it had to find
    function bit findable(insert_record entry, lookup_record request, bit at_reset);
      longint deadline_cycle;
      if (entry.cycle >= request.cycle || entry.outcome == REFUSED || entry.fatal) return 0;
      if (entry.outcome == MATCHED && lookups[entry.lookup_id].cycle < request.cycle) return 0;
      if (entry.outcome == TIMED_OUT && entry.outcome_cycle < request.cycle) return 0;
      if (shadowed(entry, request.cycle)) return 0;
      if (at_reset && taken_before_reset(entry, request)) return 0;

      // A later lookup found it, so it did not time out
      if (entry.outcome == MATCHED) return 1;

      // Its deadline tick came before this lookup's completion, and it timed out instead
      deadline_cycle = deadline_tick_cycle(entry);
      if (deadline_cycle >= 0 && deadline_cycle < request.outcome_cycle) return 0;
      return 1;
    endfunction

    // A repeat that was not refused took the place of its refusal (a lookup matched it), or was
    // placed after the earlier entry had ended. A placed repeat never lives beside that entry.
    function void check_placed_repeat(insert_record entry, insert_record earlier, bit at_reset);
      longint earlier_end = ending_cycle(earlier);
      if (entry.outcome == MATCHED || at_reset && entry.outcome == PENDING) return;
      if (earlier_end < 0) begin
        fail($sformatf("insert of cycle %0d (%s, context 0x%016h) repeats the live entry of cycle %0d but was not refused; it ended %s, and that entry is %s",
                       entry.cycle, key_text(entry.key), entry.wake_context, earlier.cycle, entry.outcome.name(),
                       earlier.outcome.name()));
      end else if (entry.outcome == TIMED_OUT && earlier_end >= entry.outcome_cycle) begin
        fail($sformatf("insert of cycle %0d (%s, context 0x%016h) repeats the live entry of cycle %0d and timed out in cycle %0d, before that entry ended (%s, cycle %0d)",
                       entry.cycle, key_text(entry.key), entry.wake_context, earlier.cycle, entry.outcome_cycle,
                       earlier.outcome.name(), earlier_end));
      end
    endfunction

    // At a reset, refusals still on their way are dropped with everything else
    function void check_key(bit [51:0] key, bit at_reset);
      int insert_ids[$];
      int lookup_ids[$];
      if (key_inserts.exists(key)) insert_ids = key_inserts[key];
      if (key_lookups.exists(key)) lookup_ids = key_lookups[key];

      // Lookups
      foreach (lookup_ids[i]) begin
        lookup_record request = lookups[lookup_ids[i]];
        if (request.outcome == FOUND && request.insert_id >= 0) begin
          insert_record entry = inserts[request.insert_id];
          if (entry.cycle > request.cycle) begin
            fail($sformatf("lookup with tag 0x%08h in cycle %0d matched the insert of cycle %0d, accepted after it",
                           request.tag, request.cycle, entry.cycle));
          end
        end
        if (request.outcome == NOT_FOUND) begin
          foreach (insert_ids[j]) begin
            insert_record entry = inserts[insert_ids[j]];
            if (findable(entry, request, at_reset)) begin
              fail($sformatf("lookup with tag 0x%08h (%s) in cycle %0d unmatched in cycle %0d, but the insert of cycle %0d (context 0x%016h, deadline tick in cycle %0d) was live; it ended %s in cycle %0d",
                             request.tag, key_text(key), request.cycle, request.outcome_cycle, entry.cycle,
                             entry.wake_context, deadline_tick_cycle(entry), entry.outcome.name(), entry.outcome_cycle));
            end
          end
        end
      end

      // Inserts of a key that was already live
      foreach (insert_ids[i]) begin
        insert_record entry = inserts[insert_ids[i]];
        bit maybe = 0;
        foreach (insert_ids[j]) begin
          if (j == i) continue;
          if (maybe_live(inserts[insert_ids[j]], entry.cycle)) maybe = 1;
          if (entry.outcome != REFUSED && surely_live(inserts[insert_ids[j]], entry.cycle)) begin
            check_placed_repeat(entry, inserts[insert_ids[j]], at_reset);
          end
        end
        if (entry.outcome == REFUSED && !maybe) begin
          fail($sformatf("insert of cycle %0d (%s, context 0x%016h) refused, but no entry of its key was live",
                         entry.cycle, key_text(key), entry.wake_context));
        end
      end
    endfunction

    function void check_all_keys(bit at_reset);
      foreach (key_inserts[key]) check_key(key, at_reset);
      foreach (key_lookups[key]) if (!key_inserts.exists(key)) check_key(key, at_reset);
    endfunction

    // End of a test, after the bench has drained
    function void finish(longint cycle);
      current_cycle = cycle;
      judged = 1;
      scan(cycle);
      $display("timeouts since the last reset: %0d held to the window, %0d not bounded (backpressure or a busy completion port); longest run of completions offered: %0d cycles",
               window_checked, window_waived, longest_busy);
      foreach (pending_lookup_ids[i]) begin
        lookup_record request = lookups[pending_lookup_ids[i]];
        if (request.outcome == WAITING && !request.reported_lost) begin
          fail($sformatf("no completion for the lookup with tag 0x%08h (%s) accepted in cycle %0d",
                         request.tag, key_text(request.key), request.cycle));
        end
      end
      foreach (pending_insert_ids[i]) begin
        insert_record entry = inserts[pending_insert_ids[i]];
        longint deadline_cycle = tick_cycle(deadline_high(entry));
        if (entry.outcome != PENDING || entry.fatal || entry.reported_late || deadline_cycle < 0) continue;
        if (deadline_cycle < entry.cycle) deadline_cycle = entry.cycle;
        if (cycle - deadline_cycle > TIMEOUT_WINDOW) begin
          fail($sformatf("no completion for context 0x%016h (%s), inserted in cycle %0d, deadline tick reached in cycle %0d",
                         entry.wake_context, key_text(entry.key), entry.cycle, deadline_cycle));
        end
      end
      foreach (pending_reads[i]) begin
        fail($sformatf("no reply for the configuration read of 0x%0h accepted in cycle %0d",
                       pending_reads[i].address, pending_reads[i].cycle));
      end
      check_all_keys(0);
    endfunction

  endclass

endpackage
