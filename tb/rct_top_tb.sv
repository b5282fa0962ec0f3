// Top-level testbench of rct_top

module rct_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rct_model_pkg::*;

  localparam int RESET_LENGTH = 16;
  // Outputs may keep their old values while the reset runs down its pipeline (six stages), except
  // in tests that lower reset_grace to hold the ports to the interface.
  localparam int RESET_GRACE = 7;
  localparam int WORKLOAD_ENTRIES = 7373;
  localparam int WORKLOAD_CYCLES = 4000;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_STRETCHES, READY_MANUAL} ready_mode_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ins_valid = 1'b0;
  wire ins_ready;
  logic [127:0] ins_data = '0;
  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [95:0] lkp_data = '0;
  wire cpl_valid;
  logic cpl_ready = 1'b1;
  wire [127:0] cpl_data;
  logic tick = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  rct_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_data(ins_data),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_data(lkp_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .tick(tick),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rct_model model;
  rct_random random;
  rct_hash hash;
  string test_name;
  real period_ns;
  longint cycle = 0;
  longint test_start = 0;
  longint watchdog_limit = 200000;
  bit trace = 0;
  int slots_per_bucket = 4;

  // Driver queues
  bit [127:0] insert_queue[$];
  bit [95:0] lookup_queue[$];
  int queued_reads = 0;
  typedef struct {
    longint due;
    bit [95:0] packet;
  } timed_lookup_t;
  bit [95:0] follow_queue[$];
  timed_lookup_t timed_lookups[$];
  timed_lookup_t lookup_after_insert[bit [63:0]][$];
  bit [127:0] insert_after_completion[bit [63:0]];
  bit [63:0] context_sequence = 0;
  bit [29:0] tag_sequence = 0;
  bit used_keys[bit [51:0]];

  // Traffic generator
  bit generate_traffic = 0;
  bit insert_half_rate = 0;
  real insert_credit = 0.0;
  int insert_permille = 0;
  int lookup_permille = 0;
  int match_permille = 500;
  bit alternate_match = 0;
  bit next_lookup_matches = 0;
  bit match_recent = 0;
  int duplicate_permille = 0;
  int read_permille = 0;
  int write_permille = 0;
  bit [7:0] class_choices = 8'h80;
  bit pool_inserts = 0;
  bit [51:0] live_pool[$];

  // Completion ready
  ready_mode_t ready_mode = READY_HIGH;
  int ready_permille = 1000;
  int ready_hold = 0;
  int low_stretch_min = 1;
  int low_stretch_max = 1;
  int high_stretch_min = 1;
  int high_stretch_max = 1;
  bit manual_ready = 1'b1;

  // Ticks
  bit ticks_on = 0;
  int tick_spacing_min = 16;
  int tick_spacing_max = 16;
  longint next_tick = 0;
  longint last_tick = -100;

  // Reset and initialization
  bit in_reset = 0;
  longint reset_start = 0;
  longint release_cycle = 0;
  bit ins_ready_seen = 0;
  bit lkp_ready_seen = 0;
  bit ready_seen = 0;
  longint ins_ready_cycle = 0;
  longint lkp_ready_cycle = 0;
  int ready_limit = 1100;
  bit reset_output_reported = 0;
  bit reset_transfer_reported = 0;
  int reset_grace = RESET_GRACE;
  bit ready_late_reported = 0;

  // Completion monitor
  bit completion_held = 0;
  bit [127:0] held_data;
  longint first_valid_cycle = 0;

  // Totals at the ports
  longint accepted_inserts = 0;
  longint accepted_lookups = 0;
  longint lkp_ready_low_cycles = 0;
  longint ins_ready_low_cycles = 0;

  // Measured window of the workload, for probes compiled in beside the bench
  bit window_open = 0;
  event window_report;
  event hold_report;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Drivers and monitors, once a cycle
  bit insert_taken;
  bit lookup_taken;

  always @(posedge clk) begin
    insert_taken = rst_n && ins_valid && ins_ready === 1'b1;
    lookup_taken = rst_n && lkp_valid && lkp_ready === 1'b1;
    cycle++;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start = cycle;
        ready_seen = 0;
        reset_output_reported = 0;
        reset_transfer_reported = 0;
        model.reset(cycle);
        insert_queue.delete();
        lookup_queue.delete();
        follow_queue.delete();
        timed_lookups.delete();
        lookup_after_insert.delete();
        insert_after_completion.delete();
        live_pool.delete();
        queued_reads = 0;
        generate_traffic = 0;
        ticks_on = 0;
        completion_held = 0;
        ins_valid <= 1'b0;
        lkp_valid <= 1'b0;
      end
      if (cycle - reset_start >= reset_grace && !reset_output_reported &&
          (ins_ready !== 1'b0 || lkp_ready !== 1'b0 || cpl_valid !== 1'b0)) begin
        reset_output_reported = 1;
        model.fail($sformatf("in reset since cycle %0d: ins_ready %b, lkp_ready %b, cpl_valid %b in cycle %0d, expected all low",
                             reset_start, ins_ready, lkp_ready, cpl_valid, cycle));
      end
      if (cycle - reset_start >= reset_grace && !reset_transfer_reported &&
          (ins_valid && ins_ready === 1'b1 || lkp_valid && lkp_ready === 1'b1)) begin
        reset_transfer_reported = 1;
        model.fail($sformatf("in reset since cycle %0d: %0s offered in reset transferred in cycle %0d",
                             reset_start, (ins_valid && ins_ready === 1'b1) ? "insert" : "lookup", cycle));
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        ins_ready_seen = 0;
        lkp_ready_seen = 0;
        ready_seen = 0;
        ready_late_reported = 0;
      end

      // Initialization after reset
      if (!ready_seen) begin
        if (ins_ready === 1'b1 && !ins_ready_seen) begin
          ins_ready_seen = 1;
          ins_ready_cycle = cycle;
        end
        if (lkp_ready === 1'b1 && !lkp_ready_seen) begin
          lkp_ready_seen = 1;
          lkp_ready_cycle = cycle;
        end
        if (!ins_ready_seen && ins_ready !== 1'b0 || !lkp_ready_seen && lkp_ready !== 1'b0) begin
          model.fail($sformatf("ready unknown during initialization: ins_ready %b, lkp_ready %b", ins_ready, lkp_ready));
        end
        if (cpl_valid !== 1'b0) begin
          model.fail($sformatf("cpl_valid %b before initialization finished", cpl_valid));
        end
        if (ins_ready_seen && lkp_ready_seen) begin
          ready_seen = 1;
        end else if (cycle - release_cycle > ready_limit && !ready_late_reported) begin
          ready_late_reported = 1;
          model.fail($sformatf("ready outputs still low %0d cycles after reset ended", ready_limit));
        end
      end else if ($isunknown({ins_ready, lkp_ready, cpl_valid})) begin
        model.fail($sformatf("unknown output: ins_ready %b, lkp_ready %b, cpl_valid %b", ins_ready, lkp_ready, cpl_valid));
      end

      if (tick) begin
        if (trace) $display("cycle %0d: tick", cycle);
        model.tick(cycle);
        last_tick = cycle;
      end

      // Insert stream
      if (insert_taken) begin
        if (trace) $display("cycle %0d: insert 0x%032h", cycle, ins_data);
        model.insert_accepted(ins_data, cycle);
        case (ins_data[121:119])
          OPCODE_INSERT: begin
            accepted_inserts++;
            if (pool_inserts) live_pool.push_back(ins_data[51:0]);
            if (lookup_after_insert.exists(ins_data[115:52])) begin
              foreach (lookup_after_insert[ins_data[115:52]][i]) begin
                timed_lookup_t follower;
                follower = lookup_after_insert[ins_data[115:52]][i];
                follower.due += cycle - 1;
                timed_lookups.push_back(follower);
              end
              lookup_after_insert.delete(ins_data[115:52]);
            end
          end
          OPCODE_READ: queued_reads--;
          default: ;
        endcase
      end
      if (ins_ready !== 1'b1) ins_ready_low_cycles++;

      // Lookup stream
      if (lookup_taken) begin
        if (trace) $display("cycle %0d: lookup 0x%024h", cycle, lkp_data);
        accepted_lookups++;
        model.lookup_accepted(lkp_data, cycle);
      end
      if (lkp_ready !== 1'b1) lkp_ready_low_cycles++;

      // Completion stream
      if (completion_held && (cpl_valid !== 1'b1 || cpl_data !== held_data)) begin
        model.fail($sformatf("completion 0x%032h withdrawn or changed to 0x%032h (cpl_valid %b) before its transfer",
                             held_data, cpl_data, cpl_valid));
      end
      if (cpl_valid === 1'b1) begin
        if (!completion_held) first_valid_cycle = cycle;
        if ($isunknown(cpl_data)) model.fail($sformatf("cpl_data unknown with cpl_valid high: 0x%032h", cpl_data));
        if (cpl_ready) begin
          if (trace) $display("cycle %0d: completion 0x%032h", cycle, cpl_data);
          model.completion(cpl_data, cycle, first_valid_cycle);
          completion_held = 0;
          if (cpl_data[97:96] inside {STATUS_MATCHED, STATUS_TIMED_OUT} && insert_after_completion.exists(cpl_data[63:0])) begin
            insert_queue.push_front(insert_after_completion[cpl_data[63:0]]);
            insert_after_completion.delete(cpl_data[63:0]);
          end
        end else begin
          completion_held = 1;
          held_data = cpl_data;
        end
      end else begin
        completion_held = 0;
      end

      model.clock(cycle, cpl_ready, cpl_valid === 1'b1);
      if (cycle - test_start >= watchdog_limit) begin
        model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
        verdict();
      end
    end

    // Next insert
    if (insert_half_rate && generate_traffic) begin
      insert_credit += 0.5;
      if (insert_credit > 2.0) insert_credit = 2.0;
    end
    if ((!ins_valid || insert_taken) && !(in_reset && cycle == reset_start)) begin
      ins_valid <= 1'b0;
      if (insert_queue.size() > 0) begin
        ins_valid <= 1'b1;
        ins_data <= insert_queue.pop_front();
      end else if (generate_traffic && rst_n) begin
        if (insert_half_rate ? insert_credit >= 1.0 : random.chance(insert_permille)) begin
          if (insert_half_rate) insert_credit -= 1.0;
          ins_valid <= 1'b1;
          ins_data <= generated_insert();
        end
      end
    end

    // Next lookup, lookups that follow an insert first
    for (int i = 0; i < timed_lookups.size(); i++) begin
      if (timed_lookups[i].due <= cycle) begin
        follow_queue.push_back(timed_lookups[i].packet);
        timed_lookups.delete(i);
        i--;
      end
    end
    if ((!lkp_valid || lookup_taken) && !(in_reset && cycle == reset_start)) begin
      lkp_valid <= 1'b0;
      if (follow_queue.size() > 0) begin
        lkp_valid <= 1'b1;
        lkp_data <= follow_queue.pop_front();
      end else if (lookup_queue.size() > 0) begin
        lkp_valid <= 1'b1;
        lkp_data <= lookup_queue.pop_front();
      end else if (generate_traffic && rst_n && random.chance(lookup_permille)) begin
        lkp_valid <= 1'b1;
        lkp_data <= generated_lookup();
      end
    end

    // Next tick
    tick <= 1'b0;
    if (ticks_on && rst_n && cycle + 1 >= next_tick && cycle + 1 - last_tick >= tick_spacing_min) begin
      tick <= 1'b1;
      next_tick = cycle + 1 + random.range(tick_spacing_min, tick_spacing_max);
    end

    // Next completion ready
    case (ready_mode)
      READY_HIGH: cpl_ready <= 1'b1;
      READY_RANDOM: cpl_ready <= random.chance(ready_permille);
      READY_STRETCHES: begin
        if (ready_hold <= 0) begin
          cpl_ready <= !cpl_ready;
          ready_hold = cpl_ready ? random.range(low_stretch_min, low_stretch_max) :
                                   random.range(high_stretch_min, high_stretch_max);
        end
        ready_hold--;
      end
      default: cpl_ready <= manual_ready;
    endcase
  end

  // Keys of a few bucket pairs, for traffic that meets itself in one bank
  bit [51:0] hot_bases[$];
  bit [51:0] hot_basis[$];

  // The draws are made one by one, because simulators evaluate arguments in different orders
  function automatic bit [51:0] traffic_key();
    bit [51:0] key;
    int base;
    int number;
    if (hot_bases.size() == 0) return fresh_key();
    do begin
      base = random.below(hot_bases.size());
      number = random.range(1, 1 << 20);
      key = hash.member(hot_bases[base], hot_basis, number);
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  // Packets
  function automatic bit [51:0] fresh_key();
    bit [51:0] key;
    do key = random.next()[51:0]; while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic bit [63:0] next_context();
    context_sequence++;
    return (context_sequence * 64'h9e37_79b9_7f4a_7c15) ^ 64'h0f1e_2d3c_4b5a_6978;
  endfunction

  function automatic bit [29:0] next_tag();
    tag_sequence++;
    return tag_sequence * 30'h1b87_3593;
  endfunction

  function automatic bit [127:0] insert_packet(bit [51:0] key, bit [63:0] wake_context, int class_index, int opcode);
    bit [5:0] reserved = random.next()[5:0];
    return {reserved, 3'(opcode), 3'(class_index), wake_context, key};
  endfunction

  function automatic bit [95:0] lookup_packet(bit [51:0] key, bit [29:0] tag);
    bit [13:0] reserved = random.next()[13:0];
    return {reserved, tag, key};
  endfunction

  function automatic bit [63:0] insert(bit [51:0] key, int class_index);
    bit [63:0] wake_context = next_context();
    insert_queue.push_back(insert_packet(key, wake_context, class_index, OPCODE_INSERT));
    return wake_context;
  endfunction

  function automatic bit [29:0] lookup(bit [51:0] key, lookup_expectation_t expectation = EXPECT_ANY);
    bit [29:0] tag = next_tag();
    if (expectation != EXPECT_ANY) model.expect_by_tag[tag] = expectation;
    lookup_queue.push_back(lookup_packet(key, tag));
    return tag;
  endfunction

  // Unused fields of configuration packets carry random values, which must be ignored
  function automatic bit [127:0] config_packet(bit [31:0] address, bit [63:0] value, int opcode);
    bit [19:0] filler = random.next()[19:0];
    int class_index = random.below(8);
    return insert_packet({address, filler}, value, class_index, opcode);
  endfunction

  function automatic void write_register(bit [31:0] address, bit [63:0] value);
    insert_queue.push_back(config_packet(address, value, OPCODE_WRITE));
  endfunction

  function automatic void request_read(bit [31:0] address);
    bit [63:0] filler = random.next();
    queued_reads++;
    insert_queue.push_back(config_packet(address, filler, OPCODE_READ));
  endfunction

  function automatic int pick_class();
    int choice;
    do choice = random.below(8); while (!class_choices[choice]);
    return choice;
  endfunction

  function automatic bit [127:0] generated_insert();
    bit [31:0] readable[$] = '{REG_STATUS, REG_TICK, REG_INSERTS, REG_LOOKUPS, REG_MATCHED, REG_UNMATCHED,
                               REG_TIMED_OUT, REG_DUPLICATE, REG_MOVES, REG_CLASS + 1, REG_ECC_FATAL};
    bit [51:0] key;
    int class_index;
    if (random.chance(read_permille)) begin
      queued_reads++;
      return config_packet(readable[random.below(readable.size())], 0, OPCODE_READ);
    end
    if (random.chance(write_permille)) begin
      bit [31:0] address = REG_CLASS + 32'(random.below(4));
      return config_packet(address, 64'(random.range(1, 40)), OPCODE_WRITE);
    end
    if (live_pool.size() > 0 && random.chance(duplicate_permille)) key = live_pool[random.below(live_pool.size())];
    else key = traffic_key();
    class_index = pick_class();
    return insert_packet(key, next_context(), class_index, OPCODE_INSERT);
  endfunction

  function automatic bit [95:0] generated_lookup();
    bit matching = alternate_match ? next_lookup_matches : random.chance(match_permille);
    bit [51:0] key;
    next_lookup_matches = !next_lookup_matches;
    if (matching && live_pool.size() > 0) begin
      int index = match_recent ? live_pool.size() - 1 - random.below(16) : random.below(live_pool.size());
      if (index < 0) index = 0;
      key = live_pool[index];
      live_pool[index] = live_pool[live_pool.size() - 1];
      void'(live_pool.pop_back());
    end else begin
      key = traffic_key();
    end
    return lookup_packet(key, next_tag());
  endfunction

  // Keys that share buckets under the current seeds
  function automatic void keys_sharing(bit keep_a, bit keep_b, int count, ref bit [51:0] keys[$]);
    bit [51:0] basis[$];
    bit [51:0] base = fresh_key();
    hash.kernel(keep_a, keep_b, basis);
    keys.delete();
    keys.push_back(base);
    for (int number = 1; keys.size() < count; number++) begin
      bit [51:0] key = hash.member(base, basis, number);
      if (used_keys.exists(key)) continue;
      if (keep_a && hash.bucket(0, key) != hash.bucket(0, base) || keep_b && hash.bucket(1, key) != hash.bucket(1, base)) begin
        model.fail("bench: shared-bucket key does not share the bucket");
      end
      used_keys[key] = 1;
      keys.push_back(key);
    end
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One cycle of a wait that started in cycle start, which ends the run once it has taken longer
  // than the limit
  task automatic wait_or_give_up(longint start, int limit, string failure);
    wait_cycles(1);
    if (cycle - start > limit) begin
      model.fail(failure);
      verdict();
    end
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (!ready_seen || !rst_n) wait_or_give_up(start, 5000, "ready outputs never rose after reset");
  endtask

  function automatic bit drained();
    return insert_queue.size() == 0 && lookup_queue.size() == 0 && follow_queue.size() == 0 &&
           timed_lookups.size() == 0 && lookup_after_insert.size() == 0 && !ins_valid && !lkp_valid &&
           model.pending_lookups() == 0 && model.pending_reads.size() == 0;
  endfunction

  task automatic wait_drained(int limit = 20000);
    longint start = cycle;
    while (!drained()) begin
      wait_or_give_up(start, limit, $sformatf("requests still outstanding %0d cycles after the test stopped sending", limit));
    end
  endtask

  task automatic settle(int count);
    wait_drained();
    wait_cycles(count);
  endtask

  // Waits for every entry whose deadline has passed to time out
  task automatic wait_timeouts(int limit = 20000);
    longint start = cycle;
    while (model.due_entries(cycle) > 0 && cycle - start < limit) wait_cycles(16);
  endtask

  task automatic wait_lookup(bit [29:0] tag);
    longint start = cycle;
    while (!model.lookup_by_tag.exists(tag) || model.lookups[model.lookup_by_tag[tag]].outcome == WAITING) begin
      wait_or_give_up(start, 10000, $sformatf("lookup with tag 0x%08h got no completion", tag));
    end
  endtask

  task automatic read_register(bit [31:0] address, output bit [63:0] value);
    longint start = cycle;
    request_read(address);
    while (queued_reads > 0 || model.pending_reads.size() > 0) begin
      wait_or_give_up(start, 10000, $sformatf("no reply to the read of register 0x%0h", address));
    end
    value = model.read_value[address];
  endtask

  task automatic expect_register(bit [31:0] address, bit [63:0] expected, string what);
    bit [63:0] value;
    read_register(address, value);
    if (value != expected) model.fail($sformatf("%s: register 0x%0h read 0x%016h, expected 0x%016h", what, address, value, expected));
  endtask

  // Reads every counter at rest, where the model holds them to exact values
  task automatic read_counters();
    bit [63:0] value;
    settle(300);
    for (bit [31:0] address = REG_INSERTS; address <= REG_BAD_OPCODE; address++) request_read(address);
    request_read(REG_STATUS);
    request_read(REG_TICK);
    wait_drained();
  endtask

  task automatic reset_for(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic start_test();
    bit [63:0] id;
    reset_for(20);
    wait_ready();
    read_register(REG_ID, id);
    slots_per_bucket = (id[15:8] == 2) ? 2 : 4;
    ready_limit = (slots_per_bucket == 2) ? 1100 : 600;
    hash = new(slots_per_bucket, SEED_A_RESET, SEED_B_RESET);
    model.set_geometry(slots_per_bucket);
  endtask

  task automatic start_ticks(int spacing_min, int spacing_max);
    tick_spacing_min = spacing_min;
    tick_spacing_max = spacing_max;
    next_tick = cycle + spacing_min;
    ticks_on = 1;
  endtask

  // Completion ready low and high in turn, for random stretches of cycles within these bounds
  task automatic ready_in_stretches(int low_min, int low_max, int high_min, int high_max);
    ready_mode = READY_STRETCHES;
    low_stretch_min = low_min;
    low_stretch_max = low_max;
    high_stretch_min = high_min;
    high_stretch_max = high_max;
  endtask

  task automatic set_classes(int values[8]);
    for (int c = 0; c < 8; c++) write_register(REG_CLASS + c, 64'(values[c]));
    wait_drained();
  endtask

  function automatic int lookup_latency(bit [29:0] tag);
    lookup_record request = model.lookups[model.lookup_by_tag[tag]];
    return int'(request.first_valid_cycle - request.cycle);
  endfunction

  function automatic longint accept_cycle_of_lookup(bit [29:0] tag);
    if (!model.lookup_by_tag.exists(tag)) return -1;
    return model.lookups[model.lookup_by_tag[tag]].cycle;
  endfunction

  function automatic longint accept_cycle_of_insert(bit [63:0] wake_context);
    if (!model.insert_by_context.exists(wake_context)) return -1;
    return model.inserts[model.insert_by_context[wake_context]].cycle;
  endfunction

  // Fills a bucket pair of both tables and returns its keys
  task automatic fill_pair(int count, int class_index, ref bit [51:0] keys[$]);
    keys_sharing(1, 1, count, keys);
    foreach (keys[i]) void'(insert(keys[i], class_index));
  endtask

  // Workload: sustained throughput at 90% load
  task automatic test_workload();
    bit [63:0] moves_before;
    bit [63:0] moves_after;
    bit [63:0] status;
    longint inserts_before;
    longint lookups_before;
    longint window_inserts;
    longint window_lookups;
    longint fill_start;
    watchdog_limit = 200000;
    start_test();
    start_ticks(64, 64);

    pool_inserts = 1;
    fill_start = cycle;
    for (int i = 0; i < WORKLOAD_ENTRIES; i++) void'(insert(fresh_key(), 7));
    settle(1000);
    $display("fill: %0d entries in %0d cycles", WORKLOAD_ENTRIES, cycle - fill_start);
    read_register(REG_MOVES, moves_before);
    read_register(REG_STATUS, status);
    $display("load before the window: %0d live entries", status[29:16]);

    class_choices = 8'h80;
    lookup_permille = 1000;
    alternate_match = 1;
    insert_half_rate = 1;
    insert_credit = 0.5;
    generate_traffic = 1;
    wait_cycles(1);
    inserts_before = accepted_inserts;
    lookups_before = accepted_lookups;
    window_open = 1;
    wait_cycles(WORKLOAD_CYCLES);
    window_open = 0;
    window_inserts = accepted_inserts - inserts_before;
    window_lookups = accepted_lookups - lookups_before;
    generate_traffic = 0;
    insert_half_rate = 0;

    settle(1000);
    -> window_report;
    wait_cycles(1);
    read_register(REG_MOVES, moves_after);
    read_register(REG_STATUS, status);
    $display("FIGURE lookups_per_cycle %0.4f", real'(window_lookups) / WORKLOAD_CYCLES);
    $display("FIGURE inserts_per_cycle %0.4f", real'(window_inserts) / WORKLOAD_CYCLES);
    $display("FIGURE moves_per_insert %0.4f", (window_inserts == 0) ? 0.0 :
             real'(moves_after - moves_before) / real'(window_inserts));
    $display("FIGURE bank_occupancy %0.4f", real'(status[29:16]) / SLOTS);
    read_counters();
  endtask

  // Latency of single lookups with nothing else in flight
  int worst_latency[string];

  task automatic idle_lookup(bit [51:0] key, string kind, lookup_expectation_t expectation);
    bit [29:0] tag;
    int latency;
    settle(64);
    tag = lookup(key, expectation);
    wait_lookup(tag);
    latency = lookup_latency(tag);
    if (!worst_latency.exists(kind) || latency > worst_latency[kind]) worst_latency[kind] = latency;
  endtask

  task automatic test_latency();
    bit [51:0] keys[$];
    bit [51:0] basis[$];
    int worst = 0;
    watchdog_limit = 60000;
    start_test();

    // Unmatched
    for (int i = 0; i < 8; i++) idle_lookup(fresh_key(), "unmatched", EXPECT_UNMATCHED);

    // Matched in every tile
    for (int round = 0; round < 2; round++) begin
      for (int tile_index = 0; tile_index < 4; tile_index++) begin
        bit [51:0] anchor;
        bit [51:0] key;
        if (tile_index < 2) begin
          do key = fresh_key(); while (hash.tile(0, key) != tile_index);
          void'(insert(key, 7));
          idle_lookup(key, $sformatf("matched in tile %0d", tile_index), EXPECT_MATCHED);
        end else begin
          // An entry goes to table B when its table A bucket is the fuller one
          anchor = fresh_key();
          void'(insert(anchor, 7));
          settle(32);
          hash.kernel(1, 0, basis);
          for (int number = 1; ; number++) begin
            key = hash.member(anchor, basis, number * 7 + round);
            if (!used_keys.exists(key) && hash.tile(1, key) == tile_index &&
                hash.bucket(1, key) != hash.bucket(1, anchor)) break;
          end
          used_keys[key] = 1;
          void'(insert(key, 7));
          idle_lookup(key, $sformatf("matched in tile %0d", tile_index), EXPECT_MATCHED);
          idle_lookup(anchor, $sformatf("matched in tile %0d", hash.tile(0, anchor)), EXPECT_MATCHED);
        end
      end
    end

    // Insert still in flight
    for (int gap = 1; gap <= 8; gap++) begin
      bit [51:0] key = fresh_key();
      bit [29:0] tag;
      int latency;
      settle(64);
      void'(insert(key, 7));
      wait_cycles(gap);
      tag = lookup(key, EXPECT_MATCHED);
      wait_lookup(tag);
      latency = lookup_latency(tag);
      if (!worst_latency.exists("insert in flight") || latency > worst_latency["insert in flight"]) begin
        worst_latency["insert in flight"] = latency;
      end
    end

    // Entry parked in the stash after a full chain of moves
    fill_pair(2 * slots_per_bucket + 1, 7, keys);
    settle(3000);
    foreach (keys[i]) idle_lookup(keys[i], "matched after moves or in the stash", EXPECT_MATCHED);

    foreach (worst_latency[kind]) begin
      $display("idle lookup latency, %s: %0d cycles", kind, worst_latency[kind]);
      if (worst_latency[kind] > worst) worst = worst_latency[kind];
    end
    $display("FIGURE idle_lookup_latency_cycles %0d", worst);
    read_counters();
  endtask

  // Timeouts of every class
  task automatic test_timeouts();
    bit [51:0] keys[$];
    bit [63:0] value;
    longint checked_before;
    longint waived_before;
    watchdog_limit = 160000;
    start_test();
    set_classes('{0, 1, 2, 3, 5, 17, 64, 8191});
    start_ticks(16, 16);

    // Longest class at the fastest tick, armed first so it ends the run
    for (int i = 0; i < 4; i++) void'(insert(fresh_key(), 7));

    // Short classes at every phase of the sweep
    for (int i = 0; i < 160; i++) begin
      void'(insert(fresh_key(), i % 7));
      wait_cycles(random.range(3, 41));
    end

    // Arms at each cycle after a tick
    for (int offset = 0; offset < 16; offset++) begin
      while (cycle - last_tick != offset) wait_cycles(1);
      void'(insert(fresh_key(), 1 + offset % 3));
    end

    // Moved entries keep their deadlines: short residents displaced by long inserts,
    // long residents displaced by immediate ones, and residents already due when moved, which
    // expire as their new slots are armed. Each round uses the wheel rows of one bucket pair, so
    // many rounds reach every wheel SRAM from both tables.
    for (int round = 0; round < 24; round++) begin
      int resident_class = (round % 3 == 0) ? 5 : (round % 3 == 1) ? 6 : 1;
      int displacer_class = (round % 3 == 1) ? 0 : 7;
      keys_sharing(1, 1, 2 * slots_per_bucket + 2, keys);
      for (int i = 0; i < 2 * slots_per_bucket; i++) void'(insert(keys[i], resident_class));
      settle(random.range(0, 300));
      void'(insert(keys[2 * slots_per_bucket], displacer_class));
      void'(insert(keys[2 * slots_per_bucket + 1], displacer_class));
      settle(200);
    end

    // With the tick held for two sweeps, every class 0 arm is already due when it reaches the
    // wheel and must expire at once, in every wheel SRAM and in both tables. Table B takes the
    // entries of pairs whose table A bucket is full of long ones.
    ticks_on = 0;
    wait_cycles(2200);
    for (int round = 0; round < 24; round++) begin
      keys_sharing(1, 1, slots_per_bucket + 2, keys);
      for (int i = 0; i < slots_per_bucket; i++) void'(insert(keys[i], 7));
      settle(60);
      void'(insert(keys[slots_per_bucket], 0));
      void'(insert(keys[slots_per_bucket + 1], 0));
      void'(insert(fresh_key(), 0));
      settle(100);
      for (int i = 0; i < slots_per_bucket; i++) void'(lookup(keys[i], EXPECT_MATCHED));
    end
    settle(2200);
    start_ticks(16, 16);

    // Class 0 times out at once, also right after a sweep
    for (int i = 0; i < 20; i++) begin
      void'(insert(fresh_key(), 0));
      wait_cycles(random.range(1, 120));
    end

    // Sweep period under load: the table near 90%, inserts at the workload's rate with a quarter
    // of them in the 64-tick class, and lookups at 0.6 a cycle, so that lookups and timeouts
    // together stay below the completion port's one a cycle. Every timeout must still come within
    // the window. The long entries are looked up afterwards, so the first ones still end the run.
    pool_inserts = 1;
    for (int i = 0; i < WORKLOAD_ENTRIES; i++) void'(insert(fresh_key(), 7));
    write_register(REG_CLASS + 4, 8191);
    write_register(REG_CLASS + 5, 8191);
    settle(500);
    checked_before = model.window_checked;
    waived_before = model.window_waived;
    class_choices = 8'hf0;
    lookup_permille = 600;
    alternate_match = 1;
    insert_half_rate = 1;
    insert_credit = 0.5;
    generate_traffic = 1;
    wait_cycles(3000);
    generate_traffic = 0;
    insert_half_rate = 0;

    // Those lookups keep the completion port busy, which lifts the bound, so they wait until the
    // last 64-tick entry has had its window
    settle(64 * 16 + TIMEOUT_WINDOW);
    $display("cycle %0d, sweep period under load: %0d timeouts held to the window, %0d not bounded, longest run of completions offered %0d cycles",
             cycle, model.window_checked - checked_before, model.window_waived - waived_before, model.longest_busy);
    while (live_pool.size() > 0) void'(lookup(live_pool.pop_back()));
    pool_inserts = 0;
    write_register(REG_CLASS + 4, 5);
    write_register(REG_CLASS + 5, 17);
    settle(200);

    // Keep arming short classes while the longest class runs out
    while (model.live_entries() > 0 && cycle - test_start < watchdog_limit - 4000) begin
      if (model.ticks_at(cycle) < 8000) void'(insert(fresh_key(), random.range(1, 6)));
      wait_cycles(random.range(200, 2500));
    end
    wait_timeouts();
    read_register(REG_TICK, value);
    $display("tick count at the end: %0d", value);
    read_counters();
  endtask

  // Configuration registers
  task automatic test_config();
    bit [63:0] value;
    bit [63:0] written;
    bit [51:0] keys[$];
    bit [31:0] unused[$] = '{32'h04, 32'h05, 32'h06, 32'h07, 32'h12, 32'h1f, 32'h2b, 32'h2f, 32'h30, 32'h40,
                             32'h80, 32'h100, 32'h1000, 32'h8000_0000, 32'hffff_ffff};
    bit [63:0] moves;
    bit [51:0] key;
    watchdog_limit = 60000;
    start_test();

    // Reset values, unused addresses and read-only registers
    for (bit [31:0] address = 0; address < 32'h2c; address++) request_read(address);
    foreach (unused[i]) request_read(unused[i]);
    wait_drained();
    for (bit [31:0] address = 0; address < 32'h2c; address++) begin
      if (address == REG_SEED_A || address == REG_SEED_B || address == REG_ECC_INJECT ||
          address >= REG_CLASS && address < REG_CLASS + 8) continue;
      write_register(address, random.next());
      request_read(address);
    end
    foreach (unused[i]) begin
      write_register(unused[i], random.next());
      request_read(unused[i]);
    end
    wait_drained();

    // Read-write registers, written and read back in the next packet
    for (int round = 0; round < 3; round++) begin
      write_register(REG_SEED_A, random.next());
      request_read(REG_SEED_A);
      write_register(REG_SEED_B, random.next());
      request_read(REG_SEED_B);
      for (int c = 0; c < 8; c++) begin
        write_register(REG_CLASS + c, random.next());
        request_read(REG_CLASS + c);
      end
      write_register(REG_ECC_INJECT, random.next());
      request_read(REG_ECC_INJECT);
      write_register(REG_ECC_INJECT, 0);
      request_read(REG_ECC_INJECT);
    end
    request_read(REG_STATUS);
    wait_drained();

    // Seed writes are refused while entries are live
    write_register(REG_SEED_A, SEED_A_RESET);
    write_register(REG_SEED_B, SEED_B_RESET);
    set_classes('{16, 64, 256, 1024, 2048, 4096, 6144, 8191});
    hash = new(slots_per_bucket, SEED_A_RESET, SEED_B_RESET);
    for (int i = 0; i < 3; i++) keys.push_back(fresh_key());
    foreach (keys[i]) void'(insert(keys[i], 7));
    write_register(REG_SEED_A, 64'h0123_4567_89ab_cdef);
    request_read(REG_STATUS);
    request_read(REG_SEED_A);
    settle(100);
    write_register(REG_SEED_B, 64'hfedc_ba98_7654_3210);
    request_read(REG_SEED_B);
    request_read(REG_SEED_REFUSED);
    request_read(REG_STATUS);
    wait_drained();
    expect_register(REG_SEED_REFUSED, 2, "two seed writes with live entries");
    foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
    settle(300);

    // and taken once every entry is gone, before the next insert is hashed
    written = 64'h3c5a_9612_e7f0_d4b8;
    write_register(REG_SEED_A, written);
    write_register(REG_SEED_B, ~written);
    hash = new(slots_per_bucket, written, ~written);
    fill_pair(2 * slots_per_bucket + 1, 7, keys);
    request_read(REG_STATUS);
    settle(3000);
    expect_register(REG_SEED_A, written, "seed write with no live entry");
    read_register(REG_MOVES, moves);
    if (moves == 0) begin
      model.fail("keys that share both buckets under the new seeds caused no move, so the new seeds were not used");
    end
    foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
    settle(300);

    // Moves under two more pairs of seeds, each the complement of the other, so that the mover
    // hashes its victims with both values of every seed bit
    for (int round = 0; round < 2; round++) begin
      bit [63:0] seed_a = round ? ~64'h0123_4567_89ab_0123 : 64'h0123_4567_89ab_0123;
      bit [63:0] seed_b = round ? ~64'h9e37_79b9_7f4a_2c15 : 64'h9e37_79b9_7f4a_2c15;
      bit [51:0] moved[$];
      write_register(REG_SEED_A, seed_a);
      write_register(REG_SEED_B, seed_b);
      hash = new(slots_per_bucket, seed_a, seed_b);
      for (int pair = 0; pair < 4; pair++) begin
        fill_pair(2 * slots_per_bucket + 2, 7, keys);
        foreach (keys[i]) moved.push_back(keys[i]);
      end
      settle(3000);
      foreach (moved[i]) void'(lookup(moved[i], EXPECT_MATCHED));
      settle(300);
    end

    // Reserved opcodes give no completion and change nothing
    for (int opcode = 3; opcode < 8; opcode++) begin
      insert_queue.push_back(config_packet(REG_SEED_A, 64'h0123_0123_0123_0123, opcode));
      key = fresh_key();
      insert_queue.push_back(insert_packet(key, next_context(), 7, opcode));
    end
    request_read(REG_SEED_A);
    request_read(REG_BAD_OPCODE);
    settle(200);
    expect_register(REG_BAD_OPCODE, 10, "reserved opcodes");

    // A class write is taken by the next insert, earlier entries keep their deadlines
    start_ticks(16, 20);
    write_register(REG_CLASS + 1, 40);
    void'(insert(fresh_key(), 1));
    write_register(REG_CLASS + 1, 3);
    void'(insert(fresh_key(), 1));
    write_register(REG_CLASS + 1, 0);
    void'(insert(fresh_key(), 1));
    write_register(REG_CLASS + 1, 8191);
    void'(insert(fresh_key(), 1));
    request_read(REG_CLASS + 1);
    wait_drained();
    wait_cycles(1000);
    read_register(REG_TICK, value);
    $display("tick count: %0d", value);
    ticks_on = 0;
    wait_cycles(41 * 20 + 2200);
    wait_timeouts();
    read_counters();
  endtask

  // Error injection
  task automatic test_ecc();
    bit [63:0] value;
    bit [63:0] corrected;
    bit [63:0] fatal;
    bit [51:0] keys[$];
    bit [51:0] key;
    int positions[$] = '{0, 1, 2, 3, 22, 54, 55, 56, 57, 60, 63};
    watchdog_limit = 60000;
    start_test();
    set_classes('{4, 16, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 24);

    // One bit: corrected on every read, the entry behaves as before
    foreach (positions[i]) begin
      key = fresh_key();
      write_register(REG_ECC_INJECT, 64'd1 << positions[i]);
      request_read(REG_ECC_INJECT);
      void'(insert(key, 7));
      request_read(REG_ECC_INJECT);
      settle(60);
      read_register(REG_ECC_CORRECTED, corrected);
      void'(lookup(key, EXPECT_MATCHED));
      settle(40);
      read_register(REG_ECC_CORRECTED, value);
      if (value <= corrected) begin
        model.fail($sformatf("lookup of an entry with bit %0d flipped left ECC_CORRECTED at %0d", positions[i], value));
      end
    end

    // One bit in an entry that times out, and in one that is moved
    write_register(REG_ECC_INJECT, 64'd1 << 17);
    void'(insert(fresh_key(), 0));
    keys_sharing(1, 1, 2 * slots_per_bucket + 1, keys);
    write_register(REG_ECC_INJECT, 64'd1 << 40);
    foreach (keys[i]) void'(insert(keys[i], 7));
    settle(2500);
    foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
    settle(100);

    // Two bits: the entry is lost, with no completion, and its slot is reused
    read_register(REG_ECC_FATAL, fatal);
    keys_sharing(1, 1, 2 * slots_per_bucket, keys);
    write_register(REG_ECC_INJECT, 64'h0000_0000_0000_0030);
    void'(insert(keys[0], 7));
    settle(100);
    void'(lookup(keys[0], EXPECT_UNMATCHED));
    settle(60);
    read_register(REG_ECC_FATAL, value);
    if (value <= fatal) model.fail($sformatf("lookup of an entry with two bits flipped left ECC_FATAL at %0d", value));
    for (int i = 1; i < keys.size(); i++) void'(insert(keys[i], 7));
    void'(insert(keys[0], 7));
    settle(300);
    foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
    settle(100);

    // A lost entry never times out, and its expiry empties the slot, so a later read of the
    // bucket finds no error
    keys.delete();
    for (int i = 0; i < 3; i++) begin
      bit [63:0] wake_context = next_context();
      key = fresh_key();
      keys.push_back(key);
      model.silent_by_context[wake_context] = 1;
      write_register(REG_ECC_INJECT, (64'd1 << (63 - i)) | (64'd1 << (2 * i)));
      insert_queue.push_back(insert_packet(key, wake_context, 0, OPCODE_INSERT));
    end
    settle(4 * 24 + 2300);
    read_register(REG_ECC_FATAL, fatal);
    foreach (keys[i]) void'(lookup(key_sharing_a(keys[i]), EXPECT_UNMATCHED));
    settle(60);
    read_register(REG_ECC_FATAL, value);
    if (value != fatal) begin
      model.fail($sformatf("lookups in the buckets of three expired uncorrectable entries moved ECC_FATAL from %0d to %0d",
                           fatal, value));
    end

    // The mask goes with the next insert even if that insert is refused or consumed
    key = fresh_key();
    void'(insert(key, 7));
    settle(60);
    write_register(REG_ECC_INJECT, 64'h0000_0000_0000_0300);
    void'(insert(key, 7));
    void'(insert(fresh_key(), 7));
    request_read(REG_ECC_INJECT);
    settle(60);

    // A lookup right behind the insert may consume it before it is written; if it does,
    // no error may be counted, otherwise the entry is lost
    for (int gap = 1; gap <= 4; gap++) masked_insert_looked_up(gap, 0);
    wait_timeouts();

    // Two bits, and then one bit, in entries that table B holds, in each bank of both its tiles.
    // A key whose table A bucket is full goes to table B.
    for (int target = 0; target < 4; target++) begin
      bit [51:0] basis[$];
      bit [51:0] lost;
      bit [51:0] flipped;
      keys_sharing(1, 0, slots_per_bucket, keys);
      foreach (keys[i]) void'(insert(keys[i], 7));
      hash.kernel(1, 0, basis);
      do lost = hash.member(keys[0], basis, random.range(1, 1 << 20));
      while (used_keys.exists(lost) || bank_of(1, lost) != 2'(target));
      used_keys[lost] = 1;
      do flipped = hash.member(keys[0], basis, random.range(1, 1 << 20));
      while (used_keys.exists(flipped) || bank_of(1, flipped) != 2'(target) || hash.bucket(1, flipped) == hash.bucket(1, lost));
      used_keys[flipped] = 1;
      settle(60);

      injected_lookup(lost, 64'h0000_0000_0000_0006, EXPECT_UNMATCHED, REG_ECC_FATAL, "ECC_FATAL",
                      $sformatf("two bits flipped in bank %0d of table B", target));
      injected_lookup(flipped, 64'd1 << (5 + 13 * target), EXPECT_MATCHED, REG_ECC_CORRECTED, "ECC_CORRECTED",
                      $sformatf("one bit flipped in bank %0d of table B", target));
      foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
      settle(40);
    end
    for (int bank = 0; bank < 4; bank++) fatal_counts(2'(bank));
    read_counters();

    // Every single-bit position in every slot of both banks, from a fresh reset
    start_test();
    ecc_positions(0, 64);
    ecc_positions(1, 16);
    read_counters();
  endtask

  // An entry lost in an earlier step may still hold a slot of the bucket
  function automatic bit lost_entry_in(int table_index, bit [10:0] bucket);
    foreach (model.inserts[i]) begin
      insert_record entry = model.inserts[i];
      if (entry.fatal && entry.outcome == PENDING && hash.bucket(table_index, entry.key) == bucket) return 1;
    end
    return 0;
  endfunction

  // Two entries lost to uncorrectable errors in one table A bucket of the given bank, one in each
  // half of the bucket. A put takes the first empty slot, a lost one included, and clears a lost
  // slot in the half that it writes, so the second one goes to slot 1 while slot 3 holds the
  // first. A lookup of another key of the bucket must then add exactly 2 to ECC_FATAL, because
  // a bank reports the whole count of one read as one event. The lookup reads a table B bucket as
  // well, so both of its buckets are kept clear of the entries lost in earlier steps.
  task automatic fatal_counts(bit [1:0] bank);
    bit [51:0] basis[$];
    bit [51:0] keys[$];
    bit [51:0] base;
    bit [51:0] key;
    bit [63:0] count_before;
    bit [63:0] count_after;
    hash.kernel(1, 0, basis);
    do base = key_in_bank(0, bank); while (lost_entry_in(0, hash.bucket(0, base)));
    keys.push_back(base);
    while (keys.size() < 5) begin
      key = hash.member(base, basis, random.range(1, 1 << 20));
      if (used_keys.exists(key)) continue;
      used_keys[key] = 1;
      keys.push_back(key);
    end

    for (int i = 0; i < 3; i++) void'(insert(keys[i], 7));
    settle(40);
    write_register(REG_ECC_INJECT, 64'h0000_0000_0000_0060);
    void'(insert(keys[3], 7));
    settle(60);
    void'(lookup(keys[1], EXPECT_MATCHED));
    settle(40);
    write_register(REG_ECC_INJECT, 64'h0000_0000_0300_0000);
    void'(insert(keys[4], 7));
    settle(60);

    do key = key_sharing_a(base); while (lost_entry_in(1, hash.bucket(1, key)));
    read_register(REG_ECC_FATAL, count_before);
    void'(lookup(key, EXPECT_UNMATCHED));
    settle(40);
    read_register(REG_ECC_FATAL, count_after);
    if (count_after - count_before != 64'd2) begin
      model.fail($sformatf("a lookup in a bucket of bank %0d of table A with 2 slots lost to uncorrectable errors moved ECC_FATAL by %0d",
                           bank, count_after - count_before));
    end
    void'(lookup(keys[0], EXPECT_MATCHED));
    void'(lookup(keys[2], EXPECT_MATCHED));
    settle(40);
  endtask

  // An entry written with an error mask and then looked up, after which the error counter must have risen
  task automatic injected_lookup(bit [51:0] key, bit [63:0] mask, lookup_expectation_t expectation, bit [31:0] counter,
                                 string counter_name, string what);
    bit [63:0] count_before;
    bit [63:0] count_after;
    read_register(counter, count_before);
    write_register(REG_ECC_INJECT, mask);
    void'(insert(key, 7));
    settle(60);
    void'(lookup(key, expectation));
    settle(60);
    read_register(counter, count_after);
    if (count_after <= count_before) model.fail($sformatf("lookup of an entry with %s left %s at %0d", what, counter_name, count_after));
  endtask

  // An insert with an uncorrectable mask and a lookup of its key offered the given number of cycles
  // after the insert is queued, or after it transfers. A lookup that consumes the insert before it
  // is written must leave ECC_FATAL unchanged; an entry lost to the error has its slot reused.
  task automatic masked_insert_looked_up(int delay, bit after_transfer);
    bit [63:0] fatal_before;
    bit [63:0] fatal_after;
    bit [63:0] wake_context;
    bit [51:0] key;
    bit [29:0] tag;
    read_register(REG_ECC_FATAL, fatal_before);
    key = fresh_key();
    write_register(REG_ECC_INJECT, 64'h0000_0000_0000_0c00);
    wake_context = insert(key, 7);
    if (after_transfer) begin
      tag = lookup_behind(wake_context, key, EXPECT_ANY, delay);
    end else begin
      wait_cycles(delay);
      tag = lookup(key);
    end
    settle(100);
    read_register(REG_ECC_FATAL, fatal_after);
    if (model.lookups[model.lookup_by_tag[tag]].outcome == FOUND && fatal_after != fatal_before) begin
      model.fail($sformatf("insert of cycle %0d with an uncorrectable mask, consumed by the lookup of cycle %0d (offered %0d cycles after the insert %0s), moved ECC_FATAL from %0d to %0d",
                           accept_cycle_of_insert(wake_context), accept_cycle_of_lookup(tag), delay,
                           after_transfer ? "transferred" : "was queued", fatal_before, fatal_after));
    end
    if (model.lookups[model.lookup_by_tag[tag]].outcome == NOT_FOUND) reuse_lost_slot(key);
  endtask

  // A lost slot stays in error, and every read of its bucket counts it, until a put reuses it.
  // The lost entry went alone into an empty bucket pair, so a key of the same pair takes its slot.
  task automatic reuse_lost_slot(bit [51:0] lost_key);
    bit [51:0] basis[$];
    bit [51:0] key;
    hash.kernel(1, 1, basis);
    do key = hash.member(lost_key, basis, random.range(1, 1 << 20)); while (used_keys.exists(key));
    used_keys[key] = 1;
    void'(insert(key, 7));
    settle(60);
    void'(lookup(key, EXPECT_MATCHED));
    settle(40);
  endtask

  // A fresh key whose table A bucket is the given key's
  function automatic bit [51:0] key_sharing_a(bit [51:0] base);
    bit [51:0] basis[$];
    bit [51:0] key;
    hash.kernel(1, 0, basis);
    do key = hash.member(base, basis, random.range(1, 1 << 20)); while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  // Single-bit errors in the entries of full buckets of one table A tile, each slot at every
  // position of its group of buckets in each bank. Lookups go round the buckets four times, so
  // the first lookup of a row rewrites it before the other slot of the row is read again, in
  // either slot order. Each lookup counts the slots still in error in the buckets it reads.
  task automatic ecc_positions(int tile_bit, int groups);
    bit [51:0] basis[$];
    bit [51:0] keys[$];
    bit [51:0] base;
    bit [10:0] used_buckets[$];
    int order[4];
    int buckets;
    bit [63:0] corrected_before;
    bit [63:0] corrected_after;
    hash.kernel(1, 1, basis);
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < groups; group++) begin
        do base = key_in_bank(0, 2'(2 * tile_bit + bank));
        while (hash.bucket(0, base) inside {used_buckets});
        used_buckets.push_back(hash.bucket(0, base));
        keys.push_back(base);
        for (int slot = 1; slot < slots_per_bucket; slot++) begin
          bit [51:0] key;
          do key = hash.member(base, basis, random.range(1, 1 << 20)); while (used_keys.exists(key));
          used_keys[key] = 1;
          keys.push_back(key);
        end
      end
    end
    buckets = keys.size() / slots_per_bucket;

    for (int slot = 0; slot < slots_per_bucket; slot++) begin
      for (int index = 0; index < buckets; index++) begin
        int position = ((index % groups) * 64 / groups + slot * 64 / slots_per_bucket) % 64;
        write_register(REG_ECC_INJECT, 64'd1 << position);
        void'(insert(keys[index * slots_per_bucket + slot], 7));
      end
    end
    settle(200);

    // A bank passes on one event of each kind a cycle, so the lookups are spaced to keep up
    for (int pass = 0; pass < slots_per_bucket; pass++) begin
      read_register(REG_ECC_CORRECTED, corrected_before);
      for (int index = 0; index < buckets; index++) begin
        order = index[0] ? '{1, 0, 3, 2} : '{0, 1, 2, 3};
        void'(lookup(keys[index * slots_per_bucket + order[pass]], EXPECT_MATCHED));
        wait_cycles(slots_per_bucket + 1);
      end
      settle(100);
      read_register(REG_ECC_CORRECTED, corrected_after);
      if (corrected_after - corrected_before != 64'(buckets * (slots_per_bucket - pass))) begin
        model.fail($sformatf("ECC_CORRECTED rose by %0d over %0d lookups in buckets with %0d slots in error each, expected %0d",
                             corrected_after - corrected_before, buckets, slots_per_bucket - pass, buckets * (slots_per_bucket - pass)));
      end
    end
  endtask

  // Completion backpressure
  task automatic test_backpressure();
    bit [51:0] keys[$];
    bit [51:0] spilled[$];
    bit [51:0] anchors[$];
    longint low_before;
    longint start;
    watchdog_limit = 80000;
    start_test();
    set_classes('{2, 30, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 40);
    pool_inserts = 1;
    for (int i = 0; i < 600; i++) void'(insert(fresh_key(), (i % 4 == 0) ? 1 : 7));
    settle(100);

    // A long stall: lookups and then reads back up, each ready falls, and both recover
    lookup_permille = 900;
    match_permille = 600;
    generate_traffic = 1;
    ready_mode = READY_MANUAL;
    manual_ready = 0;
    low_before = lkp_ready_low_cycles;
    wait_cycles(1500);
    generate_traffic = 0;
    if (lkp_ready_low_cycles == low_before) model.fail("lkp_ready never fell during 1500 cycles without completion ready");
    low_before = ins_ready_low_cycles;
    for (int i = 0; i < 400; i++) request_read(REG_LOOKUPS);
    wait_cycles(1000);
    if (ins_ready_low_cycles == low_before) model.fail("ins_ready never fell with 400 reads waiting and no completion ready");
    manual_ready = 1;
    start = cycle;
    while (lkp_ready !== 1'b1) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        model.fail("lkp_ready did not recover within 2000 cycles of completion ready");
        break;
      end
    end
    wait_drained();

    // Random ready, then long random stretches, then a trickle
    insert_permille = 300;
    class_choices = 8'h83;
    generate_traffic = 1;
    ready_mode = READY_RANDOM;
    ready_permille = 500;
    wait_cycles(2000);
    ready_in_stretches(1, 400, 1, 60);
    wait_cycles(3000);
    ready_mode = READY_RANDOM;
    ready_permille = 100;
    wait_cycles(1000);
    generate_traffic = 0;
    wait_cycles(2);
    ready_mode = READY_HIGH;
    wait_drained();
    wait_timeouts();

    // A lookup just ahead of the insert of its key, with its probe held in a tile by backpressure.
    // About 76 matched lookups fill the completion path, and past about 88 the lookup waits in
    // front of the dispatcher instead (test insert_behind_lookup).
    pool_inserts = 0;
    for (int round = 0; round < 12; round++) lookup_ahead_of_insert(77 + round % 7, 2'(round % 4), (round / 2) % 4);

    // The same with entries that table B holds, so that both table B tiles fill their outputs.
    // Keys beyond the capacity of one table A bucket go to table B, again in every round while the
    // first ones stay in table A.
    spilled.delete();
    for (int group = 0; group < 4; group++) begin
      keys_sharing(1, 0, slots_per_bucket + 28, keys);
      for (int i = 0; i < slots_per_bucket; i++) void'(insert(keys[i], 7));
      for (int i = slots_per_bucket; i < keys.size(); i++) spilled.push_back(keys[i]);
      for (int i = 0; i < slots_per_bucket; i++) anchors.push_back(keys[i]);
    end
    for (int round = 0; round < 3; round++) begin
      settle(100);
      foreach (spilled[i]) void'(insert(spilled[i], 7));
      settle(200);
      ready_mode = READY_MANUAL;
      manual_ready = 0;
      foreach (spilled[i]) void'(lookup(spilled[i], EXPECT_MATCHED));
      wait_cycles(spilled.size() + 300);
      manual_ready = 1;
      ready_mode = READY_HIGH;
    end
    settle(100);
    foreach (anchors[i]) void'(lookup(anchors[i], EXPECT_MATCHED));
    settle(40);
    one_tile_under_backpressure(2);
    read_counters();
  endtask

  // Matched and unmatched lookups in both banks of one table B tile at full rate under random
  // completion ready, with the banks' shares of the probes uneven and changing. The tile's
  // completion queue then runs close to full, taking reservations from one bank in some cycles
  // and from both in others, and no completion may be lost or repeated.
  task automatic one_tile_under_backpressure(int tile_index);
    int permilles[4] = '{300, 450, 600, 750};
    bit [51:0] keys[$];
    bit [51:0] anchors[$];
    bit [51:0] spilled[2][$];
    bit [51:0] key;
    for (int group = 0; group < 12; group++) begin
      keys_sharing(1, 0, slots_per_bucket + 24, keys);
      for (int i = 0; i < slots_per_bucket; i++) anchors.push_back(keys[i]);
      for (int i = slots_per_bucket; i < keys.size(); i++) begin
        if (hash.tile(1, keys[i]) == tile_index) spilled[bank_of(1, keys[i]) & 1].push_back(keys[i]);
      end
    end
    foreach (anchors[i]) void'(insert(anchors[i], 7));
    settle(60);

    foreach (permilles[round]) begin
      int heavy = round % 2;
      int share = 1 + round / 2;
      int next[2] = '{0, 0};
      foreach (spilled[b]) foreach (spilled[b][i]) void'(insert(spilled[b][i], 7));
      settle(200);
      ready_mode = READY_RANDOM;
      ready_permille = permilles[round];
      while (next[0] < spilled[0].size() || next[1] < spilled[1].size()) begin
        for (int i = 0; i < 2 * share && next[heavy] < spilled[heavy].size(); i++) begin
          void'(lookup(spilled[heavy][next[heavy]], EXPECT_MATCHED));
          next[heavy]++;
        end
        if (next[1 - heavy] < spilled[1 - heavy].size()) begin
          void'(lookup(spilled[1 - heavy][next[1 - heavy]], EXPECT_MATCHED));
          next[1 - heavy]++;
        end
        if (random.chance(300)) begin
          key = key_in_bank(1, 2'(2 * (tile_index - 2) + random.below(2)));
          void'(lookup(key, EXPECT_UNMATCHED));
        end
      end
      wait_drained();
      ready_mode = READY_HIGH;
      settle(20);
    end
    foreach (anchors[i]) void'(lookup(anchors[i], EXPECT_MATCHED));
    settle(40);
  endtask

  // A lookup of a new key, accepted while completion ready is held low behind this many matched
  // lookups of entries in one table A tile, and the insert of its key right after it. The
  // matched lookups fill the completion path behind the port and then the tile's own output, so
  // the tile's later probes wait in their queues; with more of them the lookup waits in front of
  // the dispatcher instead. Either way it must stay unmatched and the entry live. Where the
  // lookups fill the design before it is accepted, the insert follows once ready returns.
  task automatic lookup_ahead_of_insert(int ahead, bit [1:0] bank, int repeats);
    bit [51:0] fillers[$];
    bit [51:0] key;
    bit [29:0] tag;
    longint start;
    for (int i = 0; i < ahead; i++) fillers.push_back(key_in_bank(0, {bank[1], 1'(i)}));
    foreach (fillers[i]) void'(insert(fillers[i], 7));
    key = key_in_bank(0, bank);
    settle(60);

    // Refused repeats of an entry in the lookup's bank each send a find there and nothing else,
    // which moves the insert's own find and put to other places of that bank's update queue
    repeat (repeats) void'(insert(fillers[bank[0]], 7));
    settle(100);
    ready_mode = READY_MANUAL;
    manual_ready = 0;
    foreach (fillers[i]) void'(lookup(fillers[i], EXPECT_MATCHED));
    wait_cycles(ahead + 40);
    tag = lookup(key, EXPECT_UNMATCHED);

    start = cycle;
    while (!model.lookup_by_tag.exists(tag) && cycle - start < 100) wait_cycles(1);
    if (model.lookup_by_tag.exists(tag)) begin
      void'(insert(key, 7));
      wait_cycles(200);
    end
    $display("%0d lookups ahead in tile %0d: lookup accepted %0s", ahead, bank[1],
             model.lookup_by_tag.exists(tag) ? "under backpressure" : "after it");
    manual_ready = 1;
    ready_mode = READY_HIGH;
    if (!model.lookup_by_tag.exists(tag)) begin
      while (!model.lookup_by_tag.exists(tag)) wait_cycles(1);
      void'(insert(key, 7));
    end
    settle(40);
    void'(lookup(key, EXPECT_MATCHED));
    settle(20);
  endtask

  // The mirror of counterexample 1: an insert must not overtake a lookup of its key that was
  // accepted before it and still waits in front of the dispatcher
  task automatic test_insert_behind_lookup();
    watchdog_limit = 60000;
    start_test();
    for (int round = 0; round < 12; round++) lookup_ahead_of_insert(84 + round, 2'(round % 4), 0);
  endtask

  // Displacement and the stash
  task automatic test_stash();
    int runs[$] = '{0, 9, 12, 13, 14, 15, 16};
    bit [51:0] keys[$];
    bit [51:0] key;
    bit [63:0] moves;
    int capacity;
    watchdog_limit = 120000;
    start_test();
    capacity = 2 * slots_per_bucket;
    set_classes('{2, 12, 40, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 24);

    // Two inserts on one full bucket pair within a round trip, with every resident
    // looked up while the victims are chosen and moved
    for (int round = 0; round < 6; round++) begin
      keys_sharing(1, 1, capacity + 2, keys);
      for (int i = 0; i < capacity; i++) void'(insert(keys[i], 7));
      settle(40);
      void'(insert(keys[capacity], 7));
      void'(insert(keys[capacity + 1], 7));
      wait_cycles(round * 2);
      for (int i = 0; i < capacity; i++) void'(lookup(keys[(i + round) % capacity], EXPECT_MATCHED));
      settle(2500);
      void'(lookup(keys[capacity], EXPECT_MATCHED));
      void'(lookup(keys[capacity + 1], EXPECT_MATCHED));
    end

    // Victims expire between their choice and their move
    for (int round = 0; round < 6; round++) begin
      keys_sharing(1, 1, capacity + 1, keys);
      for (int i = 0; i < capacity; i++) void'(insert(keys[i], 0));
      wait_drained();
      wait_cycles(16 + round * 6);
      void'(insert(keys[capacity], 7));
      settle(2500);
      void'(lookup(keys[capacity], EXPECT_MATCHED));
    end

    // Displaced entries keep their deadlines, short residents under long inserts and long
    // residents under immediate ones
    for (int round = 0; round < 4; round++) begin
      keys_sharing(1, 1, capacity + 2, keys);
      for (int i = 0; i < capacity; i++) void'(insert(keys[i], round[0] ? 7 : 1));
      settle(20);
      void'(insert(keys[capacity], round[0] ? 0 : 7));
      void'(insert(keys[capacity + 1], round[0] ? 0 : 7));
      settle(2500);
      foreach (keys[i]) void'(lookup(keys[i]));
    end

    // Entries parked in the stash time out from there
    keys_sharing(1, 1, capacity + 3, keys);
    foreach (keys[i]) void'(insert(keys[i], 1));
    settle(3000);

    // Two matches in one row in consecutive cycles, and no timeout after them
    for (int round = 0; round < 4; round++) begin
      fill_pair(capacity, 2, keys);
      settle(100);
      for (int i = 0; i < capacity; i += 2) void'(lookup(keys[i], EXPECT_MATCHED));
      for (int i = 1; i < capacity; i += 2) void'(lookup(keys[i], EXPECT_MATCHED));
      settle(20);
    end
    wait_cycles(40 * 24 + 2200);

    // A live key inserted again is refused: in the table, in flight, in table B, and parked
    key = fresh_key();
    void'(insert(key, 7));
    settle(60);
    void'(insert(key, 7));
    settle(60);
    void'(lookup(key, EXPECT_MATCHED));
    key = fresh_key();
    void'(insert(key, 7));
    void'(insert(key, 7));
    settle(60);
    void'(lookup(key, EXPECT_MATCHED));
    fill_pair(capacity + 1, 7, keys);
    settle(2500);
    foreach (keys[i]) void'(insert(keys[i], 7));
    settle(100);
    foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
    foreach (keys[i]) void'(lookup(keys[i], EXPECT_UNMATCHED));
    settle(100);

    // Two inserts that find the last free slot of one bucket at the same time, in table A and in
    // table B: the second must wait for the first one's put, see the bucket full and displace an
    // entry. The first insert takes the list entry after those of a run of inserts that wait for
    // one another on a bucket, and probes of other rows of the shared bucket's bank hold its find
    // back. The second comes right behind it, or some cycles later, when only the first one's lock
    // can stop it.
    shared_last_slot(0, 0, 0);
    shared_last_slot(1, 0, 0);
    foreach (runs[i]) begin
      shared_last_slot(0, runs[i], 6);
      shared_last_slot(1, runs[i], 6);
    end

    // Churn at high load, with lookups of keys just inserted and possibly moving
    pool_inserts = 1;
    for (int i = 0; i < 6000; i++) void'(insert(fresh_key(), 7));
    settle(500);
    insert_permille = 500;
    lookup_permille = 700;
    match_permille = 700;
    match_recent = 1;
    class_choices = 8'h82;
    generate_traffic = 1;
    wait_cycles(4000);
    generate_traffic = 0;
    settle(500);
    read_register(REG_MOVES, moves);
    if (moves == 0) model.fail("MOVES is 0 after inserts into full bucket pairs");
    $display("moves: %0d", moves);
    wait_timeouts();
    read_counters();
  endtask

  // Keys first and second share a bucket of the given table that has one free slot left, and each
  // has a full bucket in the other table
  task automatic shared_last_slot(int table_index, int ahead, int gap);
    bit [51:0] residents[$];
    bit [51:0] fillers[$];
    bit [51:0] waiting[$];
    bit [51:0] basis[$];
    bit [51:0] first;
    bit [51:0] second;
    bit [63:0] first_context;
    if (table_index == 0) begin
      keys_sharing(1, 0, slots_per_bucket + 1, residents);
      second = residents.pop_back();
      first = residents.pop_back();
      foreach (residents[i]) void'(insert(residents[i], 7));
    end else begin
      // The pair's first entries fill its table A bucket, so the next ones go to table B
      keys_sharing(1, 1, 2 * slots_per_bucket, residents);
      first = residents.pop_back();
      hash.kernel(0, 1, basis);
      do second = hash.member(first, basis, random.range(1, 1 << 20));
      while (used_keys.exists(second) || hash.bucket(0, second) == hash.bucket(0, first));
      used_keys[second] = 1;
      hash.kernel(1, 0, basis);
      while (fillers.size() < slots_per_bucket) begin
        bit [51:0] key = hash.member(second, basis, random.range(1, 1 << 20));
        if (used_keys.exists(key) || hash.bucket(1, key) == hash.bucket(1, first)) continue;
        used_keys[key] = 1;
        fillers.push_back(key);
      end
      for (int i = 0; i < slots_per_bucket; i++) void'(insert(residents[i], 7));
      settle(60);
      for (int i = slots_per_bucket; i < residents.size(); i++) void'(insert(residents[i], 7));
      foreach (fillers[i]) void'(insert(fillers[i], 7));
    end
    settle(200);

    // Inserts that share one bucket wait for each other and hold their list entries meanwhile
    if (ahead > 0) keys_sharing(1, 0, ahead, waiting);
    foreach (waiting[i]) void'(insert(waiting[i], 7));
    while (insert_queue.size() > 0) wait_cycles(1);
    for (int i = 0; i < 60; i++) void'(lookup(key_beside(table_index, hash.bucket(table_index, first)), EXPECT_UNMATCHED));
    wait_cycles(8);
    first_context = insert(first, 7);
    if (gap > 0) begin
      wait_insert_accepted(first_context);
      wait_cycles(gap);
    end
    void'(insert(second, 7));
    settle(300);
    foreach (residents[i]) void'(lookup(residents[i], EXPECT_MATCHED));
    foreach (fillers[i]) void'(lookup(fillers[i], EXPECT_MATCHED));
    foreach (waiting[i]) void'(lookup(waiting[i], EXPECT_MATCHED));
    void'(lookup(first, EXPECT_MATCHED));
    void'(lookup(second, EXPECT_MATCHED));
    settle(40);
  endtask

  // Resets

  // A reset of the given length with an insert and a lookup offered through it from the edge
  // offer_after + 1 cycles after its first one, so that both transfer in the first cycle in which
  // ready is high
  task automatic reset_with_offer(int length, bit [51:0] old_key, int offer_after = 2);
    bit [51:0] key = fresh_key();
    bit [63:0] wake_context;
    bit [29:0] tag;
    rst_n = 1'b0;
    wait_cycles(offer_after);
    ready_mode = READY_HIGH;
    wake_context = insert(key, 7);
    tag = lookup(old_key, EXPECT_UNMATCHED);
    wait_cycles(length - offer_after);
    rst_n = 1'b1;
    wait_ready();
    wait_cycles(2);
    if (accept_cycle_of_insert(wake_context) != ins_ready_cycle) begin
      model.fail($sformatf("insert offered through reset accepted in cycle %0d, ins_ready rose in cycle %0d",
                           accept_cycle_of_insert(wake_context), ins_ready_cycle));
    end
    if (accept_cycle_of_lookup(tag) != lkp_ready_cycle) begin
      model.fail($sformatf("lookup offered through reset accepted in cycle %0d, lkp_ready rose in cycle %0d",
                           accept_cycle_of_lookup(tag), lkp_ready_cycle));
    end
    void'(lookup(key, EXPECT_MATCHED));
    settle(40);
  endtask

  task automatic check_reset_values();
    expect_register(REG_SEED_A, SEED_A_RESET, "SEED_A after reset");
    expect_register(REG_CLASS + 3, 1024, "CLASS 3 after reset");
    expect_register(REG_ECC_INJECT, 0, "ECC_INJECT after reset");
    read_counters();
  endtask

  task automatic test_reset();
    bit [51:0] old_key;
    bit [51:0] key;
    bit [29:0] tag;
    watchdog_limit = 100000;
    start_test();

    // Again during memory initialization
    reset_for(RESET_LENGTH);
    wait_cycles(100);
    reset_with_offer(RESET_LENGTH, fresh_key());
    check_reset_values();

    // Alone in mid-traffic, from varied state
    for (int round = 0; round < 4; round++) begin
      if (round == 0) begin
        write_register(REG_SEED_A, random.next());
        wait_drained();
      end
      write_register(REG_CLASS + 3, 77);
      write_register(REG_ECC_INJECT, 64'd1 << (3 + round));
      old_key = fresh_key();
      void'(insert(old_key, 7));
      pool_inserts = 1;
      for (int i = 0; i < 200; i++) void'(insert(fresh_key(), (i % 3 == 0) ? 0 : 7));
      start_ticks(16, 30);
      insert_permille = 400;
      lookup_permille = 800;
      match_permille = 500;
      duplicate_permille = 10;
      class_choices = 8'h89;
      ready_mode = (round % 2 == 0) ? READY_RANDOM : READY_HIGH;
      ready_permille = 600;
      generate_traffic = 1;
      wait_cycles(random.range(200, 1500));
      reset_with_offer(RESET_LENGTH, old_key);
      check_reset_values();
    end
    pool_inserts = 0;

    // In each cycle of a lookup: the reset's first cycle falls k cycles after the handshake
    for (int offset = 0; offset <= 16; offset++) begin
      key = fresh_key();
      void'(insert(key, 7));
      settle(40);
      tag = lookup(key, EXPECT_MATCHED);
      wait_cycles(1 + offset);
      reset_with_offer(RESET_LENGTH, key);
    end

    // In each cycle of an insert
    for (int offset = 0; offset <= 12; offset++) begin
      key = fresh_key();
      settle(20);
      void'(insert(key, 7));
      wait_cycles(1 + offset);
      reset_with_offer(RESET_LENGTH, key);
    end

    // In each cycle of a configuration write
    for (int offset = 0; offset <= 6; offset++) begin
      settle(20);
      write_register(REG_CLASS + 3, 5);
      wait_cycles(1 + offset);
      reset_with_offer(RESET_LENGTH, fresh_key());
      expect_register(REG_CLASS + 3, 1024, "CLASS 3 after a reset during its write");
    end

    // While a completion waits for ready
    for (int offset = 0; offset < 3; offset++) begin
      settle(20);
      ready_mode = READY_MANUAL;
      manual_ready = 0;
      void'(lookup(fresh_key()));
      wait_cycles(40 + offset);
      reset_with_offer(RESET_LENGTH, fresh_key());
      manual_ready = 1;
    end

    // While moves run through full bucket pairs, and then moves through the stash right after
    // the reset, whose entries must keep their own deadlines
    start_ticks(16, 16);
    for (int round = 0; round < 3; round++) begin
      bit [51:0] pair[$];
      for (int i = 0; i < 2; i++) begin
        fill_pair(2 * slots_per_bucket + 2, i, pair);
      end
      wait_cycles(150 + 40 * round);
      reset_with_offer(RESET_LENGTH, fresh_key());
      start_ticks(16, 16);
      for (int i = 0; i < 2; i++) fill_pair(2 * slots_per_bucket + 1, 0, pair);
      settle(200);
      wait_entries_gone(16 * 16 + 3000);
    end

    // Longer than the minimum, with ticks running
    start_ticks(16, 16);
    reset_with_offer(3 * RESET_LENGTH, fresh_key());
    check_reset_values();
  endtask

  // Mixed random traffic
  task automatic test_random();
    watchdog_limit = 60000;
    start_test();
    set_classes('{0, 3, 10, 40, 2048, 4096, 6144, 8191});
    start_ticks(16, 48);
    pool_inserts = 1;
    for (int i = 0; i < 1000; i++) void'(insert(fresh_key(), (i % 5 == 0) ? 2 : 7));
    insert_permille = 500;
    lookup_permille = 800;
    match_permille = 600;
    duplicate_permille = 20;
    read_permille = 10;
    write_permille = 4;
    class_choices = 8'h8f;
    ready_in_stretches(1, 120, 1, 200);
    generate_traffic = 1;
    wait_cycles(10000);
    generate_traffic = 0;
    ready_mode = READY_HIGH;
    wait_drained();
    wait_timeouts();

    // Traffic on sixteen bucket pairs of both banks of the first tile, so that probes, updates
    // and expiries of one bucket queue together in its bank. In the second half completion
    // ready comes in stretches, which holds probes back in their queues once the tile's
    // completion space is taken, so that the order marks between the queues decide.
    hash.kernel(1, 1, hot_basis);
    for (int i = 0; i < 16; i++) hot_bases.push_back(key_in_bank(0, 2'(i % 2)));
    live_pool.delete();
    class_choices = 8'h0f;
    insert_permille = 400;
    lookup_permille = 1000;
    match_permille = 500;
    duplicate_permille = 20;
    read_permille = 0;
    write_permille = 0;
    ready_mode = READY_HIGH;
    generate_traffic = 1;
    wait_cycles(3000);
    ready_in_stretches(20, 200, 1, 40);
    wait_cycles(3000);
    generate_traffic = 0;
    ready_mode = READY_HIGH;
    hot_bases.delete();
    wait_drained();
    wait_timeouts();
    read_counters();
  endtask

  // Requests that meet on one key or resource
  task automatic test_races();
    bit [51:0] keys[$];
    bit [51:0] key;
    bit [63:0] value;
    int capacity;
    watchdog_limit = 60000;
    start_test();
    capacity = 2 * slots_per_bucket;
    set_classes('{1, 3, 20, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 20);

    // Lookup in a cycle after the insert
    for (int gap = 1; gap <= 6; gap++) begin
      for (int i = 0; i < 3; i++) begin
        key = fresh_key();
        void'(insert(key, 7));
        wait_cycles(gap);
        void'(lookup(key, EXPECT_MATCHED));
        wait_cycles(random.range(0, 3));
      end
    end
    settle(50);

    // A lookup just before the insert of its key is unmatched, and the entry stays live
    for (int gap = 1; gap <= 3; gap++) begin
      key = fresh_key();
      void'(lookup(key, EXPECT_UNMATCHED));
      wait_cycles(gap);
      void'(insert(key, 7));
      settle(40);
      void'(lookup(key, EXPECT_MATCHED));
      settle(20);
    end

    // A key inserted again after its entry matched or timed out starts a new entry
    for (int i = 0; i < 4; i++) begin
      key = fresh_key();
      void'(insert(key, i[0] ? 0 : 7));
      settle(40);
      if (i[0]) wait_timeouts();
      else void'(lookup(key, EXPECT_MATCHED));
      settle(40);
      void'(insert(key, 7));
      settle(40);
      void'(lookup(key, EXPECT_MATCHED));
      settle(20);
    end

    // Lookup and insert of one key in the same cycle, then a later lookup that must settle it
    for (int i = 0; i < 12; i++) begin
      key = fresh_key();
      void'(insert(key, 7));
      void'(lookup(key));
      settle(40);
      void'(lookup(key));
      settle(20);
      void'(lookup(key, EXPECT_UNMATCHED));
    end

    // Two lookups of one live key: in the table, in flight, and parked
    for (int i = 0; i < 6; i++) begin
      key = fresh_key();
      void'(insert(key, 7));
      if (i % 2 == 0) settle(40);
      else wait_cycles(1);
      void'(lookup(key, EXPECT_MATCHED));
      void'(lookup(key, EXPECT_UNMATCHED));
      settle(20);
    end
    fill_pair(capacity + 1, 7, keys);
    settle(2500);
    foreach (keys[i]) begin
      void'(lookup(keys[i], EXPECT_MATCHED));
      void'(lookup(keys[i], EXPECT_UNMATCHED));
    end
    settle(50);

    // Lookups around the deadline: exactly one of match or timeout
    for (int i = 0; i < 30; i++) begin
      key = fresh_key();
      void'(insert(key, 0));
      wait_cycles(random.range(2, 50));
      void'(lookup(key));
      wait_cycles(random.range(0, 30));
    end
    settle(100);

    // A repeated key with a lookup close behind
    for (int gap = 0; gap < 8; gap++) begin
      key = fresh_key();
      void'(insert(key, 7));
      if (gap % 2 == 0) settle(40);
      void'(insert(key, 7));
      wait_cycles(gap);
      void'(lookup(key));
      settle(60);
      void'(lookup(key));
      settle(40);
      void'(lookup(key, EXPECT_UNMATCHED));
      settle(20);
    end

    // Inserts that share a bucket, each looked up right behind the other
    for (int round = 0; round < 4; round++) begin
      keys_sharing(1, 0, slots_per_bucket + 2, keys);
      foreach (keys[i]) void'(insert(keys[i], 7));
      wait_cycles(round + 1);
      foreach (keys[i]) void'(lookup(keys[i], EXPECT_MATCHED));
      settle(50);
    end

    // A seed write right behind an insert is refused
    key = fresh_key();
    void'(insert(key, 7));
    write_register(REG_SEED_B, 64'h5555_aaaa_5555_aaaa);
    request_read(REG_SEED_B);
    request_read(REG_STATUS);
    settle(40);
    void'(lookup(key, EXPECT_MATCHED));
    settle(40);

    // Class and register writes are taken by the very next packet
    write_register(REG_CLASS + 2, 1);
    void'(insert(fresh_key(), 2));
    write_register(REG_CLASS + 2, 40);
    request_read(REG_CLASS + 2);
    void'(insert(fresh_key(), 2));
    write_register(REG_ECC_INJECT, 64'd1 << 9);
    request_read(REG_ECC_INJECT);
    request_read(REG_ECC_INJECT);
    void'(insert(fresh_key(), 7));
    request_read(REG_ECC_INJECT);
    settle(100);
    read_register(REG_TICK, value);
    wait_cycles(40 * 20 + 2200);
    wait_timeouts();
    read_counters();
  endtask

  // Keys by bucket, tile and bank under the current seeds

  // Tile and bank of a key's bucket in one table, the two high bits of the bucket address
  function automatic bit [1:0] bank_of(int table_index, bit [51:0] key);
    return 2'(hash.bucket(table_index, key) >> (hash.bucket_bits - 2));
  endfunction

  function automatic bit [51:0] key_in_bank(int table_index, bit [1:0] bank);
    bit [51:0] key;
    do key = random.next()[51:0]; while (used_keys.exists(key) || bank_of(table_index, key) != bank);
    used_keys[key] = 1;
    return key;
  endfunction

  // A key of the given bank whose bucket is not the given one, so its probe reads another row
  function automatic bit [51:0] key_beside(int table_index, bit [10:0] bucket);
    bit [51:0] key;
    bit [1:0] bank = 2'(bucket >> (hash.bucket_bits - 2));
    do key = random.next()[51:0];
    while (used_keys.exists(key) || bank_of(table_index, key) != bank || hash.bucket(table_index, key) == bucket);
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic bit [51:0] key_in_bucket(int table_index, bit [10:0] bucket);
    bit [51:0] key;
    do key = random.next()[51:0]; while (used_keys.exists(key) || hash.bucket(table_index, key) != bucket);
    used_keys[key] = 1;
    return key;
  endfunction

  // Wheel row that holds the deadlines of a bucket's slots
  function automatic int wheel_row_of(int table_index, bit [10:0] bucket);
    int tile_bit = hash.bucket_bits - 1;
    int tile_index = table_index * 2 + int'(bucket[tile_bit]);
    int local_bucket = int'(bucket) & ((1 << tile_bit) - 1);
    int slot_id = (tile_index << 11) | (local_bucket << ((slots_per_bucket == 2) ? 1 : 2));
    return slot_id >> 3;
  endfunction

  // Requests that follow others

  // A lookup offered the given number of cycles after the insert with this wake context transfers
  function automatic bit [29:0] lookup_behind(bit [63:0] wake_context, bit [51:0] key, lookup_expectation_t expectation,
                                              int delay = 1);
    bit [29:0] tag = next_tag();
    if (expectation != EXPECT_ANY) model.expect_by_tag[tag] = expectation;
    lookup_after_insert[wake_context].push_back('{longint'(delay), lookup_packet(key, tag)});
    return tag;
  endfunction

  // Probes of other rows of a bucket pair's two banks, one a cycle, which hold back the updates
  // and expiries of those banks
  function automatic void flood(bit [51:0] key, int count);
    bit [10:0] bucket_a = hash.bucket(0, key);
    bit [10:0] bucket_b = hash.bucket(1, key);
    for (int i = 0; i < count; i++) begin
      void'(lookup(i[0] ? key_beside(1, bucket_b) : key_beside(0, bucket_a), EXPECT_UNMATCHED));
    end
  endfunction

  // An insert of the key offered in the cycle after the matched or timed-out completion of an entry
  function automatic bit [63:0] insert_after(bit [63:0] wake_context, bit [51:0] key, int class_index);
    bit [63:0] new_context = next_context();
    insert_after_completion[wake_context] = insert_packet(key, new_context, class_index, OPCODE_INSERT);
    return new_context;
  endfunction

  task automatic wait_insert_accepted(bit [63:0] wake_context);
    longint start = cycle;
    while (!model.insert_by_context.exists(wake_context)) begin
      wait_or_give_up(start, 5000, $sformatf("insert with context 0x%016h not accepted within 5000 cycles", wake_context));
    end
  endtask

  function automatic void expect_outcome(bit [63:0] wake_context, insert_outcome_t expected, string what);
    insert_record entry;
    if (!model.insert_by_context.exists(wake_context)) begin
      model.fail($sformatf("%s: the insert with context 0x%016h was never accepted", what, wake_context));
      return;
    end
    entry = model.inserts[model.insert_by_context[wake_context]];
    if (entry.outcome != expected) begin
      model.fail($sformatf("%s: the insert of cycle %0d (%s, context 0x%016h) is %s, expected %s",
                           what, entry.cycle, model.key_text(entry.key), wake_context, entry.outcome.name(),
                           expected.name()));
    end
  endfunction

  // Waits until every entry has completed, for entries whose deadlines lie ahead
  task automatic wait_entries_gone(int limit);
    longint start = cycle;
    while (model.live_entries() > 0 && cycle - start < limit) wait_cycles(16);
  endtask

  // Counterexample 1 of the protocol models: a lookup right behind an insert that still waits in
  // the shell, behind a configuration write or a full in-flight list
  task automatic test_lookup_behind_insert();
    bit [51:0] keys[$];
    bit [51:0] queued[$];
    bit [51:0] key;
    bit [63:0] contexts[$];
    bit [29:0] tags[$];
    longint low_before;
    int exact = 0;
    watchdog_limit = 60000;
    start_test();

    for (int round = 0; round < 8; round++) begin
      write_register(REG_CLASS + 1 + round % 6, 64'(200 + round));
      key = fresh_key();
      contexts.push_back(insert(key, 1 + round % 6));
      tags.push_back(lookup_behind(contexts[$], key, EXPECT_MATCHED));
      settle(40);
    end

    // Inserts of one bucket pair wait for each other's puts, so a burst over a few pairs fills the list
    for (int round = 0; round < 4; round++) begin
      queued.delete();
      for (int pair = 0; pair < 2 + round; pair++) begin
        keys_sharing(1, 1, 2 * slots_per_bucket, keys);
        foreach (keys[i]) queued.push_back(keys[i]);
      end
      low_before = ins_ready_low_cycles;
      foreach (queued[i]) void'(insert(queued[i], 7));
      key = fresh_key();
      contexts.push_back(insert(key, 7));
      tags.push_back(lookup_behind(contexts[$], key, EXPECT_MATCHED));
      settle(300);
      $display("lookup_behind_insert: %0d inserts ahead, ins_ready low for %0d cycles",
               queued.size(), ins_ready_low_cycles - low_before);
      foreach (queued[i]) void'(lookup(queued[i], EXPECT_MATCHED));
      settle(40);
    end

    foreach (tags[i]) if (accept_cycle_of_lookup(tags[i]) == accept_cycle_of_insert(contexts[i]) + 1) exact++;
    $display("lookup_behind_insert: %0d of %0d lookups accepted in the cycle after their insert", exact, tags.size());
  endtask

  // Counterexample 2: a key inserted twice while both copies wait in the in-flight list
  task automatic test_repeat_in_flight();
    bit [51:0] keys[$];
    bit [63:0] first;
    bit [63:0] second;
    bit [63:0] duplicates_before;
    bit [63:0] duplicates_after;
    bit [29:0] tag;
    int residents;
    watchdog_limit = 60000;
    start_test();
    for (int round = 0; round < 6; round++) begin
      residents = (round % 3) * 3;
      keys_sharing(1, 1, residents + 2, keys);
      for (int i = 0; i < residents; i++) void'(insert(keys[i], 7));
      settle(100);
      read_register(REG_DUPLICATE, duplicates_before);

      // The first insert holds both buckets while the two copies of the next key queue behind it
      void'(insert(keys[residents], 7));
      first = insert(keys[residents + 1], 7);
      second = insert(keys[residents + 1], 7);
      settle(100);
      $display("repeat_in_flight: copies accepted in cycles %0d and %0d",
               accept_cycle_of_insert(first), accept_cycle_of_insert(second));
      expect_outcome(second, REFUSED, "second of two inserts of one key in flight");
      expect_outcome(first, PENDING, "first of two inserts of one key in flight");
      read_register(REG_DUPLICATE, duplicates_after);
      if (duplicates_after != duplicates_before + 1) begin
        model.fail($sformatf("DUPLICATE went from %0d to %0d after one repeated insert", duplicates_before, duplicates_after));
      end

      tag = lookup(keys[residents + 1], EXPECT_MATCHED);
      wait_lookup(tag);
      expect_outcome(first, MATCHED, "first of two inserts of one key in flight, looked up");
      for (int i = 0; i <= residents; i++) void'(lookup(keys[i], EXPECT_MATCHED));
      settle(40);
    end
  endtask

  // Counterexample 3: a lookup must not overtake a put that waits for its tile. The finds and
  // puts of a burst of inserts into one bank exceed its port, so its update queue fills and later
  // puts wait in the channel. Each key is looked up at its own delay behind its insert, the last
  // one in the next cycle.
  task automatic test_probe_behind_put();
    bit [51:0] key;
    bit [63:0] wake_context;
    bit [1:0] bank;
    watchdog_limit = 60000;
    start_test();
    for (int round = 0; round < 8; round++) begin
      bank = 2'(round % 4);
      for (int i = 0; i < 24; i++) begin
        key = key_in_bank(0, bank);
        wake_context = insert(key, 7);
        void'(lookup_behind(wake_context, key, EXPECT_MATCHED, (i == 23) ? 1 : 1 + (3 * i + 7 * round) % 48));
      end
      settle(100);
    end
  endtask

  // Counterexample 7: a second lookup of a key whose delete still waits for the bank's port,
  // which probes of other rows of the bank keep busy
  task automatic test_probe_behind_delete();
    bit [51:0] basis[$];
    bit [51:0] anchors[$];
    bit [51:0] key;
    bit [10:0] bucket;
    int table_index;
    int gap;
    watchdog_limit = 60000;
    start_test();
    for (int round = 0; round < 12; round++) begin
      table_index = round % 2;
      gap = 1 + round / 2;

      // A new entry goes to table B when its table A bucket is full, here with a full pair
      key = fresh_key();
      anchors.delete();
      if (table_index == 1) begin
        fill_pair(2 * slots_per_bucket, 7, anchors);
        settle(100);
        hash.kernel(1, 0, basis);
        for (int number = 1; ; number++) begin
          key = hash.member(anchors[0], basis, number * 5 + round);
          if (!used_keys.exists(key) && hash.bucket(1, key) != hash.bucket(1, anchors[0])) break;
        end
        used_keys[key] = 1;
      end
      void'(insert(key, 7));
      settle(40);

      bucket = hash.bucket(table_index, key);
      for (int i = 0; i < 8; i++) void'(lookup(key_beside(table_index, bucket), EXPECT_UNMATCHED));
      void'(lookup(key, EXPECT_MATCHED));
      for (int i = 1; i < gap; i++) void'(lookup(key_beside(table_index, bucket), EXPECT_UNMATCHED));
      void'(lookup(key, EXPECT_UNMATCHED));
      for (int i = 0; i < 24; i++) void'(lookup(key_beside(table_index, bucket), EXPECT_UNMATCHED));
      settle(40);
      foreach (anchors[i]) void'(lookup(anchors[i], EXPECT_MATCHED));
      settle(20);
    end
  endtask

  // A lookup that reaches the dispatcher in the cycle in which the insert of its key sends its
  // put takes the entry from the table, and one a cycle earlier cancels the put. Either way the
  // entry ends exactly once. Its class times out at once, so a copy left in the table would give
  // a second completion, and with an uncorrectable mask a consumed insert must write no error.
  task automatic test_lookup_meets_put();
    bit [51:0] key;
    bit [63:0] wake_context;
    bit [29:0] tag;
    watchdog_limit = 100000;
    start_test();
    set_classes('{0, 1, 40, 256, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    for (int round = 0; round < 64; round++) begin
      key = fresh_key();
      wake_context = insert(key, 0);
      tag = lookup_behind(wake_context, key, EXPECT_ANY, 1 + round % 16);
      settle(60);
    end
    for (int round = 0; round < 32; round++) masked_insert_looked_up(1 + round % 16, 1);

    // The key is inserted again in the cycle after the lookup's matched completion, while the
    // finds of the consumed insert may still be out, and must start a new entry. Probes of other
    // rows of its banks hold those finds back in the later rounds.
    for (int round = 0; round < 16; round++) begin
      bit [63:0] again;
      key = fresh_key();
      wake_context = insert(key, 7);
      again = insert_after(wake_context, key, 7);
      void'(lookup_behind(wake_context, key, EXPECT_MATCHED, 1 + round % 4));
      if (round >= 8) flood(key, 24);
      settle(100);
      expect_outcome(again, PENDING, "insert of a key again right after a lookup consumed it in flight");
      void'(lookup(key, EXPECT_MATCHED));
      settle(20);
    end
  endtask

  // Two inserts whose keys share both buckets. An insert may send its table A find before its table
  // B find, and takes the locks in table order, so neither of the two can hold one bucket while it
  // waits for the other. Rounds vary the pair's fill (room in table A, room only in table B, both
  // full), the gap between the two inserts, and a third insert just ahead that shares only the table
  // A or only the table B bucket and so holds one of the two locked. From round 12 on the pair takes
  // the one-tick class and must time out, which an insert left waiting in the in-flight list never
  // does; before that both are looked up.
  task automatic test_inserts_share_pair();
    bit [51:0] keys[$];
    bit [51:0] basis[$];
    bit [51:0] third;
    bit [63:0] first_context;
    bit [63:0] second_context;
    longint start;
    int capacity;
    int residents;
    int gap;
    bit short_class;
    watchdog_limit = 100000;
    start_test();
    capacity = 2 * slots_per_bucket;
    set_classes('{0, 1, 40, 256, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    for (int round = 0; round < 24; round++) begin
      residents = (round % 3 == 0) ? 0 : (round % 3 == 1) ? slots_per_bucket : capacity;
      gap = (round / 3) % 4;
      short_class = round >= 12;
      keys_sharing(1, 1, residents + 2, keys);
      for (int i = 0; i < residents; i++) void'(insert(keys[i], 7));
      settle(100);

      // The third key shares the table A bucket in even rounds and the table B bucket in odd ones
      hash.kernel(!round[0], round[0], basis);
      do third = hash.member(keys[0], basis, random.range(1, 1 << 20));
      while (used_keys.exists(third) || hash.bucket(round[0] ? 0 : 1, third) == hash.bucket(round[0] ? 0 : 1, keys[0]));
      used_keys[third] = 1;
      void'(insert(third, 7));
      first_context = insert(keys[residents], short_class ? 1 : 7);
      if (gap > 0) begin
        wait_insert_accepted(first_context);
        wait_cycles(gap);
      end
      second_context = insert(keys[residents + 1], short_class ? 1 : 7);
      settle(300);

      if (short_class) begin
        start = cycle;
        while ((model.inserts[model.insert_by_context[first_context]].outcome == PENDING ||
                model.inserts[model.insert_by_context[second_context]].outcome == PENDING) && cycle - start < 3000) begin
          wait_cycles(1);
        end
        expect_outcome(first_context, TIMED_OUT, "first of two inserts that share both buckets, of the one-tick class");
        expect_outcome(second_context, TIMED_OUT, "second of two inserts that share both buckets, of the one-tick class");
      end else begin
        void'(lookup(keys[residents], EXPECT_MATCHED));
        void'(lookup(keys[residents + 1], EXPECT_MATCHED));
      end
      for (int i = 0; i < residents; i++) void'(lookup(keys[i], EXPECT_MATCHED));
      void'(lookup(third, EXPECT_MATCHED));
      settle(40);
    end
  endtask

  // Counterexample 4: a victim looked up while its swap is out frees its stash entry early, and
  // the victim of the next pair takes a stash entry a few cycles later. Probes of other rows hold
  // the swap back, so the lookups meet it pending, with its context, or with the mover's find out.
  // The first victims' short class would make the second ones time out early if an old deadline
  // reached the wrong entry, and a lock left behind would keep the next insert into the pair, of
  // the one-tick class, from ever timing out.
  task automatic test_late_old_deadline();
    bit [51:0] first[$];
    bit [51:0] second[$];
    bit [63:0] wake_context;
    int capacity;
    int delay;
    watchdog_limit = 100000;
    start_test();
    capacity = 2 * slots_per_bucket;
    set_classes('{0, 1, 40, 256, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    for (int round = 0; round < 18; round++) begin
      keys_sharing(1, 1, capacity + 2, first);
      keys_sharing(1, 1, capacity + 1, second);
      for (int i = 0; i < capacity; i++) void'(insert(first[i], 2));
      for (int i = 0; i < capacity; i++) void'(insert(second[i], 3));
      settle(200);

      delay = 4 + 2 * (round % 9);
      wake_context = insert(first[capacity], 7);
      for (int i = 0; i < capacity; i++) void'(lookup_behind(wake_context, first[i], EXPECT_MATCHED, delay + i));
      wait_insert_accepted(wake_context);
      if (round >= 9) flood(first[0], 40);
      wait_cycles(4 + 3 * (round % 6));
      void'(insert(second[capacity], 3));
      settle(100);
      void'(lookup(first[capacity], EXPECT_MATCHED));
      settle(20);
      void'(insert(first[capacity + 1], 1));
      settle(20);
    end

    // Every entry of the second pairs times out by its own deadline, a parked one from the stash
    wait_entries_gone(256 * 16 + 6000);
  endtask

  // Counterexample 5: a key whose entry left while it was the hinted victim of a put is inserted
  // again at once, and must be placed. The last resident of a full pair times out as soon as it is
  // armed, while the next insert of the pair has found both buckets full. Variants look up every
  // resident right behind that insert and insert each again as soon as its match completes, insert
  // every live resident again (true repeats, all refused), or look up the resident that times out.
  // Probes of other rows hold the put back, so its stash entry stays pending meanwhile.
  task automatic test_reinsert_after_timeout();
    bit [51:0] keys[$];
    bit [63:0] contexts[$];
    bit [63:0] again[$];
    bit [63:0] repeats[$];
    bit [63:0] displacer;
    longint start;
    int capacity;
    int victim;
    int delay;
    watchdog_limit = 100000;
    start_test();
    capacity = 2 * slots_per_bucket;
    set_classes('{0, 1, 40, 256, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    for (int round = 0; round < 40; round++) begin
      keys_sharing(1, 1, capacity + 1, keys);
      victim = capacity - 1;
      contexts.delete();
      again.delete();
      repeats.delete();
      for (int i = 0; i < victim; i++) contexts.push_back(insert(keys[i], 7));
      settle(200);

      contexts.push_back(insert(keys[victim], 0));
      again.push_back(insert_after(contexts[victim], keys[victim], 7));
      displacer = insert(keys[capacity], 7);
      delay = 6 + 2 * (round / 4);
      case (round % 4)
        1: begin
          for (int i = 0; i < victim; i++) begin
            again.push_back(insert_after(contexts[i], keys[i], 7));
            void'(lookup_behind(displacer, keys[i], EXPECT_MATCHED, delay + i));
          end
        end
        3: void'(lookup_behind(displacer, keys[victim], EXPECT_ANY, delay));
        default: ;
      endcase
      wait_insert_accepted(displacer);
      if (round % 4 == 2) begin
        wait_cycles(delay);
        for (int i = 0; i < victim; i++) repeats.push_back(insert(keys[i], 7));
      end
      wait_cycles((round % 4 == 0) ? 2 * delay : delay - 4);
      flood(keys[0], 48);
      settle(100);

      // A class 0 entry that was moved times out from its new place, up to a sweep or two later
      start = cycle;
      while (model.inserts[model.insert_by_context[contexts[victim]]].outcome == PENDING && cycle - start < 2500) begin
        wait_cycles(1);
      end
      settle(100);

      // Repeats may wait while a swap of their key is out, but every one must end in its refusal
      start = cycle;
      foreach (repeats[i]) begin
        while (model.inserts[model.insert_by_context[repeats[i]]].outcome == PENDING && cycle - start < 3000) begin
          wait_cycles(1);
        end
      end
      if (repeats.size() > 0) $display("reinsert_after_timeout: repeats settled %0d cycles after the round's traffic", cycle - start);
      if (round % 4 != 3) expect_outcome(contexts[victim], TIMED_OUT, "resident of class 0");
      foreach (again[i]) expect_outcome(again[i], PENDING, "insert of a key again after its entry left");
      foreach (repeats[i]) expect_outcome(repeats[i], REFUSED, "insert of a live resident again during a swap");
      for (int i = 0; i <= capacity; i++) void'(lookup(keys[i], EXPECT_MATCHED));
      for (int i = 0; i <= capacity; i++) void'(lookup(keys[i], EXPECT_UNMATCHED));
      settle(60);
      expect_outcome(again[0], MATCHED, "insert of a key again after its timeout, looked up");
    end
  endtask

  // Counterexample 6: a stale expiry must not delete a later entry of its slot. An entry and a
  // marker share a wheel row and a deadline, and the entry is matched before it. The marker's
  // timeout in the first round gives the scan's phase. Later rounds rewrite the entry's slot
  // starting around the cycle in which the scan sends the stale expiry: at full rate by inserts and
  // lookups, or by a chain of moves through the full bucket pair while completion backpressure and
  // a crowd of earlier expiries in the same bank hold the stale expiry back.
  task automatic test_stale_expiry();
    bit [51:0] keys[$];
    bit [51:0] crowd[$];
    bit [51:0] marker;
    bit [51:0] key;
    bit [10:0] bucket;
    bit [63:0] marker_context;
    insert_record record;
    longint phase = -1;
    longint predicted;
    longint inserted_at;
    longint start;
    int capacity;
    int local_mask;
    int row;
    int offset;
    bit pressure;
    bit measure;
    watchdog_limit = 150000;
    start_test();
    capacity = 2 * slots_per_bucket;
    local_mask = (1 << (hash.bucket_bits - 2)) - 1;
    set_classes('{0, 20, 40, 256, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    for (int round = 0; round < 17; round++) begin
      // Backpressure makes the scan pause, so every round under it follows one that measures again
      pressure = round >= 8 && round % 2 == 1;
      measure = round == 0 || round >= 8 && !pressure;
      offset = pressure ? 10 * (round - 9) / 2 : -40 + 5 * (round - 1);

      // Keys of one bucket pair: the entry, the residents, keys that rewrite the entry's slot and
      // two that start a chain of moves. The entry's row comes late in its bank's part of the sweep.
      do begin
        keys_sharing(1, 1, capacity + 8, keys);
        bucket = hash.bucket(0, keys[0]);
      end while ((int'(bucket) & local_mask) < 96);
      row = wheel_row_of(0, bucket);
      do marker = key_in_bucket(0, bucket ^ 11'd1); while (hash.bucket(1, marker) == hash.bucket(1, keys[0]));
      crowd.delete();
      while (pressure && crowd.size() < 24) begin
        key = key_in_bank(0, bank_of(0, keys[0]));
        if ((int'(hash.bucket(0, key)) & local_mask) < (int'(bucket) & local_mask) - 2) crowd.push_back(key);
      end

      // Residents around the entry, which takes the last free slot of its table A bucket
      for (int i = 1; i < slots_per_bucket; i++) void'(insert(keys[i], 7));
      settle(60);
      if (phase >= 0) while ((cycle - phase) % 1024 < 200 || (cycle - phase) % 1024 > 600) wait_cycles(1);
      while (cycle - last_tick != 1) wait_cycles(1);
      inserted_at = cycle;
      void'(insert(keys[0], 1));
      marker_context = insert(marker, 1);
      foreach (crowd[i]) void'(insert(crowd[i], 1));
      for (int i = slots_per_bucket; i < capacity; i++) void'(insert(keys[i], 7));
      settle(100);
      void'(lookup(keys[0], EXPECT_MATCHED));
      settle(10);

      predicted = -1;
      if (phase >= 0) begin
        predicted = phase;
        while (predicted <= inserted_at + 21 * 16) predicted += 1024;
        predicted += row;
      end
      if (!measure && !pressure) begin
        while (cycle < predicted + offset) wait_cycles(1);
        for (int i = capacity; i < capacity + 6; i++) begin
          void'(insert(keys[i], 7));
          for (int j = 0; j < 14; j++) void'(lookup(key_beside(0, bucket), EXPECT_UNMATCHED));
          void'(lookup(keys[i], EXPECT_MATCHED));
          while (lookup_queue.size() > 0) wait_cycles(1);
        end
      end
      if (pressure) begin
        while (cycle < predicted - 200) wait_cycles(1);
        ready_mode = READY_MANUAL;
        manual_ready = 0;
        for (int i = 0; i < 120; i++) void'(lookup(fresh_key(), EXPECT_UNMATCHED));
        while (cycle < predicted + offset) wait_cycles(1);
        void'(insert(keys[capacity], 7));
        void'(insert(keys[capacity + 6], 7));
        wait_cycles(700);
        manual_ready = 1;
        ready_mode = READY_HIGH;
      end

      start = cycle;
      while (model.inserts[model.insert_by_context[marker_context]].outcome == PENDING && cycle - start < 5000) begin
        wait_cycles(1);
      end
      record = model.inserts[model.insert_by_context[marker_context]];
      if (record.outcome != TIMED_OUT) begin
        model.fail($sformatf("marker of wheel row %0d (context 0x%016h) ended %s, expected a timeout",
                             row, marker_context, record.outcome.name()));
      end else if (measure) begin
        phase = record.outcome_cycle - row;
      end else begin
        $display("stale_expiry: rewrites from %0d cycles after the marker's predicted timeout, which came %0d cycles late",
                 offset, record.outcome_cycle - predicted);
      end
      settle(40);

      // Every other entry of the pair is still live
      for (int i = 1; i < capacity; i++) void'(lookup(keys[i], EXPECT_MATCHED));
      if (pressure) begin
        void'(lookup(keys[capacity], EXPECT_MATCHED));
        void'(lookup(keys[capacity + 6], EXPECT_MATCHED));
      end
      settle(40);
    end
  endtask

  // Timeouts after long completion holds

  // The entry timed out, and no later than the window after its deadline tick, or after the cycle
  // in which completion ready returned where that comes later. A wrap late is 262,144 cycles.
  function automatic void expect_prompt_timeout(bit [63:0] wake_context, longint released, string what);
    insert_record entry;
    longint due;
    longint limit;
    expect_outcome(wake_context, TIMED_OUT, what);
    if (!model.insert_by_context.exists(wake_context)) return;
    entry = model.inserts[model.insert_by_context[wake_context]];
    if (entry.outcome != TIMED_OUT) return;
    due = model.tick_cycle(model.deadline_high(entry));
    if (due < 0) return;
    if (due < released) due = released;
    limit = due + TIMEOUT_WINDOW + model.crowd(entry) * CROWD_SLACK;
    if (entry.outcome_cycle > limit) begin
      model.fail($sformatf("%s: the insert of cycle %0d (%s, context 0x%016h) timed out in cycle %0d, %0d cycles after cycle %0d, the later of its deadline tick and the end of the hold",
                           what, entry.cycle, model.key_text(entry.key), wake_context, entry.outcome_cycle,
                           entry.outcome_cycle - due, due));
    end
  endfunction

  // Entries of the longest class armed just after a long hold meet a scan reference from before
  // it. Each hold starts with 320 entries of the 64-tick class about to come due, whose expiries
  // fill the completion path and stop the scan. The first hold lasts 2,500 ticks, the second
  // 4,096, one short of the length after which the interface lets a timeout come a wrap late.
  // The second hold falls inside the life of the first batch.
  task automatic test_timeout_after_hold();
    int holds[2] = '{2500, 4096};
    bit [63:0] batch[$];
    int batch_round[$];
    longint released[2];
    longint spread[2][2];
    watchdog_limit = 270000;
    start_test();
    set_classes('{0, 64, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 320; i++) void'(insert(fresh_key(), 1));
      wait_drained();
      ready_mode = READY_MANUAL;
      manual_ready = 0;
      wait_cycles(16 * holds[round]);

      // The batch is offered in the cycle in which completion ready rises
      manual_ready = 1;
      released[round] = cycle + 2;
      for (int i = 0; i < 24; i++) begin
        batch.push_back(insert(fresh_key(), 7));
        batch_round.push_back(round);
      end
      wait_drained();
      settle(400);
      -> hold_report;
      ready_mode = READY_HIGH;
    end

    wait_entries_gone(16 * 8191 + 4 * TIMEOUT_WINDOW);
    foreach (spread[i]) spread[i] = '{longint'(1) << 40, -(longint'(1) << 40)};
    foreach (batch[i]) begin
      int round = batch_round[i];
      expect_prompt_timeout(batch[i], 0, $sformatf("class 8191 inserted after a hold of %0d ticks", holds[round]));
      if (model.insert_by_context.exists(batch[i])) begin
        insert_record entry = model.inserts[model.insert_by_context[batch[i]]];
        longint after = entry.outcome_cycle - model.tick_cycle(model.deadline_high(entry));
        if (entry.outcome != TIMED_OUT || model.tick_cycle(model.deadline_high(entry)) < 0) continue;
        if (after < spread[round][0]) spread[round][0] = after;
        if (after > spread[round][1]) spread[round][1] = after;
      end
    end
    for (int round = 0; round < 2; round++) begin
      if (spread[round][0] > spread[round][1]) begin
        $display("timeout_after_hold: hold of %0d ticks, no entry of class 8191 timed out after its deadline tick", holds[round]);
      end else begin
        $display("timeout_after_hold: hold of %0d ticks, 24 entries of class 8191 timed out %0d to %0d cycles after their deadline tick",
                 holds[round], spread[round][0], spread[round][1]);
      end
    end
  endtask

  // Lookups offered one at a time under completion backpressure until one stays unaccepted, which
  // transfers once ready returns. From the given position on they take the keys of the tail in
  // turn, the others fresh keys. With pair_last set, the insert of the tail's last key is offered in
  // the same cycle as its lookup. Returns how many were accepted.
  task automatic lookups_until_refused(int tail_from, bit [51:0] tail[$], bit pair_last, output int accepted,
                                       output bit [63:0] paired_context, ref bit [29:0] tail_tags[$]);
    bit [29:0] tag;
    longint start;
    accepted = 0;
    paired_context = 0;
    forever begin
      int place = accepted - tail_from;
      if (place >= 0 && place < tail.size()) begin
        bit paired = pair_last && place == tail.size() - 1;
        tag = lookup(tail[place], paired ? EXPECT_ANY : EXPECT_UNMATCHED);
        if (paired) paired_context = insert(tail[place], 7);
        tail_tags.push_back(tag);
      end else begin
        tag = lookup(fresh_key(), EXPECT_UNMATCHED);
      end
      start = cycle;
      while (!model.lookup_by_tag.exists(tag) && cycle - start < 64) wait_cycles(1);
      if (!model.lookup_by_tag.exists(tag)) break;
      accepted++;
      if (accepted > 400) begin
        model.fail("lkp_ready never fell under completion backpressure");
        break;
      end
    end
  endtask

  // A first, short hold of fresh lookups counts how many the design takes before lkp_ready falls.
  // Completion ready stays under manual control afterwards.
  task automatic count_held_lookups(output int capacity);
    bit [51:0] no_tail[$];
    bit [63:0] no_context;
    bit [29:0] no_tags[$];
    ready_mode = READY_MANUAL;
    manual_ready = 0;
    lookups_until_refused(1000, no_tail, 0, capacity, no_context, no_tags);
    manual_ready = 1;
    settle(200);
  endtask

  // A later hold, whose lookups take the tail's keys from tail_from on, must take as many lookups
  // as the first one. Otherwise the tail's lookups need not be the ones held in the shell.
  // Completion ready is still low on return.
  task automatic hold_lookups(string test, int capacity, int tail_from, bit [51:0] tail[$], bit pair_last,
                              output bit [63:0] paired_context, ref bit [29:0] tail_tags[$]);
    int accepted;
    tail_tags.delete();
    manual_ready = 0;
    lookups_until_refused(tail_from, tail, pair_last, accepted, paired_context, tail_tags);
    if (accepted != capacity) begin
      model.fail($sformatf("%s: %0d lookups taken before lkp_ready fell, %0d in the first hold", test, accepted, capacity));
    end
  endtask

  // An insert of class value 0 waits in the shell behind lookups of its key, which wait in front
  // of the dispatcher while completion backpressure holds the unmatched completions of earlier
  // lookups. The hold lasts 7,500 ticks, so the entry is armed that long after its deadline, and it
  // must time out at once when ready returns. Lookups that miss in both tables leave the tiles
  // free, so the scan keeps running and its reference stays close to the tick count. A short
  // first hold counts the lookups that the design takes before lkp_ready falls, and in the long
  // hold the last three of as many are of the key. The count must come out the same, or the key's
  // lookups need not be the ones held in the shell.
  task automatic test_timeout_behind_lookup();
    localparam int HOLD_TICKS = 7500;
    bit [51:0] tail[$];
    bit [51:0] key;
    bit [63:0] wake_context, no_context;
    bit [29:0] tags[$];
    longint hold_set, released, start;
    int capacity;
    watchdog_limit = 140000;
    start_test();
    set_classes('{0, 64, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    key = fresh_key();
    count_held_lookups(capacity);

    hold_set = cycle;
    repeat (3) tail.push_back(key);
    hold_lookups("timeout_behind_lookup", capacity, capacity - 3, tail, 0, no_context, tags);
    wake_context = insert(key, 0);
    start = cycle;
    while (!model.insert_by_context.exists(wake_context) && cycle - start < 100) wait_cycles(1);
    if (!model.insert_by_context.exists(wake_context)) model.fail("timeout_behind_lookup: the insert was not accepted under backpressure");
    wait_cycles(int'(hold_set + 16 * HOLD_TICKS - cycle));

    manual_ready = 1;
    ready_mode = READY_HIGH;
    released = cycle + 2;
    wait_insert_accepted(wake_context);
    start = cycle;
    while (model.inserts[model.insert_by_context[wake_context]].outcome == PENDING && cycle - start < 4 * TIMEOUT_WINDOW) wait_cycles(1);
    -> hold_report;
    expect_prompt_timeout(wake_context, released, $sformatf("class value 0 held behind a lookup for %0d ticks", HOLD_TICKS));
    $display("timeout_behind_lookup: %0d lookups taken before lkp_ready fell, insert accepted in cycle %0d, completion ready low from cycle %0d to %0d, %0s in cycle %0d",
             capacity, accept_cycle_of_insert(wake_context), hold_set + 2, released - 1,
             model.inserts[model.insert_by_context[wake_context]].outcome.name(),
             model.inserts[model.insert_by_context[wake_context]].outcome_cycle);
    settle(100);
  endtask

  // Inserts whose keys share one table A bucket pass its lock one at a time, so a burst of 40
  // fills the in-flight list and the later ones wait in the shell. The waiting keys are looked up
  // in the cycle after their inserts and must match, every one of them in even rounds and every
  // other one in odd rounds. The rest are looked up afterwards.
  task automatic test_lookup_behind_waiting_insert();
    bit [51:0] keys[$];
    bit [51:0] unread[$];
    bit [63:0] contexts[$];
    bit [29:0] tags[$];
    longint low_before;
    int exact = 0;
    watchdog_limit = 60000;
    start_test();
    for (int round = 0; round < 8; round++) begin
      keys_sharing(1, 0, 40, keys);
      unread.delete();
      low_before = ins_ready_low_cycles;
      foreach (keys[i]) begin
        bit [63:0] wake_context = insert(keys[i], 7);
        if (i >= 16 && (round % 2 == 0 || i % 2 == 0)) begin
          contexts.push_back(wake_context);
          tags.push_back(lookup_behind(wake_context, keys[i], EXPECT_MATCHED));
        end else begin
          unread.push_back(keys[i]);
        end
      end
      settle(200);
      $display("lookup_behind_waiting_insert: round %0d, ins_ready low for %0d cycles", round, ins_ready_low_cycles - low_before);
      foreach (unread[i]) void'(lookup(unread[i], EXPECT_MATCHED));
      settle(40);
    end
    foreach (tags[i]) if (accept_cycle_of_lookup(tags[i]) == accept_cycle_of_insert(contexts[i]) + 1) exact++;
    $display("lookup_behind_waiting_insert: %0d of %0d lookups accepted in the cycle after their insert", exact, tags.size());
  endtask

  // Inserts held in the shell and the lookups that meet them

  // The lookup with this tag matched the insert with this wake context
  function automatic void expect_match(bit [29:0] tag, bit [63:0] wake_context, string what);
    lookup_record request;
    if (!model.lookup_by_tag.exists(tag) || !model.insert_by_context.exists(wake_context)) begin
      model.fail($sformatf("%s: the lookup with tag 0x%08h or the insert with context 0x%016h was never accepted",
                           what, tag, wake_context));
      return;
    end
    request = model.lookups[model.lookup_by_tag[tag]];
    if (request.outcome != FOUND || request.insert_id != model.insert_by_context[wake_context]) begin
      model.fail($sformatf("%s: the lookup of cycle %0d (tag 0x%08h) ended %s, expected a match of the insert of cycle %0d (context 0x%016h)",
                           what, request.cycle, tag, request.outcome.name(), accept_cycle_of_insert(wake_context),
                           wake_context));
    end
  endfunction

  // The insert ended in a match or a refusal, so it is no longer live
  function automatic insert_outcome_t expect_ended(bit [63:0] wake_context, string what);
    insert_record entry;
    if (!model.insert_by_context.exists(wake_context)) begin
      model.fail($sformatf("%s: the insert with context 0x%016h was never accepted", what, wake_context));
      return PENDING;
    end
    entry = model.inserts[model.insert_by_context[wake_context]];
    if (!(entry.outcome inside {MATCHED, REFUSED})) begin
      model.fail($sformatf("%s: the insert of cycle %0d (%s, context 0x%016h) is %s, expected matched or refused",
                           what, entry.cycle, model.key_text(entry.key), wake_context, entry.outcome.name()));
    end
    return entry.outcome;
  endfunction

  // An insert held in the shell behind a burst of 24 that shares one table A bucket, the lookup
  // of its key at the given delay behind it, and inserts of fresh keys behind those. The lookup
  // must take the held insert and leave nothing for a second lookup of the key. A mask other than
  // 0 is written to ECC_INJECT just ahead of the held insert and read back behind the fresh keys.
  task automatic insert_held_behind_burst(int delay, int follower_count, bit [63:0] mask, string what,
                                          ref bit [51:0] burst[$], ref bit [51:0] followers[$]);
    bit [51:0] key;
    bit [63:0] wake_context;
    bit [29:0] tag;
    keys_sharing(1, 0, 24, burst);
    foreach (burst[i]) void'(insert(burst[i], 7));
    if (mask != 0) write_register(REG_ECC_INJECT, mask);
    key = fresh_key();
    wake_context = insert(key, 7);
    tag = lookup_behind(wake_context, key, EXPECT_MATCHED, delay);
    followers.delete();
    for (int i = 0; i < follower_count; i++) begin
      followers.push_back(fresh_key());
      void'(insert(followers[$], 7));
    end
    if (mask != 0) request_read(REG_ECC_INJECT);
    settle(100);
    expect_match(tag, wake_context, what);
    void'(lookup(key, EXPECT_UNMATCHED));
  endtask

  // Inserts that share one table A bucket pass its lock one at a time, so behind a burst of 24 the
  // in-flight list stays full and each later insert waits in the shell for a few tens of cycles:
  // in the skid buffer's spare place, then at its head, then in the hash register. The key of such
  // an insert is looked up at a growing delay behind it, which meets it in each place and at last
  // in the list. The lookup must match with the insert's context, and the insert must give no
  // completion of its own and not stay live: a second lookup is unmatched, STATUS counts no entry
  // for it at rest, and a seed write after the last round is taken.
  task automatic test_held_insert_taken();
    bit [51:0] burst[$], followers[$];
    bit [63:0] mask, written;
    bit [63:0] fatal_before, fatal_after, corrected_before, corrected_after;
    watchdog_limit = 80000;
    start_test();

    for (int round = 0; round < 24; round++) begin
      insert_held_behind_burst(1 + 2 * round, round % 3, 0,
                               $sformatf("lookup %0d cycles behind an insert held behind a full list", 1 + 2 * round),
                               burst, followers);
      foreach (burst[i]) void'(lookup(burst[i], EXPECT_MATCHED));
      foreach (followers[i]) void'(lookup(followers[i], EXPECT_MATCHED));
      settle(300);
      request_read(REG_STATUS);
      wait_drained();
    end

    // An error mask goes with the insert that a lookup takes, so it is written nowhere. The error
    // counters stay put, and the next insert carries no mask and is found.
    for (int round = 0; round < 8; round++) begin
      mask = round[0] ? 64'd3 << (9 * round % 62) : 64'd1 << (7 * round + 2);
      read_register(REG_ECC_FATAL, fatal_before);
      read_register(REG_ECC_CORRECTED, corrected_before);
      insert_held_behind_burst(1 + round % 4, 1, mask,
                               $sformatf("lookup behind a held insert with error mask 0x%016h", mask), burst, followers);
      void'(lookup(followers[0], EXPECT_MATCHED));
      foreach (burst[i]) void'(lookup(burst[i], EXPECT_MATCHED));
      settle(60);
      read_register(REG_ECC_FATAL, fatal_after);
      read_register(REG_ECC_CORRECTED, corrected_after);
      if (fatal_after != fatal_before || corrected_after != corrected_before) begin
        model.fail($sformatf("insert with error mask 0x%016h taken in the shell: ECC_FATAL went from %0d to %0d and ECC_CORRECTED from %0d to %0d",
                             mask, fatal_before, fatal_after, corrected_before, corrected_after));
      end
    end

    // Nothing is live any more, so a seed write is taken
    settle(300);
    written = 64'h5a3c_0f96_e1d2_b487;
    write_register(REG_SEED_A, written);
    request_read(REG_SEED_A);
    request_read(REG_STATUS);
    wait_drained();
    hash = new(slots_per_bucket, written, SEED_B_RESET);
    read_counters();
  endtask

  // Two inserts of one key with a lookup behind them, with the repeat held in the shell behind a
  // full in-flight list. The first copy is held there too, waits in the list for its bucket's lock
  // (a key of the burst's bucket, fifth in the burst), or is already in the table. The lookup takes
  // one copy and the other is refused, or stays live where the lookup took the repeat or the first
  // copy was gone before the repeat's check, as the interface allows for repeated inserts. A second
  // lookup takes any copy still live and a third must be unmatched, so every copy ends in exactly
  // one completion or one match.
  task automatic test_held_repeat_taken();
    bit [51:0] burst[$];
    bit [51:0] key;
    bit [63:0] first, second;
    insert_outcome_t outcomes[2];
    int placed = 0, refused = 0;
    int delay;
    watchdog_limit = 80000;
    start_test();
    for (int round = 0; round < 24; round++) begin
      int place = round % 3;
      delay = 1 + 3 * (round / 3);
      keys_sharing(1, 0, 25, burst);
      key = burst.pop_back();
      if (place == 2) begin
        first = insert(key, 7);
        settle(60);
      end
      foreach (burst[i]) begin
        void'(insert(burst[i], 7));
        if (place == 1 && i == 3) first = insert(key, 7);
      end
      if (place == 0) begin
        first = insert(key, 7);
        if (round % 2 == 1) begin
          burst.push_back(fresh_key());
          void'(insert(burst[$], 7));
        end
      end
      second = insert(key, 7);
      void'(lookup_behind(second, key, EXPECT_MATCHED, delay));
      settle(100);
      void'(lookup(key, EXPECT_ANY));
      settle(60);
      void'(lookup(key, EXPECT_UNMATCHED));
      foreach (burst[i]) void'(lookup(burst[i], EXPECT_MATCHED));
      settle(60);
      outcomes[0] = expect_ended(first, "first of two inserts of one key, looked up twice");
      outcomes[1] = expect_ended(second, "repeat held in the shell, looked up twice");
      if (outcomes[0] == MATCHED && outcomes[1] == MATCHED) placed++;
      if (outcomes[0] == REFUSED || outcomes[1] == REFUSED) refused++;
    end
    $display("held_repeat_taken: %0d rounds with a copy refused, %0d with both copies matched", refused, placed);
    read_counters();
  endtask

  // A lookup held in the shell by completion backpressure, accepted before the insert of its key,
  // which then waits in the shell as well: in the hash register behind the lookup, at the skid
  // buffer's head behind another such insert, or in its spare place behind a further insert. The
  // lookups are the last ones taken before lkp_ready falls (see timeout_behind_lookup), or the last
  // but one. In the last scenario the insert is offered in the same cycle as its lookup, and the
  // order is free. Once ready returns, a lookup accepted before its key's insert must be unmatched,
  // and the entry must stay live for the lookup that is offered at once behind the hold.
  task automatic test_held_insert_after_lookup();
    bit [51:0] tail[$], others[$];
    bit [51:0] key, other, filler;
    bit [63:0] key_context, last_context, paired_context;
    bit [29:0] tags[$];
    bit [29:0] again;
    int capacity, scenario;
    int same_cycle = 0;
    watchdog_limit = 80000;
    start_test();
    count_held_lookups(capacity);

    for (int round = 0; round < 16; round++) begin
      scenario = round % 4;
      key = fresh_key();
      other = fresh_key();
      tail.delete();
      if (scenario == 1 || scenario == 2) tail.push_back(other);
      tail.push_back(key);
      hold_lookups("held_insert_after_lookup", capacity, capacity - tail.size() - round / 8, tail, scenario == 3,
                   paired_context, tags);

      // Inserts behind the held lookups
      others.delete();
      if (scenario == 3) begin
        key_context = paired_context;
        if (accept_cycle_of_insert(key_context) == accept_cycle_of_lookup(tags[$])) same_cycle++;
      end
      if (scenario == 1 || scenario == 2) begin
        void'(insert(other, 7));
        others.push_back(other);
      end
      if (scenario == 2 || scenario == 3) begin
        filler = fresh_key();
        last_context = insert(filler, 7);
        others.push_back(filler);
      end
      if (scenario != 3) key_context = insert(key, 7);
      if (scenario != 2) begin
        filler = fresh_key();
        last_context = insert(filler, 7);
        others.push_back(filler);
      end
      wait_insert_accepted(last_context);
      wait_cycles(16);

      // Released, with the key looked up again at once
      again = lookup(key, (scenario == 3) ? EXPECT_ANY : EXPECT_MATCHED);
      manual_ready = 1;
      settle(100);
      if (model.lookups[model.lookup_by_tag[again]].outcome == FOUND) expect_match(again, key_context, "lookup offered behind the hold");
      else if (model.lookups[model.lookup_by_tag[tags[$]]].outcome != FOUND) model.fail("held_insert_after_lookup: no lookup took the key's insert");
      expect_outcome(key_context, MATCHED, "insert accepted behind a held lookup of its key, then looked up");
      void'(lookup(key, EXPECT_UNMATCHED));
      foreach (others[i]) void'(lookup(others[i], EXPECT_MATCHED));
      settle(60);
    end
    $display("held_insert_after_lookup: %0d of 4 inserts offered with their lookup accepted in the same cycle", same_cycle);
    read_counters();
  endtask

  // Seed writes behind an insert held in the shell

  typedef enum int {WRITE_AT_HEAD, WRITE_THEN_READ, READ_THEN_WRITE, RESERVED_THEN_WRITE, READ_AT_HEAD,
                    WRITE_AFTER_LOOKUP} packets_behind_t;

  // The seed registers at rest after one seed write since reset, refused or taken, with no entry live
  task automatic expect_seed_write(bit refused, bit [63:0] written, string what, output bit seen_refused);
    bit [63:0] status;
    bit [63:0] refusals;
    bit [63:0] seed;
    read_counters();
    status = model.read_value[REG_STATUS];
    refusals = model.read_value[REG_SEED_REFUSED];
    read_register(REG_SEED_A, seed);
    seen_refused = status[0];
    if (status[0] != refused) begin
      model.fail($sformatf("%s: STATUS.seed_refused read %0d at rest, expected %0d", what, status[0], refused));
    end
    if (refusals != 64'(refused)) begin
      model.fail($sformatf("%s: SEED_REFUSED read %0d at rest, expected %0d", what, refusals, refused));
    end
    if (seed != (refused ? SEED_A_RESET : written)) begin
      model.fail($sformatf("%s: SEED_A read 0x%016h, expected 0x%016h", what, seed, refused ? SEED_A_RESET : written));
    end
    if (status[29:16] != 0) model.fail($sformatf("%s: STATUS live entries read %0d at rest, expected 0", what, status[29:16]));
  endtask

  // A lookup L0 of a key is the last one taken before completion backpressure stops the lookup
  // stream (see timeout_behind_lookup), so the insert X of the key waits in the hash register
  // behind it and the packets that follow X wait in the skid buffer. Once ready returns, L0 must
  // be unmatched, and the lookup L of the key, 0 to 2 lookups behind L0 and accepted after those
  // packets, must match X. A seed write among them was accepted while X was live, so it must be
  // refused although L consumes X soon after. The model leaves such a write unchecked, so each
  // round reads the seed registers itself. A STATUS read behind X is held only to what the
  // interface fixes for a read, and a seed write accepted once L has completed must be taken.
  task automatic test_seed_behind_taken_insert();
    string placements[6] = '{"seed write at the skid head", "seed write at the skid head and a STATUS read behind it",
                             "STATUS read at the skid head and a seed write behind it",
                             "reserved opcode at the skid head and a seed write behind it",
                             "STATUS read at the skid head, seed write after L", "seed write after L"};
    string gaps[3] = '{"L right behind L0", "one lookup between L0 and L", "two lookups between L0 and L"};
    bit [51:0] tail[$];
    bit [51:0] key;
    bit [63:0] key_context, no_context, written, status;
    bit [29:0] tags[$];
    bit [29:0] tag;
    packets_behind_t behind;
    bit refused, seen_refused;
    string what;
    longint start, released;
    int capacity, distance;
    watchdog_limit = 150000;
    start_test();
    count_held_lookups(capacity);

    for (int round = 0; round < 18; round++) begin
      behind = packets_behind_t'(round % 6);
      distance = round / 6;
      refused = behind inside {WRITE_AT_HEAD, WRITE_THEN_READ, READ_THEN_WRITE, RESERVED_THEN_WRITE};
      what = $sformatf("%s, %s", placements[behind], gaps[distance]);
      start_test();
      key = fresh_key();
      written = 64'h3c5a_96f0_d2e1_87b4 ^ (64'(round + 1) << 44);

      // L0 held in the shell, L behind it
      tail.delete();
      tail.push_back(key);
      if (distance == 0) tail.push_back(key);
      hold_lookups("seed_behind_taken_insert", capacity, capacity - 1, tail, 0, no_context, tags);
      if (distance == 0) begin
        tag = tags[1];
        model.expect_by_tag[tag] = EXPECT_MATCHED;
      end else begin
        for (int i = 1; i < distance; i++) void'(lookup(fresh_key(), EXPECT_UNMATCHED));
        tag = lookup(key, EXPECT_MATCHED);
      end

      // X and the packets behind it
      key_context = insert(key, 7);
      case (behind)
        WRITE_AT_HEAD, WRITE_THEN_READ: write_register(REG_SEED_A, written);
        READ_THEN_WRITE, READ_AT_HEAD: request_read(REG_STATUS);
        RESERVED_THEN_WRITE: insert_queue.push_back(insert_packet(fresh_key(), next_context(), 7, 5));
        default: ;
      endcase
      case (behind)
        WRITE_THEN_READ: request_read(REG_STATUS);
        READ_THEN_WRITE, RESERVED_THEN_WRITE: write_register(REG_SEED_A, written);
        default: ;
      endcase
      start = cycle;
      while ((insert_queue.size() > 0 || ins_valid) && cycle - start < 100) wait_cycles(1);
      if (insert_queue.size() > 0 || ins_valid) model.fail($sformatf("%s: packets not all accepted under backpressure", what));
      wait_cycles(16);

      // Released
      manual_ready = 1;
      released = cycle;
      wait_lookup(tag);
      if (!refused) write_register(REG_SEED_A, written);
      settle(100);

      // Outcomes of L0, L and X
      if (accept_cycle_of_lookup(tag) <= released) model.fail($sformatf("%s: L accepted before ready returned", what));
      if (model.lookups[model.lookup_by_tag[tags[0]]].outcome != NOT_FOUND) begin
        model.fail($sformatf("%s: L0 ended %s, expected unmatched", what, model.lookups[model.lookup_by_tag[tags[0]]].outcome.name()));
      end
      expect_match(tag, key_context, what);
      expect_outcome(key_context, MATCHED, what);

      // The read behind X
      if (behind inside {WRITE_THEN_READ, READ_THEN_WRITE, READ_AT_HEAD}) begin
        status = model.read_value[REG_STATUS];
        if (status[0] != (behind == WRITE_THEN_READ)) begin
          model.fail($sformatf("%s: STATUS.seed_refused read %0d behind X, expected %0d", what, status[0], behind == WRITE_THEN_READ));
        end
        if (status[29:16] > 1) model.fail($sformatf("%s: STATUS live entries read %0d behind X, expected 0 or 1", what, status[29:16]));
      end

      // X is gone, and the seed write's outcome stays
      void'(lookup(key, EXPECT_UNMATCHED));
      expect_seed_write(refused, written, what, seen_refused);
      $display("seed_behind_taken_insert: %s: STATUS.seed_refused %0d at rest, L accepted %0d cycles after ready rose",
               what, seen_refused, accept_cycle_of_lookup(tag) - released);
    end
  endtask

  // A lookup is held only while a put of its key stays in the update channel to its tile, and one
  // dispatched in the cycle in which the tile takes that put must still find the entry. Lookups of
  // other keys of one table A bank, one a cycle, keep that bank's probes ahead of its updates, so its
  // update queue fills and the tile's update_ready falls and rises again. Inserts into the bank
  // meanwhile have their puts wait in the channel, and each key is looked up at its own delay behind
  // its insert, so lookups meet their put waiting with ready low, second in the channel, and leaving
  // in the lookup's cycle. Every one must match.
  task automatic test_lookup_beside_leaving_put();
    bit [51:0] key;
    bit [63:0] wake_context;
    bit [1:0] bank;
    watchdog_limit = 80000;
    start_test();
    for (int round = 0; round < 16; round++) begin
      bank = 2'(round % 4);
      for (int i = 0; i < 160; i++) void'(lookup(key_in_bank(0, bank), EXPECT_UNMATCHED));
      for (int i = 0; i < 24; i++) begin
        key = key_in_bank(0, bank);
        wake_context = insert(key, 7);
        void'(lookup_behind(wake_context, key, EXPECT_MATCHED, 1 + (5 * i + 3 * round) % 40));
      end
      settle(100);
    end
    read_counters();
  endtask

  // Requests that meet a displacement of their key

  // A full bucket pair and one more key X of the pair, whose put names a resident as its victim.
  // Every resident is looked up and inserted again one cycle later, one key a cycle, so the put of X
  // waits behind the probes and the victim has left the table before it arrives. A second lookup of
  // each key follows once those probes are through, while the put's stash entry for the victim may
  // still wait for its reply. It must match the new entry of its key, and the first one the old entry.
  task automatic test_lookup_meets_pending_stash();
    bit [51:0] keys[$];
    bit [63:0] contexts[$];
    bit [29:0] tags[$];
    int capacity;
    watchdog_limit = 60000;
    start_test();
    capacity = 2 * slots_per_bucket;
    for (int round = 0; round < 8; round++) begin
      keys_sharing(1, 1, capacity + 1, keys);
      for (int i = 0; i < capacity; i++) void'(insert(keys[i], 7));
      settle(100);

      contexts.delete();
      tags.delete();
      wait_insert_accepted(insert(keys[capacity], 7));
      wait_cycles(1);
      for (int i = 0; i < capacity; i++) begin
        void'(lookup(keys[i], EXPECT_MATCHED));
        wait_cycles(1);
        contexts.push_back(insert(keys[i], 7));
      end
      wait_cycles(2 + round % 4);
      for (int i = 0; i < capacity; i++) tags.push_back(lookup(keys[(i + round) % capacity], EXPECT_MATCHED));
      settle(100);
      foreach (tags[i]) begin
        int index = (i + round) % capacity;
        expect_match(tags[i], contexts[index], "lookup of a key inserted again after a lookup took it from a full pair");
      end
      foreach (keys[i]) void'(lookup(keys[i], (i < capacity) ? EXPECT_UNMATCHED : EXPECT_MATCHED));
      settle(40);
    end
  endtask

  // A fresh key whose buckets lie in the banks of the given key's buckets in both tables, in
  // other rows, so its probe or find reads both banks of that bucket pair
  function automatic bit [51:0] key_beside_pair(bit [51:0] key);
    bit [51:0] other;
    do other = random.next()[51:0];
    while (used_keys.exists(other) || bank_of(0, other) != bank_of(0, key) || bank_of(1, other) != bank_of(1, key) ||
           hash.bucket(0, other) == hash.bucket(0, key) || hash.bucket(1, other) == hash.bucket(1, key));
    used_keys[other] = 1;
    return other;
  endfunction

  // Hinted puts into a full bucket pair that wait in the update channels. An insert X into the
  // full pair starts a chain of moves. A while after X, lookups of other rows of the pair's two
  // banks come one a cycle, so the banks serve only probes, and four inserts of such rows fill their
  // update queues. The next hinted put then waits in the channel with update_ready low: the put of
  // X itself where the lookups start at once, or a mover's put where they start later. Every key of
  // the pair is looked up twice in consecutive cycles meanwhile, X last, because its lookups wait
  // for its put. The first lookup must match and the second must be unmatched, also where the key
  // is the hint of the waiting put.
  task automatic test_lookup_beside_hinted_put();
    bit [51:0] keys[$];
    bit [51:0] fillers[$];
    int count;
    int key_index;
    watchdog_limit = 80000;
    start_test();
    for (int round = 0; round < 16; round++) begin
      keys_sharing(1, 1, 2 * slots_per_bucket + 1, keys);
      count = keys.size();
      for (int i = 0; i < count - 1; i++) void'(insert(keys[i], 7));
      settle(100);
      wait_insert_accepted(insert(keys[count - 1], 7));
      wait_cycles((round % 2 == 0) ? round / 2 : 20 + 4 * round);

      fillers.delete();
      for (int i = 0; i < 24; i++) void'(lookup(key_beside_pair(keys[0]), EXPECT_UNMATCHED));
      for (int i = 0; i < 4; i++) begin
        fillers.push_back(key_beside_pair(keys[0]));
        void'(insert(fillers[i], 7));
      end
      for (int i = 0; i < count; i++) begin
        key_index = (i == count - 1) ? i : (i + round) % (count - 1);
        for (int j = 0; j < 2; j++) void'(lookup(key_beside_pair(keys[0]), EXPECT_UNMATCHED));
        void'(lookup(keys[key_index], EXPECT_MATCHED));
        void'(lookup(keys[key_index], EXPECT_UNMATCHED));
      end
      for (int i = 0; i < 24; i++) void'(lookup(key_beside_pair(keys[0]), EXPECT_UNMATCHED));
      settle(100);
      foreach (fillers[i]) void'(lookup(fillers[i], EXPECT_MATCHED));
      settle(40);
    end
  endtask

  // Inserts of keys whose entries were consumed one or two cycles earlier. Completion backpressure
  // in long stretches with 300 matching lookups, all of one table A bank, fills that tile's queues,
  // so a lookup can wait in the probe channel after it is dispatched. Among them are lookups of 16
  // further keys of the bank, each followed on the insert stream by an insert of its key, the even
  // ones one cycle after the lookup's acceptance and the odd ones two. The lookup comes first, so
  // the key is no longer live and the insert is a new entry, which a later lookup must match.
  task automatic test_insert_after_consuming_lookup();
    bit [51:0] keys[$];
    bit [51:0] reused[$];
    bit [63:0] originals[$];
    bit [63:0] contexts[$];
    bit [29:0] tags[$];
    longint start;
    int next;
    watchdog_limit = 60000;
    start_test();
    for (int i = 0; i < 300; i++) keys.push_back(key_in_bank(0, 0));
    for (int i = 0; i < 16; i++) reused.push_back(key_in_bank(0, 0));
    foreach (keys[i]) void'(insert(keys[i], 7));
    foreach (reused[i]) originals.push_back(insert(reused[i], 7));
    settle(100);

    ready_in_stretches(800, 2300, 20, 100);
    foreach (keys[i]) begin
      if (i % 18 == 10 && tags.size() < reused.size()) tags.push_back(lookup(reused[tags.size()], EXPECT_MATCHED));
      void'(lookup(keys[i], EXPECT_MATCHED));
    end
    start = cycle;
    while (contexts.size() < reused.size()) begin
      next = contexts.size();
      if (next % 2 == 0 ? lkp_valid && lkp_ready === 1'b1 && lkp_data[81:52] == tags[next] :
                          model.lookup_by_tag.exists(tags[next])) begin
        contexts.push_back(insert(reused[next], 7));
      end
      wait_or_give_up(start, 20000, "insert_after_consuming_lookup: lookups not all accepted");
    end
    while (lookup_queue.size() > 0 || lkp_valid) wait_or_give_up(start, 20000, "insert_after_consuming_lookup: lookups not all accepted");
    ready_mode = READY_HIGH;
    settle(100);

    foreach (contexts[i]) begin
      $display("insert_after_consuming_lookup: lookup accepted in cycle %0d, insert of its key in cycle %0d",
               accept_cycle_of_lookup(tags[i]), accept_cycle_of_insert(contexts[i]));
      expect_match(tags[i], originals[i], "lookup of a live key under backpressure");
      expect_outcome(contexts[i], PENDING, "insert of a key accepted after the lookup that consumed its entry");
      tags[i] = lookup(reused[i], EXPECT_MATCHED);
    end
    settle(60);
    foreach (contexts[i]) expect_match(tags[i], contexts[i], "lookup of a key inserted again after a lookup consumed it");
  endtask

  // More keys of one bucket pair than the pair, the stash and the in-flight list can take, then one
  // more key K of the pair with a STATUS read right behind it. The full list holds the insert port,
  // so K and the read wait there. Lookups of the other keys are not held by that wait, and they must
  // all match and free the list, so that K and the read are accepted and the read is answered. A
  // lookup of K sent after K's acceptance must then match it. No ticks come, so nothing times out.
  task automatic test_lookup_behind_held_config();
    bit [51:0] keys[$];
    bit [51:0] key;
    bit [63:0] key_context;
    bit [29:0] tags[$];
    bit [29:0] key_tag;
    longint start, sent;
    watchdog_limit = 60000;
    start_test();
    keys_sharing(1, 1, 2 * slots_per_bucket + 12 + 16 + 1, keys);
    key = keys.pop_back();
    foreach (keys[i]) void'(insert(keys[i], 7));
    key_context = insert(key, 7);
    request_read(REG_STATUS);
    wait_cycles(400);

    sent = cycle;
    foreach (keys[i]) tags.push_back(lookup(keys[i], EXPECT_MATCHED));
    foreach (tags[i]) wait_lookup(tags[i]);
    wait_insert_accepted(key_context);
    start = cycle;
    while (queued_reads > 0 || model.pending_reads.size() > 0) begin
      wait_or_give_up(start, 5000, "lookup_behind_held_config: the STATUS read behind K was not accepted or not answered");
    end
    $display("lookup_behind_held_config: lookups sent in cycle %0d, K accepted in cycle %0d, %0d lookups answered",
             sent, accept_cycle_of_insert(key_context), tags.size());

    key_tag = lookup(key, EXPECT_MATCHED);
    wait_lookup(key_tag);
    expect_match(key_tag, key_context, "lookup of K sent after its acceptance");
    settle(100);
  endtask

  // Arms of one wheel SRAM from several tiles

  // A fresh key whose table A bucket lies in the given tile and has its deadlines in the given
  // wheel SRAM (bits [2:1] of the bucket)
  function automatic bit [51:0] key_in_wheel_bank(int tile_index, int wheel_bank);
    bit [51:0] key;
    bit [10:0] bucket;
    do begin
      key = random.next()[51:0];
      bucket = hash.bucket(0, key);
    end while (used_keys.exists(key) || hash.tile(0, key) != tile_index || int'(bucket[2:1]) != wheel_bank);
    used_keys[key] = 1;
    return key;
  endfunction

  // Keys that table B holds in the given tile, in the given bank or wheel SRAM (-1 for any). Each
  // group starts with the keys that fill one table A bucket, which go to the anchors and must be
  // inserted first, and then takes up to per_group keys that share that bucket.
  task automatic spill_keys(int tile_index, int bank, int wheel_bank, int count, int per_group,
                            ref bit [51:0] anchors[$], ref bit [51:0] keys[$]);
    bit [51:0] basis[$];
    hash.kernel(1, 0, basis);
    while (keys.size() < count) begin
      bit [51:0] base = fresh_key();
      int taken = 0;
      anchors.push_back(base);
      for (int number = 1; anchors.size() % slots_per_bucket != 0 || taken < per_group && keys.size() < count; number++) begin
        bit [51:0] key = hash.member(base, basis, number);
        bit [10:0] bucket = hash.bucket(1, key);
        if (used_keys.exists(key)) continue;
        if (anchors.size() % slots_per_bucket != 0) begin
          used_keys[key] = 1;
          anchors.push_back(key);
        end else if (hash.tile(1, key) == tile_index && (bank < 0 || int'(bank_of(1, key)) % 2 == bank) &&
                     (wheel_bank < 0 || wheel_row_of(1, bucket) % 4 == wheel_bank)) begin
          used_keys[key] = 1;
          keys.push_back(key);
          taken++;
        end
      end
    end
  endtask

  // Inserts at full rate into table A tiles 0 and 1 in turn, each looked up 300 cycles after it
  // is accepted, all with their deadlines in wheel SRAM 1. That SRAM takes fewer arms a cycle
  // than the inserts bring, so both tiles' arm queues for it stay backed up through the burst.
  // Early in the burst come two entries of the 2-tick class that table B holds in tiles 2 and 3,
  // also armed in SRAM 1, and each must time out within the window after its deadline tick.
  task automatic test_timeout_behind_arms();
    localparam int BURST = 1600;
    bit [51:0] key;
    bit [51:0] anchors[$];
    bit [51:0] spilled[$];
    bit [63:0] wake_context;
    bit [63:0] victims[$];
    longint burst_start;
    longint low_before;
    watchdog_limit = 40000;
    start_test();
    set_classes('{2, 64, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    spill_keys(2, -1, 1, 1, 1, anchors, spilled);
    spill_keys(3, -1, 1, 2, 1, anchors, spilled);
    foreach (anchors[i]) void'(insert(anchors[i], 7));
    settle(100);

    for (int i = 0; i < BURST; i++) begin
      if (i == 200) foreach (spilled[v]) victims.push_back(insert(spilled[v], 0));
      key = key_in_wheel_bank(i % 2, 1);
      wake_context = insert(key, 7);
      void'(lookup_behind(wake_context, key, EXPECT_MATCHED, 300));
    end
    burst_start = cycle;
    low_before = ins_ready_low_cycles;
    settle(100);
    $display("timeout_behind_arms: %0d inserts in %0d cycles, ins_ready low for %0d cycles", BURST + victims.size(),
             cycle - burst_start, ins_ready_low_cycles - low_before);
    wait_timeouts();
    foreach (victims[v]) begin
      expect_prompt_timeout(victims[v], 0, "2-tick entry of table B armed beside a burst of arms from tiles 0 and 1");
      if (model.insert_by_context.exists(victims[v])) begin
        insert_record entry = model.inserts[model.insert_by_context[victims[v]]];
        $display("timeout_behind_arms: 2-tick entry of tile %0d accepted in cycle %0d, %s %0d cycles after its deadline tick",
                 2 + v, entry.cycle, entry.outcome.name(), entry.outcome_cycle - model.tick_cycle(model.deadline_high(entry)));
      end
    end
    foreach (anchors[i]) void'(lookup(anchors[i], EXPECT_MATCHED));
    settle(100);
  endtask

  // Inserts at full rate into table A tiles 0 and 1 in turn, all of the 2-tick class with their
  // deadlines in wheel SRAM 3 and none looked up, so both tiles' arm queues for that SRAM hold
  // several arms while more are pushed. Every entry must time out once, which it cannot if an arm
  // in a queue is overwritten or doubled.
  task automatic test_expiries_after_arm_burst();
    localparam int BURST = 400;
    bit [63:0] contexts[$];
    watchdog_limit = 30000;
    start_test();
    set_classes('{2, 64, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);
    for (int i = 0; i < BURST; i++) contexts.push_back(insert(key_in_wheel_bank(i % 2, 3), 0));
    settle(100);
    wait_timeouts();
    foreach (contexts[i]) expect_outcome(contexts[i], TIMED_OUT, "entry of a burst of arms into wheel SRAM 3");
  endtask

  // The first arms into one wheel SRAM after reset, from a table A tile and a table B tile a cycle
  // apart, in both orders and at four phases of the scan, each from its own reset. The tick is
  // held at 0, so both entries of the 0-tick class are due when they are armed, and each must
  // time out within the window.
  task automatic test_first_arms_after_reset();
    bit [51:0] anchors[$];
    bit [51:0] spilled[$];
    bit [51:0] key_a;
    bit [63:0] context_a;
    bit [63:0] context_b;
    longint start;
    watchdog_limit = 40000;
    start_test();
    for (int attempt = 0; attempt < 8; attempt++) begin
      reset_for(RESET_LENGTH);
      wait_ready();
      write_register(REG_CLASS, 0);

      // The anchors' own deadlines lie in another wheel SRAM
      do begin
        anchors.delete();
        spilled.delete();
        spill_keys(2, -1, 1, 1, 1, anchors, spilled);
      end while (wheel_row_of(0, hash.bucket(0, anchors[0])) % 4 == 1);
      key_a = key_in_wheel_bank(0, 1);
      foreach (anchors[i]) void'(insert(anchors[i], 7));
      settle(60);

      wait_cycles(attempt % 4);
      if (attempt < 4) begin
        context_a = insert(key_a, 0);
        context_b = insert(spilled[0], 0);
      end else begin
        context_b = insert(spilled[0], 0);
        context_a = insert(key_a, 0);
      end
      wait_drained();
      start = cycle;
      while (model.live_entries() > anchors.size() && cycle - start < TIMEOUT_WINDOW + 100) wait_cycles(1);
      expect_prompt_timeout(context_a, 0, $sformatf("first arm after reset in table A, attempt %0d", attempt));
      expect_prompt_timeout(context_b, 0, $sformatf("first arm after reset in table B, attempt %0d", attempt));
    end
  endtask

  // Completion credits of one tile. Table B holds 220 entries of the 64-tick class in bank 1 of
  // tile 2, all with one deadline, and 40 of the longest class in bank 0. Completion ready is held
  // low past the deadline tick, long enough for the scan to reach bank 1's rows whatever its
  // phase and for their timeouts to fill the completion path. Ready then comes back for one cycle
  // in every eight, so the tile gets its completion space back one item at a time while bank 1
  // still has timeouts to send, and bank 0's entries are looked up one at a time at every offset
  // from 0 to 15 cycles after a ready pulse. Every completion must arrive exactly once.
  task automatic test_expiries_beside_probes();
    localparam int SPACING = 8;
    bit [51:0] anchors[$];
    bit [51:0] expiring[$];
    bit [51:0] probed[$];
    int next = 0;
    watchdog_limit = 40000;
    start_test();
    set_classes('{2, 64, 256, 1024, 2048, 4096, 6144, 8191});
    spill_keys(2, 1, -1, 220, 24, anchors, expiring);
    spill_keys(2, 0, -1, 40, 24, anchors, probed);
    foreach (anchors[i]) void'(insert(anchors[i], 7));
    foreach (probed[i]) void'(insert(probed[i], 7));
    foreach (expiring[i]) void'(insert(expiring[i], 1));
    settle(100);

    start_ticks(16, 16);
    wait_cycles(16 * 65);
    ready_mode = READY_MANUAL;
    manual_ready = 0;
    wait_cycles(2300);
    for (int step = 0; next < probed.size(); step++) begin
      manual_ready = (step % SPACING == 0);
      if (step == 4 * SPACING * next + next % (2 * SPACING)) begin
        void'(lookup(probed[next], EXPECT_MATCHED));
        next++;
      end
      wait_cycles(1);
    end
    ready_mode = READY_HIGH;
    wait_drained();
    wait_timeouts();
    foreach (anchors[i]) void'(lookup(anchors[i], EXPECT_MATCHED));
    settle(100);
  endtask

  // Six ticks while the memories initialize after reset, so the scan's first sweep starts at a
  // tick count of 6, and then none. Entries of a class of 0 ticks inserted as soon as ready rises
  // are due at their acceptance, wherever the first sweep stands, and must time out within the
  // window.
  task automatic test_timeout_after_init();
    bit [63:0] contexts[$];
    int worst = 0;
    watchdog_limit = 20000;
    start_test();
    reset_for(20);
    start_ticks(16, 16);
    while (model.ticks_at(cycle) < 6) wait_cycles(1);
    ticks_on = 0;
    if (ready_seen) model.fail("timeout_after_init: ready rose before the sixth tick");
    wait_ready();
    write_register(REG_CLASS, 0);
    for (int i = 0; i < 48; i++) contexts.push_back(insert(fresh_key(), 0));
    settle(100);
    wait_timeouts();
    wait_cycles(2200);
    foreach (contexts[i]) begin
      insert_record entry;
      expect_outcome(contexts[i], TIMED_OUT, "class value 0 inserted right after initialization");
      if (!model.insert_by_context.exists(contexts[i])) continue;
      entry = model.inserts[model.insert_by_context[contexts[i]]];
      if (entry.outcome == TIMED_OUT && entry.outcome_cycle - entry.cycle > worst) worst = int'(entry.outcome_cycle - entry.cycle);
    end
    $display("timeout_after_init: longest time from acceptance to timeout %0d cycles", worst);
  endtask

  // Timeouts in front of the table

  // Waits until the moves through full bucket pairs have stopped, which is when every displaced
  // entry has been placed or parked
  task automatic wait_moves_stopped(int limit);
    bit [63:0] earlier;
    bit [63:0] moves;
    longint start = cycle;
    read_register(REG_MOVES, moves);
    do begin
      earlier = moves;
      wait_cycles(200);
      read_register(REG_MOVES, moves);
    end while (moves != earlier && cycle - start < limit);
    $display("cycle %0d: %0d moves, none in the last 200 cycles", cycle, moves);
  endtask

  // Inserts that wait in the in-flight list for a stash entry time out from there. One bucket pair
  // takes 2 x SLOTS_PER_BUCKET + 12 entries of the longest class, whose extra entries fill the
  // stash and park, and six more pairs are filled. An insert of the two-tick class into each of
  // those pairs then finds both buckets full and waits for a stash entry. The six pairs have wheel
  // rows of their own, so each of these entries is alone in its rows and must time out within the
  // window after its deadline tick. All other entries are looked up at the end.
  task automatic test_timeout_in_list();
    localparam int PAIRS = 6;
    bit [51:0] keys[$];
    bit [51:0] residents[$];
    bit [51:0] parked[$];
    bit [51:0] waiting[$];
    bit [63:0] contexts[$];
    int rows[$];
    longint accepted;
    watchdog_limit = 40000;
    start_test();
    set_classes('{2, 64, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);

    // Full pairs, each in wheel rows of its own
    while (waiting.size() < PAIRS) begin
      int row_a;
      int row_b;
      keys_sharing(1, 1, 2 * slots_per_bucket + 1, keys);
      row_a = wheel_row_of(0, hash.bucket(0, keys[0]));
      row_b = wheel_row_of(1, hash.bucket(1, keys[0]));
      if (row_a inside {rows} || row_b inside {rows}) continue;
      rows.push_back(row_a);
      rows.push_back(row_b);
      waiting.push_back(keys.pop_back());
      foreach (keys[i]) residents.push_back(keys[i]);
    end
    foreach (residents[i]) void'(insert(residents[i], 7));

    // Stash full
    fill_pair(2 * slots_per_bucket + 12, 7, parked);
    wait_drained();
    wait_moves_stopped(10000);

    foreach (waiting[i]) contexts.push_back(insert(waiting[i], 0));
    wait_drained();
    accepted = cycle;
    while (cycle - accepted < 3 * 16 + TIMEOUT_WINDOW + 100) begin
      bit pending = 0;
      foreach (contexts[i]) if (model.inserts[model.insert_by_context[contexts[i]]].outcome == PENDING) pending = 1;
      if (!pending) break;
      wait_cycles(16);
    end
    foreach (contexts[i]) begin
      expect_prompt_timeout(contexts[i], 0, "two-tick insert into a full pair with the stash full");
    end

    foreach (parked[i]) void'(lookup(parked[i], EXPECT_MATCHED));
    foreach (residents[i]) void'(lookup(residents[i], EXPECT_MATCHED));
    settle(100);
  endtask

  // Inserts behind a full in-flight list time out within the window after their deadline ticks.
  // One bucket pair takes 2 x SLOTS_PER_BUCKET + 12 + 16 keys of the 1,500-tick class back to back,
  // so the pair fills, twelve chains park in the stash one after another and sixteen inserts wait
  // in the list for a stash entry until their own deadlines. Three more keys of the pair follow.
  // The design may accept them as the last chains park and hold them in the shell, or keep them at
  // the port until the list has room; either way each must time out within the window after its
  // deadline tick once accepted. Their classes lie 160 ticks apart, more than the window, so they
  // never crowd one another. No lookups come, so the completion port is idle.
  task automatic test_timeout_in_shell();
    localparam int HELD = 3;
    bit [51:0] keys[$];
    bit [51:0] held[$];
    bit [63:0] contexts[$];
    insert_record last;
    longint start;
    watchdog_limit = 50000;
    start_test();
    set_classes('{1500, 2, 162, 322, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);

    keys_sharing(1, 1, 2 * slots_per_bucket + 12 + 16 + HELD, keys);
    repeat (HELD) held.push_front(keys.pop_back());
    foreach (keys[i]) void'(insert(keys[i], 0));
    foreach (held[i]) contexts.push_back(insert(held[i], 1 + i));
    wait_drained(40000);

    // Every deadline tick reached, then the window
    last = model.inserts[model.insert_by_context[contexts[HELD - 1]]];
    start = cycle;
    while (model.ticks_at(cycle) < model.deadline_high(last)) begin
      wait_or_give_up(start, 20000, "timeout_in_shell: the deadline tick of the last held insert never came");
    end
    start = cycle;
    while (cycle - start < TIMEOUT_WINDOW + 100) begin
      bit pending = 0;
      foreach (contexts[i]) if (model.inserts[model.insert_by_context[contexts[i]]].outcome == PENDING) pending = 1;
      if (!pending) break;
      wait_cycles(16);
    end
    foreach (contexts[i]) begin
      insert_record entry = model.inserts[model.insert_by_context[contexts[i]]];
      expect_prompt_timeout(contexts[i], 0, "insert behind a full in-flight list");
      $display("timeout_in_shell: insert of cycle %0d, deadline tick in cycle %0d, %s in cycle %0d",
               entry.cycle, model.deadline_tick_cycle(entry), entry.outcome.name(), entry.outcome_cycle);
    end
  endtask

  // Two inserts whose finds meet in one table B bucket, with the earlier one in the last entry of
  // the in-flight list. Twelve pairs park a chain each, which fills the stash, and three more are
  // filled. One insert into each of the 15 full pairs then waits in the list for a stash entry,
  // which fills the first 15 entries, and X takes the last one. X and Y share a table B bucket with
  // one free slot, and both of their table A buckets are full. A lookup frees a list entry for Y
  // while X's finds are out, and Y's finds must wait for X's put, or both would go to the one slot.
  task automatic test_finds_behind_last_list_entry();
    localparam int PARKED_PAIRS = 12;
    localparam int FULL_PAIRS = 15;
    bit [51:0] keys[$];
    bit [51:0] residents[$];
    bit [51:0] blockers[$];
    bit [51:0] shared[$];
    bit [51:0] filler[$];
    bit [51:0] basis[$];
    bit [10:0] buckets_a[$];
    bit [10:0] buckets_b[$];
    bit [51:0] key_x;
    bit [51:0] key_y;
    bit [63:0] context_x;
    watchdog_limit = 40000;
    start_test();

    // Full pairs, the first twelve with a parked chain each, and no bucket shared between pairs
    for (int pair = 0; pair < FULL_PAIRS; pair++) begin
      do keys_sharing(1, 1, 2 * slots_per_bucket + ((pair < PARKED_PAIRS) ? 2 : 1), keys);
      while (hash.bucket(0, keys[0]) inside {buckets_a} || hash.bucket(1, keys[0]) inside {buckets_b});
      buckets_a.push_back(hash.bucket(0, keys[0]));
      buckets_b.push_back(hash.bucket(1, keys[0]));
      blockers.push_back(keys.pop_back());
      foreach (keys[i]) begin
        residents.push_back(keys[i]);
        void'(insert(keys[i], 7));
      end
    end
    wait_drained();
    wait_moves_stopped(10000);

    // X's table A bucket full and its table B bucket one short
    do keys_sharing(1, 1, 2 * slots_per_bucket, shared);
    while (hash.bucket(0, shared[0]) inside {buckets_a} || hash.bucket(1, shared[0]) inside {buckets_b});
    buckets_a.push_back(hash.bucket(0, shared[0]));
    key_x = shared.pop_back();
    foreach (shared[i]) void'(insert(shared[i], 7));

    // Y shares only the table B bucket, and its table A bucket is full too
    hash.kernel(0, 1, basis);
    for (int number = 1; ; number++) begin
      key_y = hash.member(key_x, basis, number);
      if (!used_keys.exists(key_y) && !(hash.bucket(0, key_y) inside {buckets_a})) break;
    end
    used_keys[key_y] = 1;
    hash.kernel(1, 0, basis);
    for (int number = 1; filler.size() < slots_per_bucket; number++) begin
      bit [51:0] key = hash.member(key_y, basis, number);
      if (used_keys.exists(key) || hash.bucket(1, key) inside {buckets_b} || hash.bucket(1, key) == hash.bucket(1, key_x)) continue;
      used_keys[key] = 1;
      filler.push_back(key);
    end
    foreach (filler[i]) void'(insert(filler[i], 7));
    settle(100);

    // The first 15 list entries
    foreach (blockers[i]) void'(insert(blockers[i], 7));
    settle(40);

    context_x = insert(key_x, 7);
    wait_insert_accepted(context_x);
    wait_cycles(2);
    void'(lookup(blockers[0], EXPECT_MATCHED));
    void'(insert(key_y, 7));
    settle(100);

    void'(lookup(key_x, EXPECT_MATCHED));
    void'(lookup(key_y, EXPECT_MATCHED));
    foreach (residents[i]) void'(lookup(residents[i], EXPECT_MATCHED));
    foreach (blockers[i]) if (i > 0) void'(lookup(blockers[i], EXPECT_MATCHED));
    foreach (shared[i]) void'(lookup(shared[i], EXPECT_MATCHED));
    foreach (filler[i]) void'(lookup(filler[i], EXPECT_MATCHED));
    settle(100);
  endtask

  // An insert accepted at the edge after the one that samples a tick has that tick in its
  // deadline. Ticks come 2,200 cycles apart, more than the window, so an entry of the one-tick
  // class that left it out would time out before the next tick, which the model reports as early.
  task automatic test_tick_before_insert();
    localparam int SPACING = 2200;
    bit [63:0] contexts[$];
    longint start;
    watchdog_limit = 30000;
    start_test();
    set_classes('{16, 1, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(SPACING, SPACING);
    for (int round = 0; round < 3; round++) begin
      while (tick !== 1'b1) wait_cycles(1);
      contexts.push_back(insert(fresh_key(), 1));
      wait_cycles(2);
      if (accept_cycle_of_insert(contexts[$]) != last_tick + 1) begin
        model.fail($sformatf("tick_before_insert: insert accepted in cycle %0d, not in the cycle after the tick of cycle %0d",
                             accept_cycle_of_insert(contexts[$]), last_tick));
      end
    end

    start = cycle;
    while (model.live_entries() > 0 && cycle - start < SPACING + TIMEOUT_WINDOW + 100) wait_cycles(16);
    foreach (contexts[i]) begin
      insert_record entry;
      expect_outcome(contexts[i], TIMED_OUT, "one-tick insert accepted in the cycle after a tick");
      entry = model.inserts[model.insert_by_context[contexts[i]]];
      $display("tick_before_insert: insert of cycle %0d, tick %0d cycles before it, %s in cycle %0d, next tick in cycle %0d",
               entry.cycle, entry.cycle - model.tick_cycle(model.ticks_at(entry.cycle)), entry.outcome.name(),
               entry.outcome_cycle, model.tick_cycle(model.ticks_at(entry.cycle) + 1));
    end
  endtask

  // The tick count is held at 63 for two sweeps, so both scan references are 63 and every entry of
  // the 0-tick class is due when it is armed. Each must time out from its arm, within ARM_LIMIT
  // cycles of its acceptance, where waiting for the scan to reach its row could take a whole sweep.
  task automatic test_timeout_at_arm();
    localparam int HELD_TICKS = 63;
    localparam int ARM_LIMIT = 200;
    bit [63:0] contexts[$];
    int worst = 0;
    watchdog_limit = 20000;
    start_test();
    write_register(REG_CLASS, 0);
    start_ticks(16, 16);
    while (model.ticks_at(cycle) < HELD_TICKS) wait_cycles(1);
    ticks_on = 0;
    wait_cycles(2 * SWEEP_CYCLES + 100);

    for (int i = 0; i < 24; i++) begin
      contexts.push_back(insert(fresh_key(), 0));
      wait_cycles(random.range(40, 120));
    end
    settle(ARM_LIMIT);

    foreach (contexts[i]) begin
      insert_record entry;
      expect_outcome(contexts[i], TIMED_OUT, "0-tick insert with the tick count held");
      if (!model.insert_by_context.exists(contexts[i])) continue;
      entry = model.inserts[model.insert_by_context[contexts[i]]];
      if (entry.outcome != TIMED_OUT) continue;
      if (entry.outcome_cycle - entry.cycle > worst) worst = int'(entry.outcome_cycle - entry.cycle);
      if (entry.outcome_cycle - entry.cycle > ARM_LIMIT) begin
        model.fail($sformatf("timeout_at_arm: the insert of cycle %0d (%s) timed out %0d cycles after its acceptance, expected at its arm within %0d",
                             entry.cycle, model.key_text(entry.key), entry.outcome_cycle - entry.cycle, ARM_LIMIT));
      end
    end
    $display("timeout_at_arm: longest time from acceptance to timeout %0d cycles", worst);
  endtask

  // One tick after two sweeps without any. An entry of the 0-tick class armed after the scan has
  // passed its row in the next sweep has that sweep's reference as its deadline, so it is due at
  // its arm. Inserts come for two sweeps, so some reach every row on either side of the scan, and
  // every entry must time out. Each round resets at another point of the scan, since some of the
  // scan's registers keep their values through a reset.
  task automatic test_timeout_after_sweep_start();
    bit [63:0] contexts[$];
    longint start;
    watchdog_limit = 40000;
    start_test();
    for (int round = 0; round < 2; round++) begin
      reset_for(RESET_LENGTH);
      wait_ready();
      wait_cycles(100 + 341 * round);
      reset_for(RESET_LENGTH);
      wait_ready();
      write_register(REG_CLASS, 0);
      wait_drained();

      start_ticks(16, 16);
      while (model.ticks_at(cycle) < 1) wait_cycles(1);
      ticks_on = 0;
      contexts.delete();
      start = cycle;
      while (cycle - start < 2 * SWEEP_CYCLES + 100) begin
        contexts.push_back(insert(fresh_key(), 0));
        wait_cycles(random.range(8, 24));
      end
      wait_drained();
      wait_entries_gone(2 * TIMEOUT_WINDOW);
      foreach (contexts[i]) begin
        expect_outcome(contexts[i], TIMED_OUT, $sformatf("0-tick insert after a lone tick, round %0d", round));
      end
    end
  endtask

  // One lookup a cycle at low load, with ticks at the least spacing and completion ready high, must
  // be accepted in every cycle. Three lookups in a hundred match. A match completes at another
  // latency than a miss, so now and then two misses complete in one cycle and one of them is owed
  // in the join table, which must not keep that lookup ID until the IDs wrap onto it.
  task automatic test_lookup_rate_with_ticks();
    localparam int ENTRIES = 1500;
    localparam int WINDOW = 6000;
    longint lookups_before;
    longint low_before;
    longint first_low = -1;
    longint low_cycles;
    longint taken;
    int stretches = 0;
    bit was_low = 0;
    watchdog_limit = 20000;
    start_test();
    start_ticks(16, 16);
    pool_inserts = 1;
    for (int i = 0; i < ENTRIES; i++) void'(insert(fresh_key(), 7));
    settle(200);
    pool_inserts = 0;

    lookup_permille = 1000;
    match_permille = 30;
    generate_traffic = 1;
    wait_cycles(2);
    lookups_before = accepted_lookups;
    low_before = lkp_ready_low_cycles;
    for (int i = 0; i < WINDOW; i++) begin
      wait_cycles(1);
      if (lkp_ready !== 1'b1 && !was_low) begin
        stretches++;
        if (first_low < 0) first_low = cycle + 1;
      end
      was_low = lkp_ready !== 1'b1;
    end
    generate_traffic = 0;
    low_cycles = lkp_ready_low_cycles - low_before;
    taken = accepted_lookups - lookups_before;
    $display("lookup_rate_with_ticks: %0d lookups in %0d cycles, %0.5f a cycle, lkp_ready low in %0d cycles in %0d stretches",
             taken, WINDOW, real'(taken) / WINDOW, low_cycles, stretches);
    if (low_cycles > 0) begin
      model.fail($sformatf("lookup_rate_with_ticks: %0d lookups accepted in %0d cycles (%0.5f a cycle), lkp_ready low in %0d cycles from cycle %0d on, expected one lookup in every cycle",
                           taken, WINDOW, real'(taken) / WINDOW, low_cycles, first_low));
    end
  endtask

  // Two masked inserts back to back on the insert stream: ECC_INJECT m1, insert k1, ECC_INJECT m2,
  // insert k2. Each entry must carry its own mask, with two bits in m1 and one in m2 and the other
  // way round, and also where k1 waits for its table A bucket behind 24 inserts that share it. The
  // entry with two bits is lost, and the one with one bit is found with its error corrected.
  task automatic test_inject_masks_in_order();
    bit [51:0] burst[$];
    bit [51:0] keys[2];
    bit [63:0] masks[2];
    bit [63:0] corrected_before, corrected_after;
    bit [63:0] fatal_before, fatal_after;
    string what;
    int lost;
    watchdog_limit = 30000;
    start_test();
    for (int round = 0; round < 4; round++) begin
      lost = round % 2;
      masks[lost] = 64'h3 << (6 + 11 * round);
      masks[1 - lost] = 64'd1 << (3 + 13 * round);
      what = $sformatf("%0s, m1 0x%016h, m2 0x%016h", (round < 2) ? "k1 right behind its mask" : "k1 behind 24 inserts of its table A bucket",
                       masks[0], masks[1]);
      read_register(REG_ECC_CORRECTED, corrected_before);
      read_register(REG_ECC_FATAL, fatal_before);

      burst.delete();
      if (round >= 2) begin
        keys_sharing(1, 0, 25, burst);
        keys[0] = burst.pop_back();
        foreach (burst[i]) void'(insert(burst[i], 7));
      end else begin
        keys[0] = fresh_key();
      end
      keys[1] = fresh_key();
      write_register(REG_ECC_INJECT, masks[0]);
      void'(insert(keys[0], 7));
      write_register(REG_ECC_INJECT, masks[1]);
      void'(insert(keys[1], 7));
      settle(600);

      void'(lookup(keys[lost], EXPECT_UNMATCHED));
      void'(lookup(keys[1 - lost], EXPECT_MATCHED));
      settle(60);
      read_register(REG_ECC_CORRECTED, corrected_after);
      read_register(REG_ECC_FATAL, fatal_after);
      if (corrected_after == corrected_before) begin
        model.fail($sformatf("inject_masks_in_order, %s: the lookup of k%0d, inserted with one bit, left ECC_CORRECTED at %0d",
                             what, 2 - lost, corrected_after));
      end
      if (fatal_after == fatal_before) begin
        model.fail($sformatf("inject_masks_in_order, %s: the lookup of k%0d, inserted with two bits, left ECC_FATAL at %0d",
                             what, 1 + lost, fatal_after));
      end
      foreach (burst[i]) void'(lookup(burst[i], EXPECT_MATCHED));
      settle(60);
    end
  endtask

  // The wait of a write to ECC_INJECT ends with the masked insert's own write, whatever other
  // completion carries its wake context and call ID. A bucket pair is filled and twelve entries
  // park in the stash. Then ECC_INJECT m1 (two bits), k1 (one more key of the pair, with a wake
  // context X below 2^20), ECC_INJECT m2 (one bit) and k2 (a key of another pair) go back to back,
  // so k1 waits in the in-flight list for a stash entry and the second write waits on the insert
  // stream. Meanwhile a completion with X and k1's call ID passes: in the first round the unmatched
  // lookup of {call ID of k1, conn ID X}, and in the second the refusal of a repeated insert of a
  // live key with k1's call ID, which carries X and sits between k1 and the second write. Lookups of
  // the pair then let k1's put go. k1 must be lost with m1, and k2 found with m2 corrected.
  task automatic test_inject_wait_on_own_insert();
    bit [51:0] pair[$];
    bit [51:0] first_key, second_key, lookalike, repeated;
    bit [63:0] lost_context;
    bit [63:0] masks[2];
    bit [63:0] corrected_before, corrected_after;
    bit [63:0] fatal_before, fatal_after;
    string what;
    watchdog_limit = 40000;
    for (int round = 0; round < 2; round++) begin
      start_test();
      masks[0] = 64'h3 << (6 + 11 * round);
      masks[1] = 64'd1 << (3 + 37 * round);
      what = round ? "a refused repeat carries k1's context and call ID" : "an unmatched lookup carries k1's context and call ID";

      keys_sharing(1, 1, 2 * slots_per_bucket + 12 + 1, pair);
      first_key = pair.pop_back();
      do lost_context = 64'(random.range(1, (1 << 20) - 1));
      while (model.insert_by_context.exists(lost_context) || used_keys.exists({first_key[51:20], lost_context[19:0]}));
      lookalike = {first_key[51:20], lost_context[19:0]};
      used_keys[lookalike] = 1;
      do second_key = fresh_key();
      while (hash.bucket(0, second_key) == hash.bucket(0, first_key) || hash.bucket(1, second_key) == hash.bucket(1, first_key));
      if (round == 1) begin
        do repeated = {first_key[51:20], random.next()[19:0]};
        while (used_keys.exists(repeated) || hash.bucket(0, repeated) == hash.bucket(0, first_key) ||
               hash.bucket(1, repeated) == hash.bucket(1, first_key));
        used_keys[repeated] = 1;
        void'(insert(repeated, 7));
      end
      foreach (pair[i]) void'(insert(pair[i], 7));
      wait_drained();
      wait_moves_stopped(10000);
      read_register(REG_ECC_CORRECTED, corrected_before);
      read_register(REG_ECC_FATAL, fatal_before);

      // Both masked inserts and the completion that looks like k1's
      if (round == 1) model.shared_by_context[lost_context] = 1;
      write_register(REG_ECC_INJECT, masks[0]);
      insert_queue.push_back(insert_packet(first_key, lost_context, 7, OPCODE_INSERT));
      if (round == 1) insert_queue.push_back(insert_packet(repeated, lost_context, 7, OPCODE_INSERT));
      write_register(REG_ECC_INJECT, masks[1]);
      void'(insert(second_key, 7));
      wait_insert_accepted(lost_context);
      wait_cycles(400);
      if (round == 0) void'(lookup(lookalike, EXPECT_UNMATCHED));
      wait_cycles(400);

      foreach (pair[i]) void'(lookup(pair[i], EXPECT_MATCHED));
      settle(200);
      void'(lookup(first_key, EXPECT_UNMATCHED));
      void'(lookup(second_key, EXPECT_MATCHED));
      if (round == 1) void'(lookup(repeated, EXPECT_MATCHED));
      settle(60);
      read_register(REG_ECC_CORRECTED, corrected_after);
      read_register(REG_ECC_FATAL, fatal_after);
      if (corrected_after == corrected_before) begin
        model.fail($sformatf("inject_wait_on_own_insert, %s: the lookup of k2, inserted with one bit, left ECC_CORRECTED at %0d",
                             what, corrected_after));
      end
      if (fatal_after == fatal_before) begin
        model.fail($sformatf("inject_wait_on_own_insert, %s: the lookup of k1, inserted with two bits, left ECC_FATAL at %0d",
                             what, fatal_after));
      end
    end
  endtask

  // An insert that the port accepts behind a waiting ECC_INJECT write is held to the window like
  // any other. A bucket pair takes 2 x SLOTS_PER_BUCKET + 12 keys of class 0, so twelve chains
  // park in the stash. Then ECC_INJECT m1, k1 (one more key of the pair), ECC_INJECT m2 and k2 go
  // back to back, both masks with one bit. k1 waits in the in-flight list for a stash entry, so the
  // second write waits on the insert stream. k2 has the two-tick class and other buckets and wheel
  // rows than the pair. The design may take k2 at once or hold it at the port until the second
  // write has gone, and once accepted it must time out within the window after its deadline tick.
  // Class 0 keeps the pair's entries parked until about 7,000 cycles after k2 is offered, far beyond
  // the window, and their timeouts at last let k1 and the second write through.
  task automatic test_timeout_behind_inject_wait();
    localparam int PARKED_TICKS = 800;
    bit [51:0] pair[$];
    bit [51:0] masked_key, late_key;
    bit [63:0] late_context;
    insert_record late;
    longint start;
    watchdog_limit = 30000;
    start_test();
    set_classes('{PARKED_TICKS, 2, 256, 1024, 2048, 4096, 6144, 8191});
    start_ticks(16, 16);

    keys_sharing(1, 1, 2 * slots_per_bucket + 12 + 1, pair);
    masked_key = pair.pop_back();
    do late_key = fresh_key();
    while (model.wheel_row(0, late_key) == model.wheel_row(0, masked_key) ||
           model.wheel_row(1, late_key) == model.wheel_row(1, masked_key));
    foreach (pair[i]) void'(insert(pair[i], 0));
    wait_drained();
    wait_moves_stopped(10000);

    // Masked insert, the waiting write and k2 right behind it
    write_register(REG_ECC_INJECT, 64'd1 << random.below(64));
    void'(insert(masked_key, 0));
    write_register(REG_ECC_INJECT, 64'd1 << random.below(64));
    late_context = insert(late_key, 1);
    $display("cycle %0d: ECC_INJECT, k1, ECC_INJECT and k2 offered", cycle);
    if (model.ticks_at(cycle) + (TIMEOUT_WINDOW + 2000) / 16 > PARKED_TICKS) begin
      model.fail("timeout_behind_inject_wait: bench: the pair settled so late that its entries come due close to k2's window");
    end

    // k2 accepted, its deadline tick, then the window
    start = cycle;
    while (!model.insert_by_context.exists(late_context)) begin
      wait_or_give_up(start, 20 * PARKED_TICKS, "timeout_behind_inject_wait: k2 never accepted");
    end
    late = model.inserts[model.insert_by_context[late_context]];
    while (model.ticks_at(cycle) < model.deadline_high(late)) begin
      wait_or_give_up(start, 20 * PARKED_TICKS, "timeout_behind_inject_wait: the deadline tick of k2 never came");
    end
    start = cycle;
    while (cycle - start < TIMEOUT_WINDOW + 100 && late.outcome == PENDING) wait_cycles(16);
    expect_prompt_timeout(late_context, 0, "insert behind a waiting ECC_INJECT write");
    $display("timeout_behind_inject_wait: k2 accepted in cycle %0d, deadline tick in cycle %0d, %s in cycle %0d",
             late.cycle, model.deadline_tick_cycle(late), late.outcome.name(), late.outcome_cycle);

    // The parked entries time out, which lets k1 be placed and the second write go
    start = cycle;
    while (late.outcome == PENDING) wait_or_give_up(start, 20 * PARKED_TICKS, "timeout_behind_inject_wait: k2 never completed");
    void'(lookup(masked_key, EXPECT_MATCHED));
    wait_entries_gone(4000);
  endtask

  // Resets with the ready outputs high and nothing in flight, with a completion waiting for ready,
  // and in mid-traffic. Both ready outputs and cpl_valid must be low from the cycle after the first
  // edge that samples rst_n low, and an insert and a lookup offered from the third edge on must
  // transfer only once ready rises after the reset.
  task automatic test_ports_in_reset();
    bit [51:0] key;
    watchdog_limit = 20000;
    start_test();
    reset_grace = 1;

    key = fresh_key();
    void'(insert(key, 7));
    settle(40);
    reset_with_offer(RESET_LENGTH, key, 1);

    ready_mode = READY_MANUAL;
    manual_ready = 0;
    void'(lookup(fresh_key()));
    wait_cycles(40);
    if (cpl_valid !== 1'b1) model.fail("ports_in_reset: no completion waiting for ready before the reset");
    reset_with_offer(RESET_LENGTH, fresh_key(), 1);
    manual_ready = 1;

    for (int round = 0; round < 3; round++) begin
      key = fresh_key();
      void'(insert(key, 7));
      pool_inserts = 1;
      for (int i = 0; i < 100; i++) void'(insert(fresh_key(), 7));
      insert_permille = 400;
      lookup_permille = 800;
      match_permille = 500;
      ready_mode = round[0] ? READY_RANDOM : READY_HIGH;
      ready_permille = 600;
      generate_traffic = 1;
      wait_cycles(random.range(100, 400));
      reset_with_offer(RESET_LENGTH, key, 1);
    end
    pool_inserts = 0;
  endtask

  // Verdict
  function automatic void verdict();
    if (model.errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $fatal(1, "rct_top_tb: test %s failed", test_name);
    end
    $display("test %s: %0d cycles, %0d inserts and %0d lookups accepted, %0d register reads, %0d of them at rest",
             test_name, cycle, accepted_inserts, accepted_lookups, model.reads_done, model.exact_reads);
    $display("BENCH PASS");
    $finish;
  endfunction

  // Settings that a test may change, back to their starting values before the next one
  task automatic restore_defaults();
    generate_traffic = 0;
    insert_half_rate = 0;
    insert_credit = 0.0;
    insert_permille = 0;
    lookup_permille = 0;
    match_permille = 500;
    alternate_match = 0;
    next_lookup_matches = 0;
    match_recent = 0;
    duplicate_permille = 0;
    read_permille = 0;
    write_permille = 0;
    class_choices = 8'h80;
    pool_inserts = 0;
    live_pool.delete();
    ready_mode = READY_HIGH;
    ready_permille = 1000;
    low_stretch_min = 1;
    low_stretch_max = 1;
    high_stretch_min = 1;
    high_stretch_max = 1;
    manual_ready = 1'b1;
    ticks_on = 0;
    tick_spacing_min = 16;
    tick_spacing_max = 16;
    worst_latency.delete();
    hot_bases.delete();
    reset_grace = RESET_GRACE;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "timeouts": test_timeouts();
      "config": test_config();
      "ecc": test_ecc();
      "backpressure": test_backpressure();
      "stash": test_stash();
      "reset": test_reset();
      "random": test_random();
      "races": test_races();
      "lookup_behind_insert": test_lookup_behind_insert();
      "repeat_in_flight": test_repeat_in_flight();
      "probe_behind_put": test_probe_behind_put();
      "probe_behind_delete": test_probe_behind_delete();
      "late_old_deadline": test_late_old_deadline();
      "reinsert_after_timeout": test_reinsert_after_timeout();
      "stale_expiry": test_stale_expiry();
      "lookup_meets_put": test_lookup_meets_put();
      "insert_behind_lookup": test_insert_behind_lookup();
      "inserts_share_pair": test_inserts_share_pair();
      "timeout_after_hold": test_timeout_after_hold();
      "timeout_behind_lookup": test_timeout_behind_lookup();
      "lookup_behind_waiting_insert": test_lookup_behind_waiting_insert();
      "timeout_behind_arms": test_timeout_behind_arms();
      "expiries_after_arm_burst": test_expiries_after_arm_burst();
      "timeout_after_init": test_timeout_after_init();
      "first_arms_after_reset": test_first_arms_after_reset();
      "expiries_beside_probes": test_expiries_beside_probes();
      "held_insert_taken": test_held_insert_taken();
      "held_repeat_taken": test_held_repeat_taken();
      "held_insert_after_lookup": test_held_insert_after_lookup();
      "lookup_beside_leaving_put": test_lookup_beside_leaving_put();
      "seed_behind_taken_insert": test_seed_behind_taken_insert();
      "lookup_meets_pending_stash": test_lookup_meets_pending_stash();
      "lookup_beside_hinted_put": test_lookup_beside_hinted_put();
      "insert_after_consuming_lookup": test_insert_after_consuming_lookup();
      "lookup_behind_held_config": test_lookup_behind_held_config();
      "timeout_in_list": test_timeout_in_list();
      "timeout_in_shell": test_timeout_in_shell();
      "finds_behind_last_list_entry": test_finds_behind_last_list_entry();
      "tick_before_insert": test_tick_before_insert();
      "timeout_at_arm": test_timeout_at_arm();
      "timeout_after_sweep_start": test_timeout_after_sweep_start();
      "lookup_rate_with_ticks": test_lookup_rate_with_ticks();
      "inject_masks_in_order": test_inject_masks_in_order();
      "inject_wait_on_own_insert": test_inject_wait_on_own_insert();
      "timeout_behind_inject_wait": test_timeout_behind_inject_wait();
      "ports_in_reset": test_ports_in_reset();
      default: model.fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // A run takes one test or several separated by commas, each from its own reset
  initial begin
    automatic longint seed = 1;
    bit [63:0] stream_seed;
    real period;
    string names[$];
    string name;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period)) period = 0.952;
    stream_seed = 64'(seed);
    foreach (test_name[i]) stream_seed ^= 64'(test_name[i]) << (8 * (i % 7) + 8);
    random = new(stream_seed);
    $display("rct_top_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period);

    name = "";
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    names.push_back(name);

    foreach (names[i]) begin
      if (names.size() > 1) begin
        model.section = names[i];
        $display("cycle %0d: test %s begins", cycle, names[i]);
      end
      restore_defaults();
      test_start = cycle;
      run_test(names[i]);

      generate_traffic = 0;
      ready_mode = READY_HIGH;
      wait_drained();
      wait_timeouts();
      wait_cycles(200);
      model.finish(cycle);
    end
    verdict();
  end

endmodule
