// Partition testbench of rct_tile at its own ports

module rct_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rct_tile_model_pkg::*;

  localparam int RESET_LENGTH = 16;
  // Inside the partition reset passes the boundary register and up to two more stages
  localparam int RESET_GRACE = 4;
  // The output registers are reset at the third edge with rst_n low and load zero at the fourth
  localparam int IDLE_GRACE = 3;
  localparam int INIT_ROWS = 256;
  localparam int INIT_LIMIT = 265;
  // The last operation's counts leave its write stage a few cycles after its outputs
  localparam int EVENT_SETTLE = 16;
  localparam int WORKLOAD_CYCLES = 4000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  wire init_done;

  logic probe_valid = 1'b0;
  wire probe_ready;
  logic [8:0] probe_bucket = '0;
  logic [51:0] probe_key = '0;
  logic [29:0] probe_tag = '0;
  logic [5:0] probe_id = '0;

  wire result_valid;
  wire result_hit;
  wire [5:0] result_id;

  logic update_valid = 1'b0;
  wire update_ready;
  logic update_op = 1'b0;
  logic [8:0] update_bucket = '0;
  logic [51:0] update_key = '0;
  logic [63:0] update_context = '0;
  logic [13:0] update_deadline = '0;
  logic update_hint_valid = 1'b0;
  logic [1:0] update_hint_slot = '0;
  logic [51:0] update_hint_key = '0;
  logic [1:0] update_hint_generation = '0;
  logic update_inject = 1'b0;
  logic [4:0] update_tag = '0;
  logic [3:0] update_stash = '0;

  wire reply_valid;
  wire [4:0] reply_tag;
  wire [1:0] reply_kind;
  wire reply_duplicate;
  wire reply_free;
  wire [1:0] reply_slot;
  wire [51:0] reply_key;
  wire [1:0] reply_generation;
  wire [63:0] reply_context;

  wire arm_valid;
  logic arm_ready = 1'b1;
  wire [10:0] arm_slot;
  wire [1:0] arm_generation;
  wire [13:0] arm_deadline;
  wire arm_swap;
  wire [3:0] arm_stash;

  logic expire_valid = 1'b0;
  wire expire_ready;
  logic [10:0] expire_slot = '0;
  logic [1:0] expire_generation = '0;

  wire completion_valid;
  logic completion_ready = 1'b1;
  wire [127:0] completion_data;

  wire [5:0] event_removed;
  wire [5:0] event_corrected;
  wire [5:0] event_uncorrectable;

  logic [63:0] ecc_flip_mask = '0;

  rct_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .init_done(init_done),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready),
    .probe_bucket(probe_bucket),
    .probe_key(probe_key),
    .probe_tag(probe_tag),
    .probe_id(probe_id),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_id(result_id),
    .update_valid(update_valid),
    .update_ready(update_ready),
    .update_op(update_op),
    .update_bucket(update_bucket),
    .update_key(update_key),
    .update_context(update_context),
    .update_deadline(update_deadline),
    .update_hint_valid(update_hint_valid),
    .update_hint_slot(update_hint_slot),
    .update_hint_key(update_hint_key),
    .update_hint_generation(update_hint_generation),
    .update_inject(update_inject),
    .update_tag(update_tag),
    .update_stash(update_stash),
    .reply_valid(reply_valid),
    .reply_tag(reply_tag),
    .reply_kind(reply_kind),
    .reply_duplicate(reply_duplicate),
    .reply_free(reply_free),
    .reply_slot(reply_slot),
    .reply_key(reply_key),
    .reply_generation(reply_generation),
    .reply_context(reply_context),
    .arm_valid(arm_valid),
    .arm_ready(arm_ready),
    .arm_slot(arm_slot),
    .arm_generation(arm_generation),
    .arm_deadline(arm_deadline),
    .arm_swap(arm_swap),
    .arm_stash(arm_stash),
    .expire_valid(expire_valid),
    .expire_ready(expire_ready),
    .expire_slot(expire_slot),
    .expire_generation(expire_generation),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_data(completion_data),
    .event_removed(event_removed),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .ecc_flip_mask(ecc_flip_mask)
  );

  rct_tile_model model;
  string test_name;
  real period_ns;
  longint cycle = 0;
  longint test_start = 0;
  longint watchdog_limit = 100000;
  bit trace = 0;

  // Stimulus. An item may wait for another item's transfer (after, gap cycles later), and items
  // with one align number transfer together in a cycle where every port they need is ready.
  typedef struct {
    probe_t op;
    bit named;
    int seq;
    int after;
    int gap;
    int align;
  } probe_item_t;

  typedef struct {
    update_t op;
    bit named;
    int seq;
    int after;
    int gap;
    int align;
  } update_item_t;

  typedef struct {
    expire_t op;
    int seq;
    int after;
    int gap;
    int align;
    bit hold;
  } expire_item_t;

  probe_item_t probe_queue[$];
  update_item_t update_queue[$];
  expire_item_t expire_queue[$];
  longint transferred_at[int];
  int align_waiting[int];
  int next_seq = 1;
  int last_seq = 0;
  // Directed items go in the order they are queued, a cycle or more apart
  bit in_order = 1;
  int next_align = 1;

  bit id_busy[64];
  bit tag_busy[32];
  int ids_in_use = 0;
  int tags_in_use = 0;

  // Output ready
  int completion_permille = 1000;
  int arm_permille = 1000;
  bit completion_hold = 0;
  bit arm_hold = 0;

  // Reset
  int reset_left = 0;
  longint reset_cycle = -100;
  longint release_cycle = -1;
  longint init_cycle = -1;
  bit reset_seen = 0;
  longint init_latency = 0;

  // update_ready rule
  bit expire_refused_last = 0;
  int expire_run = 0;
  int update_holds_seen = 0;
  int refusals_seen = 0;

  // Traffic generator
  bit traffic_on = 0;
  int probe_permille = 0;
  int find_permille = 0;
  int put_permille = 0;
  int expire_permille = 0;
  int hit_permille = 500;
  int hint_permille = 500;
  int stale_hint_permille = 100;
  int duplicate_permille = 50;
  int expire_match_permille = 500;
  int inject_permille = 0;
  int queue_limit = 2;
  bit [8:0] bucket_pool[$];
  bit [63:0] traffic_mask = 64'd1;
  int key_counter = 0;

  // Workload figures
  longint window_start = 0;
  longint window_end = 0;
  int window_probes = 0;
  int window_updates = 0;
  int window_expiries = 0;
  int bank_probes[2];
  int bank_expiries[2];
  bit in_window = 0;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Keys and values
  function automatic bit [51:0] fresh_key();
    key_counter++;
    return {$urandom(), 1'b0, 19'(key_counter)};
  endfunction

  function automatic bit [51:0] missing_key();
    key_counter++;
    return {$urandom(), 1'b1, 19'(key_counter)};
  endfunction

  function automatic bit [63:0] random_context();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [8:0] pool_bucket();
    if (bucket_pool.size() == 0) return 9'($urandom_range(511));
    return bucket_pool[$urandom_range(bucket_pool.size() - 1)];
  endfunction

  // A random entry of the bucket, or -1
  function automatic int live_slot(bit [8:0] bucket);
    int found[$];
    for (int s = 0; s < SLOTS_PER_BUCKET; s++)
      if (model.usable({bucket, 2'(s)})) found.push_back({bucket, 2'(s)});
    if (found.size() == 0) return -1;
    return found[$urandom_range(found.size() - 1)];
  endfunction

  function automatic update_t find_op(bit [8:0] bucket, bit [51:0] key);
    update_t u = '{default: 0};
    u.op = 1'b0;
    u.bucket = bucket;
    u.key = key;
    u.wake = random_context();
    u.deadline = 14'($urandom());
    u.hint_key = 52'({$urandom(), $urandom()});
    u.stash = 4'($urandom());
    return u;
  endfunction

  function automatic update_t put_op(bit [8:0] bucket, bit [51:0] key, bit [63:0] wake);
    update_t u = '{default: 0};
    u.op = 1'b1;
    u.bucket = bucket;
    u.key = key;
    u.wake = wake;
    u.deadline = 14'($urandom());
    u.stash = 4'($urandom());
    return u;
  endfunction

  function automatic update_t hinted_put(bit [8:0] bucket, bit [51:0] key, bit [63:0] wake,
                                         int slot, bit [51:0] hint_key, bit [1:0] hint_generation);
    update_t u = put_op(bucket, key, wake);
    u.hint_valid = 1'b1;
    u.hint_slot = 2'(slot);
    u.hint_key = hint_key;
    u.hint_generation = hint_generation;
    return u;
  endfunction

  // A hint that names the slot's present entry
  function automatic update_t swap_op(int slot, bit [51:0] key, bit [63:0] wake);
    return hinted_put(slot[10:2], key, wake, slot[1:0], model.key[slot], model.generation[slot]);
  endfunction

  // Queueing
  function automatic int take_id();
    for (int i = 0; i < 64; i++) begin
      int id = (i + cycle) % 64;
      if (!id_busy[id]) begin
        id_busy[id] = 1;
        ids_in_use++;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int take_tag();
    for (int i = 0; i < 32; i++) begin
      int tag = (i + cycle) % 32;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1;
        tags_in_use++;
        return tag;
      end
    end
    return -1;
  endfunction

  // Lookup IDs and requester tags are taken when an item first reaches its port
  function automatic int queue_probe(bit [8:0] bucket, bit [51:0] key, int after = 0, int gap = 0,
                                     int align = 0);
    probe_item_t item;
    item.op.bucket = bucket;
    item.op.key = key;
    item.op.tag = 30'($urandom());
    item.op.id = 6'd0;
    item.named = 0;
    if (in_order && after == 0 && align == 0 && last_seq != 0) begin
      after = last_seq;
      gap = 1;
    end
    item.seq = next_seq++;
    item.after = after;
    item.gap = gap;
    item.align = align;
    if (align != 0) align_waiting[align]++;
    probe_queue.push_back(item);
    last_seq = item.seq;
    return item.seq;
  endfunction

  function automatic int queue_update(update_t u, int after = 0, int gap = 0, int align = 0);
    update_item_t item;
    item.op = u;
    item.named = 0;
    if (in_order && after == 0 && align == 0 && last_seq != 0) begin
      after = last_seq;
      gap = 1;
    end
    item.seq = next_seq++;
    item.after = after;
    item.gap = gap;
    item.align = align;
    if (align != 0) align_waiting[align]++;
    update_queue.push_back(item);
    last_seq = item.seq;
    return item.seq;
  endfunction

  function automatic void name_heads();
    if (probe_queue.size() > 0 && !probe_queue[0].named) begin
      int id = take_id();
      if (id >= 0) begin
        probe_queue[0].op.id = 6'(id);
        probe_queue[0].named = 1;
      end
    end
    if (update_queue.size() > 0 && !update_queue[0].named) begin
      int tag = take_tag();
      if (tag >= 0) begin
        update_queue[0].op.tag = 5'(tag);
        update_queue[0].named = 1;
      end
    end
  endfunction

  function automatic int queue_expire(int slot, bit [1:0] generation, int after = 0, int gap = 0,
                                      int align = 0);
    expire_item_t item;
    item.op.slot = 11'(slot);
    item.op.generation = generation;
    if (in_order && after == 0 && align == 0 && last_seq != 0) begin
      after = last_seq;
      gap = 1;
    end
    item.seq = next_seq++;
    item.after = after;
    item.gap = gap;
    item.align = align;
    item.hold = 1;
    if (align != 0) align_waiting[align]++;
    expire_queue.push_back(item);
    last_seq = item.seq;
    return item.seq;
  endfunction

  function automatic bit waited(int after, int gap);
    if (after == 0) return 1;
    if (!transferred_at.exists(after)) return 0;
    return cycle >= transferred_at[after] + gap;
  endfunction

  function automatic bit idle_ports();
    return probe_queue.size() == 0 && update_queue.size() == 0 && expire_queue.size() == 0;
  endfunction

  // Traffic generator, once a cycle before the ports are driven. Rates are kept as credit, so a
  // port that is not ready loses none of its share.
  real probe_credit = 0.0;
  real update_credit = 0.0;
  real expire_credit = 0.0;

  function automatic real add_credit(real credit, int permille);
    credit += permille / 1000.0;
    return (credit > 4.0) ? 4.0 : credit;
  endfunction

  function automatic void generate_traffic();
    probe_credit = add_credit(probe_credit, probe_permille);
    update_credit = add_credit(update_credit, find_permille + put_permille);
    expire_credit = add_credit(expire_credit, expire_permille);

    if (probe_credit >= 1.0 && probe_queue.size() < queue_limit && ids_in_use < 48) begin
      bit [8:0] bucket = pool_bucket();
      bit [51:0] key = missing_key();
      probe_credit -= 1.0;
      if ($urandom_range(999) < hit_permille) begin
        int n = -1;
        if (bucket_pool.size() == 0) begin
          for (int tries = 0; tries < 8 && n < 0; tries++) begin
            int pick = $urandom_range(SLOTS - 1);
            if (model.usable(pick)) n = pick;
          end
        end else begin
          n = live_slot(bucket);
        end
        if (n >= 0) begin
          bucket = n[10:2];
          key = model.key[n];
        end
      end
      void'(queue_probe(bucket, key));
    end

    if (update_credit >= 1.0 && update_queue.size() < queue_limit && tags_in_use < 24) begin
      update_credit -= 1.0;
      if ($urandom_range(find_permille + put_permille - 1) < find_permille) begin
        bit [8:0] bucket = pool_bucket();
        bit [51:0] key = fresh_key();
        int n = live_slot(bucket);
        if (n >= 0 && $urandom_range(999) < duplicate_permille) key = model.key[n];
        void'(queue_update(find_op(bucket, key)));
      end else begin
        bit [8:0] bucket = pool_bucket();
        update_t u;
        int n = live_slot(bucket);
        if (n >= 0 && $urandom_range(999) < hint_permille) begin
          u = swap_op(n, fresh_key(), random_context());
          if ($urandom_range(999) < stale_hint_permille) begin
            case ($urandom_range(2))
              0: u.hint_generation = u.hint_generation + 2'd1;
              1: u.hint_key = u.hint_key ^ (52'd1 << $urandom_range(51));
              default: u.hint_slot = u.hint_slot + 2'($urandom_range(1, 3));
            endcase
          end
        end else begin
          // Over the whole table a put goes where a find has seen a free slot
          if (bucket_pool.size() == 0)
            for (int tries = 0; tries < 16 && model.live_in_bucket(bucket) == 4; tries++)
              bucket = pool_bucket();
          u = put_op(bucket, fresh_key(), random_context());
        end
        u.inject = $urandom_range(999) < inject_permille;
        void'(queue_update(u));
      end
    end

    if (expire_credit >= 1.0 && expire_queue.size() < queue_limit) begin
      int n = {pool_bucket(), 2'($urandom_range(3))};
      bit [1:0] generation = 2'($urandom());
      expire_credit -= 1.0;
      if (model.usable(n) && $urandom_range(999) < expire_match_permille) generation = model.generation[n];
      void'(queue_expire(n, generation));
      expire_queue[$].hold = $urandom_range(1);
    end
  endfunction

  // Ports, once a cycle: readies are read at the falling edge, inputs are driven, and a quarter
  // cycle later every transfer of the coming rising edge is checked and applied to the model.
  bit drive_probe;
  bit drive_update;
  bit drive_expire;

  function automatic bit align_ready(int align, bit probe_free, bit update_free, bit expire_free);
    int heads = 0;
    bit ready = 1;
    if (probe_queue.size() > 0 && probe_queue[0].align == align) begin
      heads++;
      ready &= probe_free && probe_queue[0].named && waited(probe_queue[0].after, probe_queue[0].gap);
    end
    if (update_queue.size() > 0 && update_queue[0].align == align) begin
      heads++;
      ready &= update_free && update_queue[0].named && waited(update_queue[0].after, update_queue[0].gap);
    end
    if (expire_queue.size() > 0 && expire_queue[0].align == align) begin
      heads++;
      ready &= expire_free && waited(expire_queue[0].after, expire_queue[0].gap);
    end
    return ready && heads == align_waiting[align];
  endfunction

  task automatic drive_ports();
    bit probe_free = probe_ready;
    bit update_free = update_ready;
    bit expire_free = expire_ready;
    int align;

    drive_probe = 0;
    drive_update = 0;
    drive_expire = 0;
    name_heads();

    if (probe_queue.size() > 0 && probe_queue[0].named && waited(probe_queue[0].after, probe_queue[0].gap)) begin
      align = probe_queue[0].align;
      drive_probe = (align == 0) || align_ready(align, probe_free, update_free, expire_free);
    end
    if (update_queue.size() > 0 && update_queue[0].named && waited(update_queue[0].after, update_queue[0].gap)) begin
      align = update_queue[0].align;
      drive_update = (align == 0) || align_ready(align, probe_free, update_free, expire_free);
    end
    if (expire_queue.size() > 0 && waited(expire_queue[0].after, expire_queue[0].gap)) begin
      align = expire_queue[0].align;
      drive_expire = (align == 0) ? (expire_queue[0].hold || expire_free)
                                  : align_ready(align, probe_free, update_free, expire_free);
    end

    // Idle ports carry random data
    probe_valid <= drive_probe;
    if (drive_probe) begin
      probe_bucket <= probe_queue[0].op.bucket;
      probe_key <= probe_queue[0].op.key;
      probe_tag <= probe_queue[0].op.tag;
      probe_id <= probe_queue[0].op.id;
    end else begin
      probe_bucket <= 9'($urandom());
      probe_key <= {$urandom(), 20'($urandom())};
      probe_tag <= 30'($urandom());
      probe_id <= 6'($urandom());
    end

    update_valid <= drive_update;
    if (drive_update) begin
      update_t u = update_queue[0].op;
      update_op <= u.op;
      update_bucket <= u.bucket;
      update_key <= u.key;
      update_context <= u.wake;
      update_deadline <= u.deadline;
      update_hint_valid <= u.hint_valid;
      update_hint_slot <= u.hint_slot;
      update_hint_key <= u.hint_key;
      update_hint_generation <= u.hint_generation;
      update_inject <= u.inject;
      update_tag <= u.tag;
      update_stash <= u.stash;
    end else begin
      update_op <= 1'($urandom());
      update_bucket <= 9'($urandom());
      update_key <= {$urandom(), 20'($urandom())};
      update_context <= {$urandom(), $urandom()};
      update_deadline <= 14'($urandom());
      update_hint_valid <= 1'($urandom());
      update_hint_slot <= 2'($urandom());
      update_hint_key <= {$urandom(), 20'($urandom())};
      update_hint_generation <= 2'($urandom());
      update_inject <= 1'($urandom());
      update_tag <= 5'($urandom());
      update_stash <= 4'($urandom());
    end

    expire_valid <= drive_expire;
    if (drive_expire) begin
      expire_slot <= expire_queue[0].op.slot;
      expire_generation <= expire_queue[0].op.generation;
    end else begin
      expire_slot <= 11'($urandom());
      expire_generation <= 2'($urandom());
    end
  endtask

  function automatic void note_transfer(int seq, int align);
    transferred_at[seq] = cycle;
    if (align != 0) begin
      align_waiting[align]--;
      if (align_waiting[align] == 0) align_waiting.delete(align);
    end
  endfunction

  function automatic void drop_stimulus();
    probe_queue.delete();
    update_queue.delete();
    expire_queue.delete();
    align_waiting.delete();
    last_seq = 0;
    for (int i = 0; i < 64; i++) id_busy[i] = 0;
    for (int i = 0; i < 32; i++) tag_busy[i] = 0;
    ids_in_use = 0;
    tags_in_use = 0;
    bank_probes = '{0, 0};
    bank_expiries = '{0, 0};
  endfunction

  task automatic sample_ports();
    bit checking = cycle > reset_cycle + RESET_GRACE;

    // Idle data, also during reset and initialization
    if (cycle > reset_cycle + IDLE_GRACE) begin
      if (!result_valid && {result_hit, result_id} != 0)
        model.fail($sformatf("result data %h while result_valid is low", {result_hit, result_id}));
      if (!reply_valid && {reply_tag, reply_kind, reply_duplicate, reply_free, reply_slot, reply_key,
                           reply_generation, reply_context} != 0)
        model.fail($sformatf("reply data %h while reply_valid is low", {reply_tag, reply_kind,
                             reply_duplicate, reply_free, reply_slot, reply_key, reply_generation,
                             reply_context}));
      if (!completion_valid && completion_data != 0)
        model.fail($sformatf("completion_data %h while completion_valid is low", completion_data));
      if (!arm_valid && {arm_slot, arm_generation, arm_deadline, arm_swap, arm_stash} != 0)
        model.fail($sformatf("arm data %h while arm_valid is low", {arm_slot, arm_generation, arm_deadline,
                             arm_swap, arm_stash}));
    end

    // Outputs owed by earlier transfers
    if (checking) begin
      if (!rst_n || release_cycle < 0 || init_cycle < 0) begin
        if (result_valid || reply_valid || completion_valid || arm_valid)
          model.fail("an output is valid during reset or memory initialization");
      end
      if (result_valid) begin
        model.check_result(result_id, result_hit);
        if (id_busy[result_id]) ids_in_use--;
        id_busy[result_id] = 0;
      end
      if (reply_valid) begin
        reply_t r;
        r.kind = reply_kind;
        r.duplicate = reply_duplicate;
        r.free = reply_free;
        r.slot = reply_slot;
        r.key = reply_key;
        r.generation = reply_generation;
        r.wake = reply_context;
        model.check_reply(reply_tag, r);
        if (tag_busy[reply_tag]) tags_in_use--;
        tag_busy[reply_tag] = 0;
      end
      if (completion_valid && completion_ready) model.check_completion(completion_data);
      if (arm_valid && arm_ready) begin
        arm_t a;
        a.slot = arm_slot;
        a.generation = arm_generation;
        a.deadline = arm_deadline;
        a.swap = arm_swap;
        a.stash = arm_stash;
        model.check_arm(a);
      end
      for (int b = 0; b < BANKS; b++) begin
        model.check_event_count(b, EVENT_REMOVED, event_removed[3*b +: 3]);
        model.check_event_count(b, EVENT_CORRECTED, event_corrected[3*b +: 3]);
        model.check_event_count(b, EVENT_UNCORRECTABLE, event_uncorrectable[3*b +: 3]);
      end
    end

    if (trace) begin
      if (result_valid) $display("%0d result id %0d hit %0b", cycle, result_id, result_hit);
      if (reply_valid) $display("%0d reply tag %0d kind %0d slot %0d", cycle, reply_tag, reply_kind, reply_slot);
      if (completion_valid && completion_ready) $display("%0d completion status %0d tag %h", cycle,
                                                         completion_data[97:96], completion_data[127:98]);
      if (update_valid && update_ready) $display("%0d update op %0d bucket %0d tag %0d", cycle, update_op,
                                                 update_bucket, update_tag);
      if (expire_valid && expire_ready) $display("%0d expiry slot %0d generation %0d", cycle, expire_slot,
                                                 expire_generation);
      if (probe_valid && probe_ready) $display("%0d probe bucket %0d id %0d", cycle, probe_bucket, probe_id);
    end

    // Transfers into the tile, update before expiry before probe
    if (rst_n && update_valid && update_ready) begin
      model.apply_update(update_queue[0].op, ecc_flip_mask);
      note_transfer(update_queue[0].seq, update_queue[0].align);
      void'(update_queue.pop_front());
      if (in_window) window_updates++;
    end
    if (rst_n && expire_valid && expire_ready) begin
      model.apply_expire(expire_queue[0].op);
      bank_expiries[expire_queue[0].op.slot[10]] = (bank_expiries[expire_queue[0].op.slot[10]] + 1) % 12;
      note_transfer(expire_queue[0].seq, expire_queue[0].align);
      void'(expire_queue.pop_front());
      if (in_window) window_expiries++;
    end
    if (rst_n && probe_valid && probe_ready) begin
      model.apply_probe(probe_queue[0].op);
      bank_probes[probe_queue[0].op.bucket[8]] = (bank_probes[probe_queue[0].op.bucket[8]] + 1) % 12;
      note_transfer(probe_queue[0].seq, probe_queue[0].align);
      void'(probe_queue.pop_front());
      if (in_window) window_probes++;
    end
  endtask

  // Port rules that hold in every cycle
  task automatic check_rules();
    if (cycle <= reset_cycle + RESET_GRACE) return;
    if (!init_done && (probe_ready || update_ready || expire_ready))
      model.fail($sformatf("ready high before init_done (probe %0b update %0b expire %0b)",
                           probe_ready, update_ready, expire_ready));
    if (release_cycle >= 0 && init_cycle < 0) begin
      if (init_done) begin
        init_cycle = cycle;
        init_latency = cycle - release_cycle;
        if (cycle - release_cycle < INIT_ROWS || cycle - release_cycle > INIT_LIMIT)
          model.fail($sformatf("init_done rose %0d cycles after reset, expected %0d to %0d",
                               cycle - release_cycle, INIT_ROWS, INIT_LIMIT));
      end else if (cycle - release_cycle > INIT_LIMIT) begin
        model.fail($sformatf("init_done still low %0d cycles after reset", cycle - release_cycle));
        init_cycle = cycle;
      end
    end else if (init_cycle >= 0 && !init_done) begin
      model.fail("init_done fell without a reset");
    end

    // Updates wait while an expiry is refused and after four expiries in a row
    if (update_ready && (expire_refused_last || expire_run >= 4))
      model.fail($sformatf("update_ready high after %s", expire_refused_last ?
                           "an expiry was refused" : "four expiries in a row"));
    if (!update_ready && (expire_refused_last || expire_run >= 4)) update_holds_seen++;
  endtask

  task automatic note_history();
    bit refused = rst_n && expire_valid && !expire_ready && init_done;
    refusals_seen += refused;
    expire_refused_last = refused;
    if (rst_n && expire_valid && expire_ready) expire_run++;
    else expire_run = 0;
  endtask

  initial begin : ports
    forever begin
      @(negedge clk);
      cycle++;
      model.cycle = cycle;
      if (cycle - test_start > watchdog_limit) begin
        model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
        finish_test();
      end

      if (reset_left > 0) begin
        if (rst_n || !reset_seen) begin
          reset_cycle = cycle;
          release_cycle = -1;
          init_cycle = -1;
          model.clear();
          drop_stimulus();
        end
        reset_seen = 1;
        rst_n <= 1'b0;
        reset_left--;
      end else if (!rst_n) begin
        rst_n <= 1'b1;
        release_cycle = cycle;
      end
      if (cycle == reset_cycle + RESET_GRACE + 1) model.clear_events();

      check_rules();
      completion_ready <= !completion_hold && ($urandom_range(999) < completion_permille);
      arm_ready <= !arm_hold && ($urandom_range(999) < arm_permille);
      if (traffic_on && rst_n && init_done) begin
        bit directed = in_order;
        in_order = 0;
        generate_traffic();
        in_order = directed;
      end
      if (rst_n) drive_ports();
      else begin
        probe_valid <= 1'b0;
        update_valid <= 1'b0;
        expire_valid <= expire_queue.size() > 0;
      end
      #(period_ns / 4.0);
      sample_ports();
      note_history();
    end
  end

  // Waiting, at rising edges
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_init();
    do @(posedge clk); while (!(rst_n && init_done && init_cycle >= 0));
    wait_cycles(2);
  endtask

  task automatic reset_tile(int length = RESET_LENGTH);
    @(posedge clk);
    reset_left = length;
    wait_cycles(length + 2);
    wait_init();
  endtask

  // Until every transfer is done and every owed output has come, then the events
  task automatic drain(string where, bit events = 1, int limit = 3000);
    longint start = cycle;
    while (!(idle_ports() && model.outstanding() == 0) && cycle - start < limit) @(posedge clk);
    if (!(idle_ports() && model.outstanding() == 0)) begin
      model.fail($sformatf("%s: still waiting after %0d cycles (%0d probes, %0d updates, %0d expiries queued)",
                           where, limit, probe_queue.size(), update_queue.size(), expire_queue.size()));
      model.report_outstanding();
      finish_test();
    end
    if (events) begin
      wait_cycles(EVENT_SETTLE);
      model.check_events(where);
    end
    if (model.failures > 0) finish_test();
  endtask

  task automatic set_mask(bit [63:0] mask);
    @(negedge clk);
    ecc_flip_mask <= mask;
    wait_cycles(8);
  endtask

  task automatic finish_test();
    if (model.failures == 0 && model.outstanding() != 0) model.report_outstanding();
    $display("tile figures: %0d probes (%0d hits), %0d updates (find %0d, placed %0d, swapped %0d, full %0d), %0d expiries (%0d matched, %0d lost)",
             model.probes, model.hits, model.updates, model.kind_count[0], model.kind_count[1],
             model.kind_count[2], model.kind_count[3], model.expiries, model.expiries_matched,
             model.expiries_lost);
    $display("init_done %0d cycles after reset", init_latency);
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in test %s", model.failures, test_name);
    $finish;
  endtask

  // Directed building blocks
  function automatic int fill_bucket(bit [8:0] bucket, int count);
    int last = 0;
    for (int s = 0; s < count; s++) last = queue_update(put_op(bucket, fresh_key(), random_context()));
    return last;
  endfunction

  task automatic wait_transfer(int seq);
    while (!transferred_at.exists(seq)) @(posedge clk);
  endtask

  // Until every queued item has gone into the tile, so the model holds the tile's state
  task automatic settle();
    while (!idle_ports()) @(posedge clk);
  endtask

  function automatic bit [8:0] bank_bucket(int bank, int bucket);
    return {1'(bank), 8'(bucket)};
  endfunction

  // Find, put and probe with every reply field, hints held or not, keys one bit off, victims
  task automatic test_operations();
    bit [8:0] buckets[$];
    watchdog_limit = 60000;
    for (int bank = 0; bank < 2; bank++) begin
      buckets.push_back(bank_bucket(bank, 0));
      buckets.push_back(bank_bucket(bank, 255));
      for (int i = 0; i < 8; i++) buckets.push_back(bank_bucket(bank, 1 << i));
    end

    foreach (buckets[i]) begin
      bit [8:0] bucket = buckets[i];
      bit [51:0] keys[4];
      int n;
      void'(queue_update(find_op(bucket, fresh_key())));
      for (int s = 0; s < 4; s++) begin
        keys[s] = fresh_key();
        void'(queue_update(put_op(bucket, keys[s], random_context())));
        if (s == 1) void'(queue_update(find_op(bucket, keys[0])));
      end
      void'(queue_update(find_op(bucket, keys[1])));
      void'(queue_update(find_op(bucket, fresh_key())));
      void'(queue_update(put_op(bucket, fresh_key(), random_context())));
      void'(queue_probe(bucket, keys[2]));
      void'(queue_update(find_op(bucket, fresh_key())));
      void'(queue_update(find_op(bucket, keys[2])));
      void'(queue_update(put_op(bucket, fresh_key(), random_context())));
      settle();

      // Hints: held, and one field wrong at a time
      n = {bucket, 2'(i % 4)};
      void'(queue_update(swap_op(n, fresh_key(), random_context())));
      settle();
      begin
        update_t u = swap_op(n, fresh_key(), random_context());
        u.hint_valid = 1'b0;
        void'(queue_update(u));
        for (int g = 1; g < 4; g++) begin
          u = swap_op(n, fresh_key(), random_context());
          u.hint_generation += 2'(g);
          void'(queue_update(u));
        end
        for (int s = 1; s < 4; s++) begin
          u = swap_op(n, fresh_key(), random_context());
          u.hint_slot += 2'(s);
          void'(queue_update(u));
        end
        for (int b = i % 4; b < 52; b += 4) begin
          u = swap_op(n, fresh_key(), random_context());
          u.hint_key[b] ^= 1'b1;
          void'(queue_update(u));
        end
      end

      // Keys one bit off the entries
      for (int b = i % 3; b < 52; b += 3) begin
        int s = b % 4;
        void'(queue_probe(bucket, model.key[{bucket, 2'(s)}] ^ (52'd1 << b)));
        if (b % 2 == 0) void'(queue_update(find_op(bucket, model.key[{bucket, 2'(s)}] ^ (52'd1 << b))));
      end
      drain($sformatf("operations on bucket %0d", bucket), 0);

      // A hint for an emptied slot that names its last entry, then the generation around twice
      n = {bucket, 2'((i + 1) % 4)};
      begin
        bit [51:0] gone = model.key[n];
        bit [1:0] generation = model.generation[n];
        void'(queue_probe(bucket, gone));
        void'(queue_update(hinted_put(bucket, fresh_key(), random_context(), n[1:0], gone, generation)));
      end
      settle();
      for (int k = 0; k < 8; k++) begin
        void'(queue_update(swap_op(n, fresh_key(), random_context())));
        settle();
      end
      drain($sformatf("hints on bucket %0d", bucket));
    end

    // Victim candidates of a full bucket, at random spacing
    begin
      bit [8:0] bucket = bank_bucket(1, 77);
      int last;
      last = fill_bucket(bucket, 4);
      for (int k = 0; k < 96; k++) begin
        if (k % 3 == 2) last = queue_update(put_op(bucket, fresh_key(), random_context()), last, $urandom_range(1, 9));
        else last = queue_update(find_op(bucket, fresh_key()), last, $urandom_range(1, 9));
      end
      drain("victim candidates");
      for (int s = 0; s < 4; s++)
        if (model.victim_count[s] == 0)
          model.fail($sformatf("slot %0d never named as victim candidate in %0d replies", s,
                               model.victim_count[0] + model.victim_count[1] + model.victim_count[2] + model.victim_count[3]));
    end
  endtask

  // Single-bit errors at every position of the slot word, in every slot of a bucket and both
  // banks, read through the window and from the SRAM, with walking-one contexts
  task automatic test_ecc_single();
    bit [8:0] buckets[8];
    watchdog_limit = 90000;
    for (int c = 0; c < 8; c++) begin
      buckets[c] = bank_bucket(c / 4, 8'h40 + 9 * (c % 4));
      void'(fill_bucket(buckets[c], c % 4));
    end
    drain("ecc fill", 0);

    for (int p = 0; p < 64; p++) begin
      set_mask(64'd1 << p);

      // Through the window: place with the error, swap it out in the next cycle, probe the next
      for (int c = 0; c < 8; c++) begin
        int s = c % 4;
        int n = {buckets[c], 2'(s)};
        bit [1:0] generation = model.generation[n];
        bit [51:0] first = fresh_key();
        bit [51:0] second = fresh_key();
        int a, b;
        update_t u = put_op(buckets[c], first, 64'd1 << p);
        u.inject = 1'b1;
        a = queue_update(u);
        u = hinted_put(buckets[c], second, ~(64'd1 << p), s, first, generation + 2'd1);
        u.inject = p[0];
        b = queue_update(u, a, 1);
        void'(queue_probe(buckets[c], second, b, 1));
      end
      drain($sformatf("single-bit error at bit %0d, window", p), 0);

      // From the SRAM, after the other slot of the row has been written
      for (int c = 0; c < 8; c++) begin
        int s = c % 4;
        int n = {buckets[c], 2'(s)};
        int partner = n ^ 1;
        bit [1:0] generation = model.generation[n];
        bit [51:0] first = fresh_key();
        bit [51:0] second = fresh_key();
        bit [51:0] beside = fresh_key();
        int a, b, w;
        update_t u = put_op(buckets[c], first, {$urandom(), 32'd1 << (p % 32)});
        u.inject = 1'b1;
        a = queue_update(u);
        if (s % 2 == 0) w = queue_update(put_op(buckets[c], beside, random_context()), a, 6);
        else w = queue_update(hinted_put(buckets[c], beside, random_context(), s - 1, model.key[partner],
                                         model.generation[partner]), a, 6);
        b = queue_update(hinted_put(buckets[c], second, random_context(), s, first, generation + 2'd1), w, 6);
        b = queue_probe(buckets[c], second, b, 1);
        if (s % 2 == 0) void'(queue_probe(buckets[c], beside, b, 1));
      end
      drain($sformatf("single-bit error at bit %0d", p));
    end
  endtask

  // Two-bit errors: the entry is lost, its slot counts as free, and it is written back empty by
  // a put, an expiry or a write of the other slot of its row. Generation bits are left alone,
  // since a lost word's generation is undefined.
  task automatic test_ecc_double();
    int positions[$];
    watchdog_limit = 60000;
    for (int b = 0; b < 64; b++) if (b != 1 && b != 2) positions.push_back(b);
    for (int i = 0; i < 40; i++) begin
      bit [8:0] bucket = bank_bucket(i % 2, 8'h80 + i);
      int s = (i / 2) % 4;
      int n = {bucket, 2'(s)};
      int first = positions[i % positions.size()];
      int second = positions[(i * 7 + 11) % positions.size()];
      bit [63:0] mask;
      bit [51:0] lost = fresh_key();
      bit [1:0] generation;
      int a, seq;
      update_t u;
      if (i == 0) begin first = 55; second = 56; end
      if (i == 1) begin first = 56; second = 63; end
      if (i == 2) begin first = 57; second = 62; end
      if (i == 3) begin first = 0; second = 63; end
      if (second == first) second = positions[(i + 5) % positions.size()];
      mask = (64'd1 << first) | (64'd1 << second);
      void'(fill_bucket(bucket, 4));
      settle();
      set_mask(mask);
      generation = model.generation[n];
      u = swap_op(n, lost, random_context());
      u.inject = 1'b1;
      a = queue_update(u);
      seq = queue_probe(bucket, lost, a, 1);
      seq = queue_update(find_op(bucket, lost), seq, 1);
      seq = queue_probe(bucket, lost, seq, 8);
      case (i % 5)
        0: seq = queue_update(put_op(bucket, fresh_key(), random_context()), seq, 1);
        1: seq = queue_expire(n, generation + 2'd1, seq, 1);
        2: seq = queue_update(swap_op(n ^ 1, fresh_key(), random_context()), seq, 1);
        3: seq = queue_update(hinted_put(bucket, fresh_key(), random_context(), s, lost, generation + 2'd1), seq, 1);
        default: seq = queue_expire(n, generation, seq, 1);
      endcase
      seq = queue_update(find_op(bucket, fresh_key()), seq, 1);
      for (int k = 0; k < 4; k++) if (k != s) void'(queue_probe(bucket, model.key[{bucket, 2'(k)}], seq, 2));
      drain($sformatf("two-bit error at bits %0d and %0d", first, second));
    end

    // Both slots of one row lost, and lost slots in both rows of a bucket
    begin
      bit [8:0] bucket = bank_bucket(1, 8'hf0);
      set_mask(64'h0000_0000_0000_0009);
      void'(fill_bucket(bucket, 4));
      settle();
      for (int s = 0; s < 4; s++) begin
        update_t u = swap_op({bucket, 2'(s)}, fresh_key(), random_context());
        u.inject = 1'b1;
        void'(queue_update(u));
      end
      void'(queue_update(find_op(bucket, fresh_key())));
      void'(queue_probe(bucket, fresh_key()));
      void'(queue_update(put_op(bucket, fresh_key(), random_context())));
      void'(queue_update(put_op(bucket, fresh_key(), random_context())));
      void'(queue_expire({bucket, 2'd3}, 2'd0));
      void'(queue_update(find_op(bucket, fresh_key())));
      drain("lost slots in both rows");
    end
  endtask

  // Expiries: matched, stale, of an empty or a lost slot, and against a probe of the same entry
  task automatic test_expiry();
    watchdog_limit = 60000;
    for (int bank = 0; bank < 2; bank++) begin
      bit [8:0] bucket = bank_bucket(bank, 8'h21 + bank);
      void'(fill_bucket(bucket, 3));
      settle();
      for (int s = 0; s < 4; s++) begin
        int n = {bucket, 2'(s)};
        for (int g = 1; g < 4; g++) void'(queue_expire(n, model.generation[n] + 2'(g)));
      end
      void'(queue_expire({bucket, 2'd3}, model.generation[{bucket, 2'd3}]));
      settle();
      for (int s = 0; s < 3; s++) begin
        int n = {bucket, 2'(s)};
        bit [51:0] key = model.key[n];
        int seq = queue_expire(n, model.generation[n]);
        void'(queue_probe(bucket, key, seq, 1));
      end
      drain($sformatf("expiries in bank %0d", bank));

      // A lost slot: no completion, written empty
      set_mask(64'h0000_0000_0000_0300);
      void'(fill_bucket(bucket, 3));
      settle();
      begin
        int n = {bucket, 2'd1};
        update_t u = swap_op(n, fresh_key(), random_context());
        int seq;
        u.inject = 1'b1;
        seq = queue_update(u);
        seq = queue_expire(n, 2'($urandom()), seq, 3);
        void'(queue_update(find_op(bucket, fresh_key()), seq, 1));
        void'(queue_update(put_op(bucket, fresh_key(), random_context()), seq, 2));
      end
      drain($sformatf("expiry of a lost slot in bank %0d", bank));
    end

    // Expiry against probe of one entry: same cycle, either order a cycle apart, and behind
    // earlier operations on the bucket
    for (int c = 0; c < 16; c++) begin
      bit [8:0] bucket = bank_bucket(c % 2, 8'h30 + c);
      int s = c % 4;
      int n = {bucket, 2'(s)};
      bit [51:0] key;
      bit [1:0] generation;
      int align = next_align++;
      void'(fill_bucket(bucket, 4));
      settle();
      key = model.key[n];
      generation = model.generation[n];
      if (c >= 8)
        for (int k = 0; k < 3; k++) void'(queue_update(find_op(bucket, fresh_key())));
      case (c % 4)
        0, 1: begin
          void'(queue_expire(n, generation, 0, 0, align));
          void'(queue_probe(bucket, key, 0, 0, align));
        end
        2: begin
          int seq = queue_probe(bucket, key, 0, 0, align);
          void'(queue_expire(n, generation, seq, 1));
        end
        default: begin
          int seq = queue_expire(n, generation, 0, 0, align);
          void'(queue_probe(bucket, key, seq, 1));
        end
      endcase
      drain($sformatf("expiry against probe, case %0d", c));
    end
  endtask

  // One bucket's update, expiry and probe in one cycle, and behind a backlog
  task automatic test_arbitration();
    watchdog_limit = 60000;
    for (int c = 0; c < 48; c++) begin
      bit [8:0] bucket = bank_bucket(c % 2, 8'h50 + c);
      int s = (c / 2) % 4;
      int n = {bucket, 2'(s)};
      bit [51:0] key;
      bit [51:0] other = fresh_key();
      bit [1:0] generation;
      int align = next_align++;
      int form = (c / 8) % 6;
      void'(fill_bucket(bucket, (form == 2) ? 3 : 4));
      settle();
      key = model.key[n];
      generation = model.generation[n];

      // A backlog on the bucket, and on another bucket of the bank, ahead of the bundle
      if (c % 8 >= 4) begin
        for (int k = 0; k < 2; k++) void'(queue_update(find_op(bucket, fresh_key())));
        void'(queue_probe(bucket ^ 9'h001, fresh_key()));
        void'(queue_expire({bucket, 2'(s + 1)}, 2'($urandom())));
      end
      case (form)
        0: begin
          void'(queue_update(swap_op(n, other, random_context()), 0, 0, align));
          void'(queue_expire(n, generation, 0, 0, align));
          void'(queue_probe(bucket, key, 0, 0, align));
        end
        1: begin
          void'(queue_update(swap_op(n, other, random_context()), 0, 0, align));
          void'(queue_expire(n, generation + 2'd1, 0, 0, align));
          void'(queue_probe(bucket, other, 0, 0, align));
        end
        2: begin
          void'(queue_update(put_op(bucket, other, random_context()), 0, 0, align));
          void'(queue_expire({bucket, 2'd3}, model.generation[{bucket, 2'd3}] + 2'd1, 0, 0, align));
          void'(queue_probe(bucket, other, 0, 0, align));
        end
        3: begin
          void'(queue_update(find_op(bucket, key), 0, 0, align));
          void'(queue_expire(n, generation, 0, 0, align));
          void'(queue_probe(bucket, key, 0, 0, align));
        end
        4: begin
          void'(queue_update(swap_op(n, other, random_context()), 0, 0, align));
          void'(queue_probe(bucket, key, 0, 0, align));
        end
        default: begin
          // The probe a cycle ahead of the update and the expiry
          int seq = queue_probe(bucket, key);
          void'(queue_update(swap_op(n, other, random_context()), seq, 1, align));
          void'(queue_expire(n, generation, seq, 1, align));
        end
      endcase
      drain($sformatf("arbitration case %0d", c), c % 8 == 7);
    end

    // A probe held in its queue behind an older probe of another bucket, whose put is held by arm
    // backpressure. An expiry of the probed entry that comes after it must still wait for it.
    // Over 24 rounds the probe and the expiry take every pair of places in the RTL's queues (six
    // probes and four expiries a bank).
    for (int bank = 0; bank < 2; bank++) begin
      bit [8:0] probed = bank_bucket(bank, 8'ha0);
      bit [8:0] other = bank_bucket(bank, 8'ha4);
      void'(fill_bucket(probed, 4));
      drain($sformatf("head of line fill, bank %0d", bank), 0);
      for (int round = 0; round < 24; round++) begin
        int n = {probed, 2'(round % 4)};
        int seq;
        int probe_fillers = (round % 6 - 1 - bank_probes[bank]) % 6;
        int expire_fillers = (round / 6 - bank_expiries[bank]) % 4;
        if (probe_fillers < 0) probe_fillers += 6;
        if (expire_fillers < 0) expire_fillers += 4;
        for (int k = 0; k < probe_fillers; k++) void'(queue_probe(other, missing_key()));
        for (int k = 0; k < expire_fillers; k++) void'(queue_expire({other, 2'(k)}, 2'd0));
        settle();
        in_order = 0;
        arm_hold = 1;
        for (int k = 0; k < 12; k++) void'(queue_update(put_op(bank_bucket(bank, 8'ha1 + k % 3), fresh_key(), random_context())));
        wait_cycles(30);
        seq = queue_probe(bank_bucket(bank, 8'ha3), missing_key());
        seq = queue_probe(probed, model.key[n], seq, 1);
        void'(queue_expire(n, model.generation[n], seq, 1));
        wait_cycles(30);
        arm_hold = 0;
        in_order = 1;
        drain($sformatf("probe held behind another bucket, bank %0d, round %0d", bank, round), 0);
        void'(queue_update(put_op(probed, fresh_key(), random_context())));
        for (int k = 0; k < 12; k++) begin
          int m = {bank_bucket(bank, 8'ha1 + k / 4), 2'(k % 4)};
          if (model.usable(m)) void'(queue_probe(m[10:2], model.key[m]));
        end
        drain($sformatf("head of line refill, bank %0d, round %0d", bank, round), 0);
      end
    end

    // Bundles spread over both banks
    for (int c = 0; c < 16; c++) begin
      bit [8:0] bucket = bank_bucket(c % 2, 8'hc0 + c);
      bit [8:0] across = bucket ^ 9'h100;
      int align = next_align++;
      int n;
      void'(fill_bucket(bucket, 2));
      void'(fill_bucket(across, 2));
      settle();
      n = {across, 2'(c % 2)};
      void'(queue_update(put_op(bucket, fresh_key(), random_context()), 0, 0, align));
      void'(queue_expire(n, model.generation[n], 0, 0, align));
      void'(queue_probe(across, model.key[n ^ 1], 0, 0, align));
      drain($sformatf("bundle across banks %0d", c), 0);
    end
    drain("bundles across banks");
  endtask

  // Operations on one row in consecutive cycles, and a few cycles apart
  task automatic test_window();
    watchdog_limit = 60000;
    for (int gap = 1; gap <= 4; gap++) begin
      for (int form = 0; form < 8; form++) begin
        bit [8:0] bucket = bank_bucket(form % 2, 8'h10 * gap + form);
        bit [51:0] first = fresh_key();
        bit [51:0] second = fresh_key();
        int seq;
        void'(fill_bucket(bucket, form % 3));
        settle();
        case (form)
          0: begin
            seq = queue_update(put_op(bucket, first, random_context()));
            seq = queue_probe(bucket, first, seq, gap);
            void'(queue_probe(bucket, first, seq, gap));
          end
          1: begin
            seq = queue_update(put_op(bucket, first, random_context()));
            seq = queue_update(put_op(bucket, second, random_context()), seq, gap);
            seq = queue_probe(bucket, first, seq, gap);
            void'(queue_probe(bucket, second, seq, gap));
          end
          2: begin
            int n = {bucket, 2'd1};
            seq = queue_probe(bucket, model.key[n]);
            seq = queue_update(put_op(bucket, first, random_context()), seq, gap);
            seq = queue_update(find_op(bucket, first), seq, gap);
            void'(queue_probe(bucket, first, seq, gap));
          end
          3: begin
            int n = {bucket, 2'd0};
            seq = queue_update(swap_op(n, first, random_context()));
            seq = queue_update(hinted_put(bucket, second, random_context(), 0, first, model.generation[n] + 2'd1), seq, gap);
            seq = queue_expire(n, model.generation[n] + 2'd2, seq, gap);
            void'(queue_probe(bucket, second, seq, gap));
          end
          4: begin
            int n = {bucket, 2'd0};
            seq = queue_expire(n, model.generation[n]);
            seq = queue_update(put_op(bucket, first, random_context()), seq, gap);
            seq = queue_expire(n, model.generation[n] + 2'd1, seq, gap);
            void'(queue_update(find_op(bucket, first), seq, gap));
          end
          5: begin
            seq = queue_update(put_op(bucket, first, random_context()));
            seq = queue_update(put_op(bucket, second, random_context()), seq, gap);
            seq = queue_update(put_op(bucket, fresh_key(), random_context()), seq, gap);
            seq = queue_update(put_op(bucket, fresh_key(), random_context()), seq, gap);
            void'(queue_update(find_op(bucket, fresh_key()), seq, gap));
          end
          6: begin
            int n = {bucket, 2'd0};
            int m = {bucket, 2'd2};
            void'(fill_bucket(bucket, 2));
            settle();
            seq = queue_update(swap_op(n, first, random_context()));
            seq = queue_update(swap_op(m, second, random_context()), seq, gap);
            seq = queue_probe(bucket, second, seq, gap);
            void'(queue_probe(bucket, first, seq, gap));
          end
          default: begin
            int n = {bucket, 2'd1};
            seq = queue_update(put_op(bucket, first, random_context()));
            seq = queue_expire(n, model.generation[n] + 2'd1, seq, gap);
            seq = queue_update(put_op(bucket, second, random_context()), seq, gap);
            void'(queue_probe(bucket, second, seq, gap));
          end
        endcase
        drain($sformatf("window, form %0d, %0d cycles apart", form, gap), form == 7);
      end
    end
  endtask

  // Completion and arm backpressure, and update_ready while expiries back up
  task automatic test_backpressure();
    watchdog_limit = 60000;
    bucket_pool.delete();
    for (int k = 0; k < 8; k++) bucket_pool.push_back(bank_bucket(k % 2, 8'h90 + k));
    foreach (bucket_pool[k]) void'(fill_bucket(bucket_pool[k], 3));
    drain("backpressure fill", 0);
    in_order = 0;

    // Completions held: matched probes and expiries fill the queues, then expiries are refused
    completion_hold = 1;
    foreach (bucket_pool[k]) begin
      for (int s = 0; s < 3; s++) begin
        int n = {bucket_pool[k], 2'(s)};
        if (s == 1) void'(queue_expire(n, model.generation[n]));
        else void'(queue_probe(bucket_pool[k], model.key[n]));
      end
    end
    for (int k = 0; k < 12; k++) void'(queue_update(put_op(pool_bucket(), fresh_key(), random_context())));
    for (int k = 0; k < 12; k++) void'(queue_expire({pool_bucket(), 2'd3}, 2'($urandom())));
    wait_cycles(300);
    if (refusals_seen == 0) model.fail("completions held 300 cycles, but no expiry was refused");
    if (update_holds_seen == 0) model.fail("no cycle held update_ready low behind a refused expiry");
    completion_hold = 0;
    drain("completions held");

    // Arms held
    arm_hold = 1;
    foreach (bucket_pool[k]) void'(queue_update(put_op(bucket_pool[k], fresh_key(), random_context())));
    foreach (bucket_pool[k]) void'(queue_update(swap_op({bucket_pool[k], 2'd0}, fresh_key(), random_context())));
    for (int k = 0; k < 8; k++) void'(queue_probe(pool_bucket(), missing_key()));
    wait_cycles(200);
    arm_hold = 0;
    drain("arms held");

    // Expiries in a row hold updates back
    begin
      int holds = update_holds_seen;
      for (int k = 0; k < 24; k++) void'(queue_expire({pool_bucket(), 2'($urandom())}, 2'($urandom())));
      for (int k = 0; k < 12; k++) void'(queue_update(find_op(pool_bucket(), fresh_key())));
      drain("expiries in a row");
      if (update_holds_seen == holds) model.fail("24 expiries in a row never held update_ready low");
    end

    // Both readies at random under traffic
    completion_permille = 400;
    arm_permille = 500;
    probe_permille = 700;
    find_permille = 300;
    put_permille = 500;
    expire_permille = 400;
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
    drain("random readies");
    completion_permille = 1000;
    arm_permille = 1000;
    in_order = 1;
  endtask

  // Initialization, nothing taken before init_done, and reset in the middle of traffic
  task automatic test_reset();
    watchdog_limit = 60000;

    // Offered during reset and initialization: taken only after init_done
    @(posedge clk);
    reset_left = RESET_LENGTH;
    wait_cycles(4);
    void'(queue_update(put_op(bank_bucket(0, 3), fresh_key(), random_context())));
    void'(queue_probe(bank_bucket(1, 3), fresh_key()));
    void'(queue_expire({bank_bucket(0, 3), 2'd0}, 2'd1));
    wait_init();
    drain("operations offered during reset");

    // Reset during initialization
    @(posedge clk);
    reset_left = RESET_LENGTH;
    wait_cycles(RESET_LENGTH + 120);
    reset_tile();
    drain("reset during initialization");

    // Reset in the middle of traffic, with completions held back
    bucket_pool.delete();
    for (int k = 0; k < 6; k++) bucket_pool.push_back(bank_bucket(k % 2, 8'h60 + k));
    probe_permille = 800;
    find_permille = 300;
    put_permille = 600;
    expire_permille = 300;
    completion_permille = 600;
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1;
      wait_cycles(300 + 200 * round);
      if (round == 1) completion_hold = 1;
      wait_cycles(40);
      reset_tile(RESET_LENGTH + round);
      completion_hold = 0;
      wait_cycles(300);
      traffic_on = 0;
      drain($sformatf("traffic after reset %0d", round));
    end
    completion_permille = 1000;
  endtask

  // Random operations on a few buckets, with errors and backpressure
  task automatic test_random();
    int rounds = 6;
    watchdog_limit = 60000;
    bucket_pool.delete();
    bucket_pool.push_back(bank_bucket(0, 0));
    bucket_pool.push_back(bank_bucket(0, 1));
    bucket_pool.push_back(bank_bucket(0, $urandom_range(2, 255)));
    bucket_pool.push_back(bank_bucket(1, 0));
    bucket_pool.push_back(bank_bucket(1, 255));
    bucket_pool.push_back(bank_bucket(1, $urandom_range(1, 254)));
    hit_permille = 600;
    hint_permille = 600;
    stale_hint_permille = 200;
    duplicate_permille = 100;
    expire_match_permille = 600;
    for (int round = 0; round < rounds; round++) begin
      int position = $urandom_range(63);
      if (round % 3 == 2) begin
        int other = (position + $urandom_range(1, 60)) % 64;
        if (position == 1 || position == 2) position = 3;
        if (other == 1 || other == 2) other = 0;
        if (other == position) other = position ^ 32;
        set_mask((64'd1 << position) | (64'd1 << other));
      end else begin
        set_mask(64'd1 << position);
      end
      inject_permille = 80;
      probe_permille = 200 + 150 * round;
      find_permille = 250;
      put_permille = 450;
      expire_permille = 100 + 100 * (round % 4);
      completion_permille = (round % 2) ? 600 : 1000;
      arm_permille = (round % 3 == 1) ? 500 : 1000;
      queue_limit = 1 + round % 3;
      traffic_on = 1;
      wait_cycles(1500);
      traffic_on = 0;
      drain($sformatf("random round %0d", round));
    end
    completion_permille = 1000;
    arm_permille = 1000;
    queue_limit = 2;
  endtask

  // The tile's share of the block's sustained workload (specification, Bandwidth budget). The
  // block sends one lookup a cycle to one tile of each table, so a tile sees 0.5 probes a
  // cycle, and a quarter of those hit (half the lookups match, in one of four tiles): 0.125
  // deletes. Each table sees 0.5 finds, 0.25 insert puts and 0.25 m mover finds and as many
  // puts with m = 1.36, and a table has two tiles, so a tile sees (0.5 + 0.34) / 2 = 0.42 finds
  // and (0.25 + 0.34) / 2 = 0.295 puts, 0.715 updates a cycle, the budget's 2.86 over four
  // ports. Every insert places once, 0.125 puts a tile, and the rest are the 0.17 swaps of the
  // moves, so 58% of the puts carry a hint. Placed puts and deletes balance at 90% load. The
  // budget counts no expiries, because entries leave by match at this load. The stale deadlines
  // they leave in the wheel come back as one expiry in 32 cycles.
  task automatic test_workload();
    int planned[BUCKETS];
    int target = (SLOTS * 9) / 10;
    watchdog_limit = 40000;
    in_order = 0;
    bucket_pool.delete();
    for (int b = 0; b < BUCKETS; b++) planned[b] = 0;
    for (int k = 0; k < target; k++) begin
      bit [8:0] bucket;
      do bucket = 9'($urandom_range(511)); while (planned[bucket] == 4);
      planned[bucket]++;
      while (update_queue.size() >= 4 || tags_in_use >= 24) @(posedge clk);
      void'(queue_update(put_op(bucket, fresh_key(), random_context())));
    end
    drain("workload fill", 0);
    $display("workload fill: %0d entries", model.live_entries());

    probe_permille = 500;
    hit_permille = 250;
    find_permille = 420;
    put_permille = 295;
    hint_permille = 576;
    stale_hint_permille = 0;
    duplicate_permille = 0;
    expire_permille = 31;
    expire_match_permille = 0;
    queue_limit = 2;
    window_start = cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    in_window = 1;
    traffic_on = 1;
    wait_cycles(WORKLOAD_CYCLES);
    traffic_on = 0;
    in_window = 0;
    window_end = cycle;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", window_end - window_start);
    $display("FIGURE probes_per_cycle %0.4f", real'(window_probes) / (window_end - window_start));
    $display("FIGURE updates_per_cycle %0.4f", real'(window_updates) / (window_end - window_start));
    $display("FIGURE expiries_per_cycle %0.4f", real'(window_expiries) / (window_end - window_start));
    drain("workload");
    $display("FIGURE occupancy %0.4f", real'(model.live_entries()) / SLOTS);
  endtask

  // Four corrected slots in one bucket, probed at full rate: four events a read
  task automatic test_event_burst();
    bit [8:0] bucket = bank_bucket(0, 8'h44);
    watchdog_limit = 20000;
    set_mask(64'd1 << 20);
    for (int s = 0; s < 4; s++) begin
      update_t u = put_op(bucket, fresh_key(), random_context());
      u.inject = 1'b1;
      void'(queue_update(u));
    end
    drain("four corrected slots");
    for (int k = 0; k < 120; k++) begin
      while (probe_queue.size() >= 2 || ids_in_use >= 48) @(posedge clk);
      void'(queue_probe(bucket, missing_key()));
    end
    drain("120 probes of four corrected slots");
  endtask

  task automatic run_tests(string names);
    string name;
    int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(start, i - 1);
        start = i + 1;
        $display("cycle %0d: %s", cycle, name);
        test_start = cycle;
        case (name)
          "operations": test_operations();
          "ecc_single": test_ecc_single();
          "ecc_double": test_ecc_double();
          "expiry": test_expiry();
          "arbitration": test_arbitration();
          "window": test_window();
          "backpressure": test_backpressure();
          "reset": test_reset();
          "random": test_random();
          "workload": test_workload();
          "event_burst": test_event_burst();
          default: model.fail($sformatf("unknown test %s", name));
        endcase
        if (model.failures > 0) finish_test();
      end
    end
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "operations";
    trace = $test$plusargs("trace");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    $display("test %s", test_name);
    reset_left = RESET_LENGTH;
    wait_init();
    test_start = cycle;
    run_tests(test_name);
    finish_test();
  end

endmodule
