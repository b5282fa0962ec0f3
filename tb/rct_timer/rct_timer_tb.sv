// Partition testbench of rct_timer at its own ports

module rct_timer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rct_timer_model_pkg::*;

  localparam int RESET_LENGTH = 16;
  // Outputs may keep their old values while the reset runs down its pipeline.
  localparam int RESET_GRACE = 6;
  localparam int INIT_MIN = 256;
  localparam int INIT_MAX = 265;

  typedef struct {
    int slot;
    int generation;
    int deadline;
    bit swap;
    int stash;
  } arm_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  wire init_done;
  logic [13:0] tick_count = '0;
  logic [3:0] tile_completion_valid = '0;
  wire [3:0] tile_completion_ready;
  logic [511:0] tile_completion_data = '0;
  logic [3:0] arm_valid = '0;
  wire [3:0] arm_ready;
  logic [43:0] arm_slot = '0;
  logic [7:0] arm_generation = '0;
  logic [55:0] arm_deadline = '0;
  logic [3:0] arm_swap = '0;
  logic [15:0] arm_stash = '0;
  wire [3:0] expire_valid;
  logic [3:0] expire_ready = '0;
  wire [43:0] expire_slot;
  wire [7:0] expire_generation;
  logic top_completion_valid = 1'b0;
  wire top_completion_ready;
  logic [127:0] top_completion_data = '0;
  wire old_deadline_valid;
  wire [3:0] old_deadline_stash;
  wire [13:0] old_deadline;
  wire completion_valid;
  logic completion_ready = 1'b0;
  wire [127:0] completion_data;

  rct_timer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .init_done(init_done),
    .tick_count(tick_count),
    .tile_completion_valid(tile_completion_valid),
    .tile_completion_ready(tile_completion_ready),
    .tile_completion_data(tile_completion_data),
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
    .top_completion_valid(top_completion_valid),
    .top_completion_ready(top_completion_ready),
    .top_completion_data(top_completion_data),
    .old_deadline_valid(old_deadline_valid),
    .old_deadline_stash(old_deadline_stash),
    .old_deadline(old_deadline),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_data(completion_data)
  );

  rct_timer_model model;
  rct_random random;
  string test_name;
  longint cycle = 0;
  longint test_start = 0;
  longint watchdog_limit = 100000;
  bit trace = 0;

  // Arm sources, one queue a tile
  // Fixed arrays of queues misbehave in Verilator 5.046 when indexed by a variable, so these are keyed.
  arm_t arm_queue[int][$];
  int arm_gap_permille[4] = '{0, 0, 0, 0};
  int slot_generation[SLOTS];
  bit stash_taken[16];
  bit touched[SLOTS];
  longint arms_taken = 0;
  longint swaps_taken = 0;
  bit arm_ready_low_seen[4];

  // Expiry ready, a mode a tile: 1000 is always high, 0 always low
  int expire_permille[4] = '{1000, 1000, 1000, 1000};
  longint expiries_by_tile[4];

  // Completion sources, tiles 0 to 3 and the top as stream 4
  bit [127:0] source_queue[int][$];
  int source_gap_permille[STREAMS] = '{0, 0, 0, 0, 0};
  int ready_permille = 1000;
  bit [63:0] completion_sequence = 0;
  bit check_bypass = 0;
  longint bypass_checked = 0;
  bit check_rotation = 0;
  longint rotations_checked = 0;
  int previous_stream = -1;
  bit completion_held = 0;
  longint first_valid_cycle = 0;

  // Ticks
  bit ticks_on = 0;
  int tick_spacing_min = 16;
  int tick_spacing_max = 16;
  longint next_tick_cycle = 0;

  // Reset and initialization
  bit in_reset = 1;
  bit present_early = 0;
  longint reset_start = 0;
  longint release_cycle = -1;
  bit initialized = 0;
  bit reset_reported = 0;
  int init_delay = -1;

  // Clock
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog in wall-clock terms too, in case the clock stops
  initial begin
    #(5ms);
    $display("BENCH FAIL: watchdog, simulation time ran out in test %s", test_name);
    $fatal(1, "rct_timer_tb: watchdog");
  end

  // Monitors and drivers, once a cycle
  bit [3:0] arm_taken;
  bit [STREAMS-1:0] source_taken;

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;

    for (int t = 0; t < 4; t++) arm_taken[t] = rst_n && initialized && arm_valid[t] && arm_ready[t] === 1'b1;
    for (int s = 0; s < 4; s++) source_taken[s] = rst_n && initialized && tile_completion_valid[s] && tile_completion_ready[s] === 1'b1;
    source_taken[4] = rst_n && initialized && top_completion_valid && top_completion_ready === 1'b1;

    if (!rst_n) begin
      if (!in_reset || cycle == 1) begin
        in_reset = 1;
        reset_start = cycle;
        reset_reported = 0;
        initialized = 0;
        clear_sources();
        model.reset();
        for (int n = 0; n < SLOTS; n++) begin
          slot_generation[n] = 0;
          touched[n] = 0;
        end
        for (int s = 0; s < 16; s++) stash_taken[s] = 0;
      end
      if (cycle - reset_start >= RESET_GRACE && !reset_reported && quiet_outputs() != 1'b1) begin
        reset_reported = 1;
        model.fail($sformatf("in reset since cycle %0d: %s", reset_start, output_summary()));
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        reset_reported = 0;
      end

      // Initialization: nothing valid and nothing ready until init_done
      if (!initialized) begin
        if (init_done === 1'b1) begin
          initialized = 1;
          init_delay = int'(cycle - release_cycle);
          if (init_delay < INIT_MIN || init_delay > INIT_MAX) begin
            model.fail($sformatf("init_done rose %0d cycles after reset ended, expected %0d to %0d", init_delay, INIT_MIN, INIT_MAX));
          end
          model.initialized(cycle, int'(tick_count));
          for (int t = 0; t < 4; t++) arm_taken[t] = arm_valid[t] && arm_ready[t] === 1'b1;
          for (int s = 0; s < 4; s++) source_taken[s] = tile_completion_valid[s] && tile_completion_ready[s] === 1'b1;
          source_taken[4] = top_completion_valid && top_completion_ready === 1'b1;
        end else begin
          if (init_done !== 1'b0 || quiet_outputs() != 1'b1) begin
            if (!reset_reported) model.fail($sformatf("before init_done: init_done %b, %s", init_done, output_summary()));
            reset_reported = 1;
          end
          if (cycle - release_cycle > INIT_MAX + 10 && !reset_reported) begin
            reset_reported = 1;
            model.fail($sformatf("init_done still low %0d cycles after reset ended", cycle - release_cycle));
          end
        end
      end

      if (initialized) begin
        monitor_outputs();
        model.clock(cycle, int'(tick_count));
      end

      if (cycle - test_start >= watchdog_limit) begin
        model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
        verdict();
      end
    end

    drive_inputs();
  end

  function automatic bit quiet_outputs();
    return arm_ready === 4'd0 && tile_completion_ready === 4'd0 && top_completion_ready === 1'b0 &&
           expire_valid === 4'd0 && old_deadline_valid === 1'b0 && completion_valid === 1'b0;
  endfunction

  function automatic string output_summary();
    return $sformatf("arm_ready %b, tile_completion_ready %b, top_completion_ready %b, expire_valid %b, old_deadline_valid %b, completion_valid %b; expected all low",
                     arm_ready, tile_completion_ready, top_completion_ready, expire_valid, old_deadline_valid, completion_valid);
  endfunction

  function automatic void clear_sources();
    for (int t = 0; t < 4; t++) arm_queue[t] = {};
    for (int s = 0; s < STREAMS; s++) source_queue[s] = {};
    ticks_on = 0;
    check_rotation = 0;
    check_bypass = 0;
    previous_stream = -1;
  endfunction

  // Outputs sampled before the edge
  function automatic void monitor_outputs();
    if ($isunknown({arm_ready, tile_completion_ready, top_completion_ready, expire_valid, old_deadline_valid, completion_valid, init_done})) begin
      model.fail($sformatf("unknown control output: init_done %b, %s", init_done, output_summary()));
    end
    if (init_done !== 1'b1) model.fail("init_done fell without a reset");

    for (int t = 0; t < 4; t++) begin
      if (arm_ready[t] !== 1'b1) arm_ready_low_seen[t] = 1;
      if (arm_taken[t]) begin
        arm_t head = arm_queue[t][0];
        arm_queue[t].delete(0);
        arms_taken++;
        if (head.swap) swaps_taken++;
        if (trace) $display("cycle %0d: arm tile %0d slot 0x%03h generation %0d deadline %0d swap %0d stash %0d",
                            cycle, t, head.slot & 11'h7ff, head.generation, head.deadline, head.swap, head.stash);
        model.arm(t, head.slot & 11'h7ff, head.generation, head.deadline, head.swap, head.stash, cycle);
      end
      if (expire_valid[t] === 1'b1 && expire_ready[t]) begin
        if ($isunknown({expire_slot[11*t +: 11], expire_generation[2*t +: 2]})) begin
          model.fail($sformatf("expiry of tile %0d with unknown slot or generation", t));
        end else begin
          if (trace) $display("cycle %0d: expiry tile %0d slot 0x%03h generation %0d", cycle, t,
                              expire_slot[11*t +: 11], expire_generation[2*t +: 2]);
          expiries_by_tile[t]++;
          model.expiry(t, int'(expire_slot[11*t +: 11]), int'(expire_generation[2*t +: 2]), cycle);
        end
      end
    end

    if (old_deadline_valid === 1'b1) begin
      if ($isunknown({old_deadline_stash, old_deadline})) begin
        model.fail("old deadline with unknown stash entry or deadline");
      end else begin
        if (trace) $display("cycle %0d: old deadline stash %0d deadline %0d", cycle, old_deadline_stash, old_deadline);
        model.old_deadline(int'(old_deadline_stash), int'(old_deadline), cycle);
        stash_taken[old_deadline_stash] = 0;
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      if (source_taken[s]) begin
        bit [127:0] data = source_queue[s][0];
        source_queue[s].delete(0);
        model.completion_in(s, data, cycle);
      end
    end

    if (completion_valid === 1'b1 && !completion_held) first_valid_cycle = cycle;
    completion_held = completion_valid === 1'b1 && !completion_ready;
    if (completion_valid === 1'b1 && completion_ready) begin
      longint accepted;
      int stream;
      if ($isunknown(completion_data)) model.fail("completion_data unknown with completion_valid high");
      stream = model.completion_out(completion_data, cycle, accepted);
      if (trace) $display("cycle %0d: completion of stream %0d, accepted in cycle %0d", cycle, stream, accepted);
      if (stream >= 0) judge_merge(stream, accepted);
    end
  endfunction

  // The merge's own rules: bypass of an empty queue, round robin among backlogged streams
  function automatic void judge_merge(int stream, longint accepted);
    if (check_bypass) begin
      bypass_checked++;
      if (first_valid_cycle - accepted != 2) begin
        model.fail($sformatf("completion of stream %0d taken in cycle %0d was offered in cycle %0d; an empty queue is bypassed in two cycles",
                             stream, accepted, first_valid_cycle));
      end
    end
    if (check_rotation) begin
      bit backlogged = 1;
      for (int s = 0; s < STREAMS; s++) if (source_queue[s].size() == 0) backlogged = 0;
      if (backlogged && previous_stream >= 0) begin
        rotations_checked++;
        if (stream != (previous_stream + 1) % STREAMS) begin
          model.fail($sformatf("completion of stream %0d follows stream %0d while every stream is waiting; round robin gives stream %0d",
                               stream, previous_stream, (previous_stream + 1) % STREAMS));
        end
      end
      previous_stream = backlogged ? stream : -1;
    end
  endfunction

  // Inputs for the next cycle
  function automatic void drive_inputs();
    bit allowed = rst_n && (initialized || present_early);
    for (int t = 0; t < 4; t++) begin
      if (!arm_valid[t] || arm_taken[t] || !rst_n) begin
        if (allowed && arm_queue[t].size() > 0 && !random.chance(arm_gap_permille[t])) begin
          arm_t next = arm_queue[t][0];
          arm_valid[t] <= 1'b1;
          arm_slot[11*t +: 11] <= 11'(next.slot);
          arm_generation[2*t +: 2] <= 2'(next.generation);
          arm_deadline[14*t +: 14] <= 14'(next.deadline);
          arm_swap[t] <= next.swap;
          arm_stash[4*t +: 4] <= 4'(next.stash);
        end else begin
          arm_valid[t] <= 1'b0;
          arm_slot[11*t +: 11] <= 11'(random.next());
          arm_generation[2*t +: 2] <= 2'(random.next());
          arm_deadline[14*t +: 14] <= 14'(random.next());
          arm_swap[t] <= random.chance(500);
          arm_stash[4*t +: 4] <= 4'(random.next());
        end
      end
      expire_ready[t] <= rst_n && initialized && random.chance(expire_permille[t]);
    end

    for (int s = 0; s < STREAMS; s++) begin
      bit valid_now = (s < 4) ? tile_completion_valid[s] : top_completion_valid;
      if (!valid_now || source_taken[s] || !rst_n) begin
        bit offer = allowed && source_queue[s].size() > 0 && !random.chance(source_gap_permille[s]);
        bit [127:0] data = offer ? source_queue[s][0] : random.wide();
        if (s < 4) begin
          tile_completion_valid[s] <= offer;
          tile_completion_data[128*s +: 128] <= data;
        end else begin
          top_completion_valid <= offer;
          top_completion_data <= data;
        end
      end
    end
    completion_ready <= rst_n && initialized && random.chance(ready_permille);

    if (ticks_on && rst_n && cycle >= next_tick_cycle && model.tick_may_change(cycle)) begin
      tick_count <= tick_count + 14'd1;
      next_tick_cycle = cycle + random.range(tick_spacing_min, tick_spacing_max);
    end
  endfunction

  // Arms
  function automatic int free_stash();
    int choices[$];
    for (int s = 0; s < 16; s++) if (!stash_taken[s]) choices.push_back(s);
    if (choices.size() == 0) return -1;
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  // Queues an arm of slot ID n with the next generation of the slot, as the tile writes it
  task automatic push_arm(int n, int d, bit swap);
    arm_t next;
    int tile = n >> 11;
    next.slot = n;
    next.deadline = model.wrap(d);
    next.swap = swap;
    next.stash = 0;
    if (swap) begin
      while (free_stash() < 0) @(posedge clk);
      next.stash = free_stash();
      stash_taken[next.stash] = 1;
    end
    slot_generation[n] = (slot_generation[n] + 1) % 4;
    next.generation = slot_generation[n];
    touched[n] = 1;
    arm_queue[tile].push_back(next);
  endtask

  function automatic bit arms_idle();
    for (int t = 0; t < 4; t++) if (arm_queue[t].size() > 0 || arm_valid[t]) return 0;
    return 1;
  endfunction

  function automatic bit sources_idle();
    for (int s = 0; s < STREAMS; s++) if (source_queue[s].size() > 0) return 0;
    return tile_completion_valid == 0 && !top_completion_valid;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Queue room: a tile sends its arms one a cycle, so wait while its queue is long
  task automatic wait_arm_room(int tile, int depth);
    while (arm_queue[tile].size() >= depth) @(posedge clk);
  endtask

  task automatic wait_arms_idle();
    while (!arms_idle()) @(posedge clk);
  endtask

  // Everything sent has come out: arms, swaps, completions and expiries that must come
  task automatic wait_drained(int extra = 40);
    for (int t = 0; t < 4; t++) expire_permille[t] = 1000;
    ready_permille = 1000;
    while (!arms_idle() || !sources_idle() || model.outstanding_swaps() > 0 || model.completions_held() > 0 ||
           model.expiries_pending(1) > 0) @(posedge clk);
    wait_cycles(extra);
  endtask

  // Stop the ticks and wait until both latches equal the tick count
  task automatic settle();
    ticks_on = 0;
    while (!model.settled_at(cycle)) @(posedge clk);
  endtask

  task automatic freeze();
    settle();
    model.freeze(cycle);
  endtask

  // Swap every slot armed since reset with a far deadline, so each returns the deadline it holds
  task automatic audit();
    int slots[$];
    int far = model.wrap(int'(tick_count) + 4000);
    for (int n = 0; n < SLOTS; n++) if (touched[n]) slots.push_back(n);
    foreach (slots[i]) begin
      wait_arm_room(slots[i] >> 11, 4);
      push_arm(slots[i], far + random.range(0, 99), 1);
    end
    wait_drained();
  endtask

  // Scan position now, and rows a given distance ahead of it
  function automatic int scan_position();
    return model.scan_position(cycle);
  endfunction

  function automatic int row_ahead(int distance);
    return ((scan_position() + distance) % ROWS + ROWS) % ROWS;
  endfunction

  function automatic int slot_in_row(int row, int entry);
    return 8 * row + entry;
  endfunction

  // A row of a tile and wheel SRAM at least the given distance from the scan now and for a while
  function automatic int row_away(int tile, int bank, int distance);
    for (int attempt = 0; attempt < 200; attempt++) begin
      int row = (tile << 8) | (random.range(0, 63) << 2) | bank;
      int offset = ((row - scan_position()) % ROWS + ROWS) % ROWS;
      if (offset > distance + 100 && offset < ROWS - distance) return row;
    end
    return (tile << 8) | bank | (((scan_position() >> 2) + 128) % 64 << 2);
  endfunction

  function automatic bit [127:0] new_completion(int stream);
    bit [127:0] data = random.wide();
    completion_sequence++;
    data[2:0] = 3'(stream);
    data[34:3] = completion_sequence[31:0];
    return data;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Tests

  // Initial wheel: every slot returns deadline 2n when swapped; requests during initialization wait
  task automatic test_init();
    watchdog_limit = 30000;
    for (int round = 0; round < 2; round++) begin
      present_early = 1;
      do_reset(round == 0 ? 0 : 9000, 20);
      present_early = 0;
    end

    // every slot, one pass through all four tiles
    for (int local_slot = 0; local_slot < 2048; local_slot++) begin
      for (int t = 0; t < 4; t++) begin
        wait_arm_room(t, 2);
        push_arm((t << 11) | local_slot, int'(tick_count) + 5000 + local_slot % 1000, 1);
      end
    end
    wait_drained();

    // and once more, each slot now returning its own deadline
    for (int local_slot = 0; local_slot < 2048; local_slot += 37) begin
      for (int t = 0; t < 4; t++) push_arm((t << 11) | local_slot, int'(tick_count) + 6000, 1);
    end
    wait_drained();
  endtask

  // Resets that the test began with: requests offered while initialization runs must wait
  task automatic do_reset(int tick_value, int length);
    @(posedge clk);
    rst_n <= 1'b0;
    tick_count <= 14'(tick_value);
    wait_cycles(2);
    if (present_early) begin
      for (int t = 0; t < 4; t++) push_arm_raw(t, (t << 11) | random.range(0, 2047), tick_value + 3000);
      for (int s = 0; s < STREAMS; s++) source_queue[s].push_back(new_completion(s));
    end
    wait_cycles(length - 2);
    rst_n <= 1'b1;
    while (!initialized) @(posedge clk);
  endtask

  // An arm queued during reset, after the model was cleared
  function automatic void push_arm_raw(int tile, int n, int d);
    arm_t next;
    next.slot = n;
    next.deadline = model.wrap(d);
    next.swap = 0;
    next.stash = 0;
    slot_generation[n] = (slot_generation[n] + 1) % 4;
    next.generation = slot_generation[n];
    touched[n] = 1;
    arm_queue[tile].push_back(next);
  endfunction

  // Deadlines at the edges of the window and of the due bound, before and behind the scan, across the wrap
  task automatic test_window();
    int distances[5] = '{-220, -120, 150, 300, 450};
    int sweeps_run;
    watchdog_limit = 40000;
    do_reset(TICKS - 150, RESET_LENGTH);
    ticks_on = 1;
    tick_spacing_min = 16;
    tick_spacing_max = 16;
    sweeps_run = model.sweep_count();
    while (model.sweep_count() < sweeps_run + 9) begin
      int last;
      int sweep;
      int now_tick;
      while (scan_position() < 300 || scan_position() > 310) @(posedge clk);
      last = model.current_last_tick();
      sweep = model.current_sweep_tick();
      now_tick = int'(tick_count);
      // behind the scan (already read in this sweep) and ahead of it
      for (int i = 0; i < 5; i++) begin
        int base = row_ahead(distances[i]);
        edge_arm(base, 0, last);
        edge_arm(base, 1, last + 1);
        edge_arm(base, 2, sweep);
        edge_arm(base, 3, sweep + 1);
        edge_arm(base, 4, sweep - 7167);
        edge_arm(base, 5, sweep - 7168);
        edge_arm(base, 6, last - 7167);
        edge_arm(base, 7, last - 7168);
        edge_arm(base + 1, 0, now_tick);
        edge_arm(base + 1, 1, now_tick + 1);
        edge_arm(base + 1, 2, now_tick + 2);
        edge_arm(base + 1, 3, now_tick + 40);
        edge_arm(base + 1, 4, now_tick + 70);
        edge_arm(base + 1, 5, now_tick - 1);
        edge_arm(base + 1, 6, sweep - 1);
        edge_arm(base + 1, 7, last + 2);
      end
      // close to the scan, where either order is allowed
      for (int i = 0; i < 8; i++) edge_arm(row_ahead(random.range(-4, 12)), random.range(0, 7), sweep + random.range(-2, 2));

      // hold the tick for the next latch and arm its edges behind the scan
      while (scan_position() < 880) @(posedge clk);
      ticks_on = 0;
      wait_cycles(2);
      now_tick = int'(tick_count);
      for (int i = 0; i < 6; i++) begin
        int base = row_ahead(-300 - 40 * i);
        edge_arm(base, 0, now_tick);
        edge_arm(base, 1, now_tick + 1);
        edge_arm(base, 2, now_tick - 1);
        edge_arm(base, 3, now_tick + 2);
      end
      while (scan_position() > 800 || scan_position() < model.guard + 4) @(posedge clk);
      ticks_on = 1;
    end
    settle();
    wait_drained();
    audit();
  endtask

  // Arm of entry e in a row, the row given modulo the wheel; a swap half the time
  task automatic edge_arm(int row, int entry, int d);
    int n = slot_in_row((row % ROWS + ROWS) % ROWS, entry);
    wait_arm_room(n >> 11, 8);
    push_arm(n, d, random.chance(500));
  endtask

  // Directed arm sequences at every tile and wheel SRAM
  task automatic test_arms();
    watchdog_limit = 40000;
    do_reset(1000, RESET_LENGTH);
    ticks_on = 1;
    tick_spacing_min = 24;
    tick_spacing_max = 40;
    for (int t = 0; t < 4; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int row = row_away(t, bank, 80);
        int other = row_away(t, bank, 80);
        int third = row_away(t, bank, 80);
        int now_tick = int'(tick_count);
        if (other == row) other = row ^ 4;
        if (third == row || third == other) third = row ^ 8;

        // new arms, then swaps of each returning it; due arms expire at once
        push_arm(slot_in_row(row, 0), now_tick + 2500, 0);
        push_arm(slot_in_row(row, 1), now_tick - 3, 0);
        push_arm(slot_in_row(row, 0), now_tick + 2600, 1);
        push_arm(slot_in_row(row, 1), now_tick - 100, 1);
        push_arm(slot_in_row(row, 2), now_tick, 1);

        // one row in consecutive cycles, then its entries swapped back to back
        for (int e = 0; e < 8; e++) push_arm(slot_in_row(other, e), now_tick + 3000 + e, 0);
        for (int e = 0; e < 8; e++) push_arm(slot_in_row(other, e), now_tick + 3100 + e, 1);
        for (int e = 7; e >= 0; e--) push_arm(slot_in_row(other, e), now_tick + 3200 + e, 1);

        // one slot swapped again and again right behind its own arm
        push_arm(slot_in_row(third, 5), now_tick + 1500, 0);
        for (int k = 1; k < 6; k++) push_arm(slot_in_row(third, 5), now_tick + 1500 + 7 * k, 1);
        // a swap of another entry right behind a new row buffer
        push_arm(slot_in_row(third, 0), now_tick + 1600, 0);
        push_arm(slot_in_row(third, 1), now_tick + 1601, 1);
        push_arm(slot_in_row(third, 2), now_tick + 1602, 1);

        // rows taking turns in one SRAM, with both row buffers in use
        for (int k = 0; k < 12; k++) begin
          int pick = (k % 3 == 0) ? row : (k % 3 == 1) ? other : third;
          push_arm(slot_in_row(pick, 3 + k / 3), now_tick + 2000 + k, k % 4 == 3);
        end
        // and due arms among them
        for (int k = 0; k < 6; k++) begin
          int pick = (k % 2 == 0) ? other : third;
          push_arm(slot_in_row(pick, 6 + k % 2), now_tick - k, k % 3 == 0);
        end
        wait_arms_idle();
        wait_cycles(20);
      end
    end

    // all four tiles into one SRAM in the same cycles, then all SRAMs at once
    for (int bank = 0; bank < 4; bank++) begin
      int now_tick = int'(tick_count);
      for (int k = 0; k < 10; k++) begin
        for (int t = 0; t < 4; t++) begin
          int row = row_away(t, bank, 60);
          push_arm(slot_in_row(row, random.range(0, 7)), now_tick + (k % 3 == 0 ? -k : 1000 + k), k % 2);
        end
      end
      wait_arms_idle();
    end
    for (int k = 0; k < 200; k++) begin
      int t = random.range(0, 3);
      int row = row_away(t, k % 4, 60);
      wait_arm_room(t, 6);
      push_arm(slot_in_row(row, random.range(0, 7)), int'(tick_count) + random.range(-50, 2000), random.chance(600));
    end
    wait_drained();
    settle();
    audit();
  endtask

  // Expiry backpressure: the scan pauses behind a full expiry port and arms back up behind due ones
  task automatic test_backpressure();
    int held_tile;
    int later_tile;
    int base_tick;
    longint stall_start;
    longint boundary;
    longint later_before;
    watchdog_limit = 40000;
    do_reset(500, RESET_LENGTH);
    base_tick = 500;

    // due entries in 16 rows of tile 1 and 4 rows of tile 2, for the next window
    held_tile = 1;
    later_tile = 2;
    while (scan_position() < 300) @(posedge clk);
    for (int r = 0; r < 16; r++) for (int e = 0; e < 8; e++) push_arm(slot_in_row(256 * held_tile + r, e), base_tick + 1, e == 3);
    for (int r = 0; r < 4; r++) for (int e = 0; e < 8; e++) push_arm(slot_in_row(256 * later_tile + r, e), base_tick + 1, 0);
    wait_arms_idle();
    while (!model.tick_may_change(cycle)) @(posedge clk);
    tick_count <= 14'(base_tick + 1);
    wait_cycles(2);

    // hold the port of tile 1 from before the next sweep
    boundary = model.next_boundary();
    while (cycle < boundary - 2 * model.guard) @(posedge clk);
    expire_permille[held_tile] = 0;
    while (cycle < boundary + model.margin + 2) @(posedge clk);
    model.freeze(cycle);
    stall_start = cycle;
    wait_cycles(400);
    later_before = expiries_by_tile[later_tile];
    wait_cycles(1600);
    if (expiries_by_tile[later_tile] != later_before) begin
      model.fail($sformatf("%0d expiries of tile %0d came while the scan should be paused behind tile %0d since cycle %0d",
                           expiries_by_tile[later_tile] - later_before, later_tile, held_tile, stall_start));
    end
    expire_permille[held_tile] = 1000;
    wait_drained();

    // arms behind due ones in each tile and SRAM, and arms of other tiles into the blocked SRAM
    for (int t = 0; t < 4; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int now_tick = int'(tick_count);
        int row = (t << 8) | (random.range(0, 63) << 2) | bank;
        int neighbour = (t + 1) % 4;
        for (int i = 0; i < 4; i++) arm_ready_low_seen[i] = 0;
        expire_permille[t] = 0;
        for (int k = 0; k < 5; k++) push_arm(slot_in_row(row, k), now_tick - k, 0);
        for (int k = 0; k < 14; k++) begin
          int pick = (t << 8) | (random.range(0, 63) << 2) | bank;
          push_arm(slot_in_row(pick, random.range(0, 7)), now_tick + (k % 3 == 0 ? -1 : 900 + k), k % 4 == 1);
        end
        for (int k = 0; k < 4; k++) begin
          int pick = (neighbour << 8) | (random.range(0, 63) << 2) | bank;
          push_arm(slot_in_row(pick, random.range(0, 7)), now_tick + 800 + k, 0);
        end
        wait_cycles(60);
        if (!arm_ready_low_seen[t]) model.fail($sformatf("arm_ready of tile %0d stayed high with its SRAM %0d blocked by due arms", t, bank));
        expire_permille[t] = 1000;
        wait_drained(10);
      end
    end

    // swaps from every tile at full rate, so old deadlines queue up
    for (int k = 0; k < 400; k++) begin
      int t = k % 4;
      int row = (t << 8) | (random.range(0, 63) << 2) | random.range(0, 3);
      push_arm(slot_in_row(row, random.range(0, 7)), int'(tick_count) + 1000 + k, 1);
      if (k % 4 == 3) @(posedge clk);
    end
    wait_drained();

    // random ready on every port under due arms
    for (int t = 0; t < 4; t++) expire_permille[t] = random.range(100, 700);
    for (int k = 0; k < 1200; k++) begin
      int t = random.range(0, 3);
      int row = (t << 8) | random.range(0, 255);
      @(posedge clk);
      if (arm_queue[t].size() >= 8) continue;
      push_arm(slot_in_row(row, random.range(0, 7)), int'(tick_count) + (random.chance(600) ? -random.range(0, 300) : random.range(1, 3000)),
               random.chance(400) && free_stash() >= 0);
      if (random.chance(30)) for (int t2 = 0; t2 < 4; t2++) expire_permille[t2] = random.chance(200) ? 20 : random.range(100, 1000);
    end
    wait_drained();
    audit();
  endtask

  // Completion merge: bypass, round robin, the 64-entry queue, completion_ready at every fill level
  task automatic test_merge();
    int accepted;
    watchdog_limit = 40000;
    do_reset(0, RESET_LENGTH);
    wait_cycles(10);

    // one at a time through the empty queue
    check_bypass = 1;
    for (int k = 0; k < 40; k++) begin
      source_queue[k % STREAMS].push_back(new_completion(k % STREAMS));
      wait_cycles(6);
    end
    wait_drained(4);
    check_bypass = 0;

    // every stream waiting: one from each in turn
    check_rotation = 1;
    for (int round = 0; round < 3; round++) begin
      ready_permille = (round == 0) ? 1000 : (round == 1) ? 500 : 150;
      for (int s = 0; s < STREAMS; s++) for (int k = 0; k < 60; k++) source_queue[s].push_back(new_completion(s));
      while (!sources_idle()) @(posedge clk);
      wait_drained(10);
      previous_stream = -1;
    end
    check_rotation = 0;

    // capacity with the output held
    ready_permille = 0;
    for (int k = 0; k < 100; k++) source_queue[k % 2 == 0 ? 1 : 4].push_back(new_completion(k % 2 == 0 ? 1 : 4));
    wait_cycles(200);
    accepted = model.completions_held();
    $display("merge holds %0d completions with completion_ready low", accepted);
    if (accepted < 64) model.fail($sformatf("merge took only %0d completions with completion_ready low, its queue holds 64", accepted));
    wait_drained();

    // every fill level, released in one cycle, in stretches, or at random
    for (int level = 0; level <= 72; level++) begin
      ready_permille = 0;
      for (int k = 0; k < level; k++) begin
        int s = random.range(0, STREAMS - 1);
        source_queue[s].push_back(new_completion(s));
      end
      while (model.completions_held() + (sources_idle() ? 0 : 1) < level && !sources_idle() &&
             model.completions_held() < 64) @(posedge clk);
      wait_cycles(8);
      case (level % 3)
        0: ready_permille = 1000;
        1: ready_permille = 500;
        default: ready_permille = 100;
      endcase
      for (int k = 0; k < 4; k++) begin
        int s = random.range(0, STREAMS - 1);
        source_queue[s].push_back(new_completion(s));
      end
      while (model.completions_held() > 0 || !sources_idle()) @(posedge clk);
      wait_cycles(3);
    end

    // random sources and ready
    for (int s = 0; s < STREAMS; s++) source_gap_permille[s] = random.range(0, 900);
    for (int k = 0; k < 3000; k++) begin
      if (k % 200 == 0) ready_permille = random.range(0, 1000);
      for (int s = 0; s < STREAMS; s++) begin
        if (source_queue[s].size() < 4 && random.chance(400)) source_queue[s].push_back(new_completion(s));
      end
      @(posedge clk);
    end
    for (int s = 0; s < STREAMS; s++) source_gap_permille[s] = 0;
    wait_drained();
  endtask

  // Reset in mid-traffic: queued arms, held expiries and completions are dropped
  task automatic test_reset();
    watchdog_limit = 40000;
    do_reset(300, RESET_LENGTH);
    for (int round = 0; round < 5; round++) begin
      int length = random.range(300, 700);
      int earlier_slots[$];
      freeze();
      for (int s = 0; s < STREAMS; s++) source_gap_permille[s] = random.range(0, 800);
      ready_permille = random.range(0, 600);
      for (int t = 0; t < 4; t++) expire_permille[t] = (round % 2 == 0) ? 0 : random.range(0, 1000);
      for (int k = 0; k < length; k++) begin
        int t = random.range(0, 3);
        if (arm_queue[t].size() < 12) begin
          int row = (t << 8) | random.range(0, 255);
          int n = slot_in_row(row, random.range(0, 7));
          push_arm(n, int'(tick_count) + (random.chance(500) ? -random.range(0, 100) : random.range(100, 2000)),
                   random.chance(500) && free_stash() >= 0);
          earlier_slots.push_back(n);
        end
        for (int s = 0; s < STREAMS; s++) if (source_queue[s].size() < 6 && random.chance(300)) source_queue[s].push_back(new_completion(s));
        @(posedge clk);
      end

      // reset with whatever is queued
      rst_n <= 1'b0;
      wait_cycles(RESET_LENGTH + random.range(0, 8));
      rst_n <= 1'b1;
      while (!initialized) @(posedge clk);
      for (int s = 0; s < STREAMS; s++) source_gap_permille[s] = 0;
      ready_permille = 1000;
      for (int t = 0; t < 4; t++) expire_permille[t] = 1000;

      // the wheel is as after any reset, also where arms were queued
      wait_cycles(64);
      foreach (earlier_slots[i]) begin
        if (touched[earlier_slots[i]]) continue;
        wait_arm_room(earlier_slots[i] >> 11, 4);
        push_arm(earlier_slots[i], int'(tick_count) + 4000, 1);
      end
      for (int k = 0; k < 64; k++) begin
        int n = random.range(0, SLOTS - 1);
        wait_arm_room(n >> 11, 4);
        push_arm(n, int'(tick_count) + 4000, 1);
      end
      wait_drained();
    end
  endtask

  // Random arms, ticks and completions while the scan is followed, then random expiry ready
  task automatic test_random();
    watchdog_limit = 60000;
    do_reset(random.range(0, TICKS - 1), RESET_LENGTH);
    ticks_on = 1;
    tick_spacing_min = 16;
    tick_spacing_max = 48;
    for (int t = 0; t < 4; t++) arm_gap_permille[t] = random.range(0, 800);
    for (int s = 0; s < STREAMS; s++) source_gap_permille[s] = random.range(0, 700);
    for (int k = 0; k < 5000; k++) begin
      if (k % 500 == 0) ready_permille = random.range(300, 1000);
      for (int t = 0; t < 4; t++) begin
        if (arm_queue[t].size() < 3 && random.chance(300)) random_arm(t, 1);
      end
      for (int s = 0; s < STREAMS; s++) if (source_queue[s].size() < 3 && random.chance(250)) source_queue[s].push_back(new_completion(s));
      @(posedge clk);
    end
    wait_drained();
    freeze();
    for (int k = 0; k < 5000; k++) begin
      if (k % 300 == 0) begin
        for (int t = 0; t < 4; t++) expire_permille[t] = random.chance(250) ? 0 : random.range(50, 1000);
        ready_permille = random.range(0, 1000);
      end
      for (int t = 0; t < 4; t++) if (arm_queue[t].size() < 4 && random.chance(400)) random_arm(t, 0);
      for (int s = 0; s < STREAMS; s++) if (source_queue[s].size() < 3 && random.chance(250)) source_queue[s].push_back(new_completion(s));
      @(posedge clk);
    end
    for (int t = 0; t < 4; t++) arm_gap_permille[t] = 0;
    for (int s = 0; s < STREAMS; s++) source_gap_permille[s] = 0;
    wait_drained();
    audit();
  endtask

  // Random arm of a tile: a new row, the last row again, due or not, swap or not
  int last_row[4] = '{0, 256, 512, 768};

  task automatic random_arm(int tile, bit near_rows);
    int row = random.chance(350) ? last_row[tile] : (tile << 8) | random.range(0, 255);
    int now_tick = int'(tick_count);
    int d;
    case (random.range(0, 5))
      0: d = now_tick - random.range(0, 200);
      1: d = now_tick + random.range(0, 3);
      2: d = model.current_sweep_tick() + random.range(-2, 2);
      default: d = now_tick + random.range(4, near_rows ? 300 : 3000);
    endcase
    last_row[tile] = row;
    push_arm(slot_in_row(row, random.range(0, 7)), d, random.chance(450) && free_stash() >= 0);
  endtask

  // Sustained workload at the partition. At one lookup a cycle and one insert every two cycles,
  // with m = 1.36 moves an insert, the Bandwidth budget gives 0.5 insert puts and 0.68 mover puts
  // a cycle over the four tiles, each put one arm: 1.18 arms a cycle, 0.295 a tile. Every move
  // starts with a swapped put, so 0.68 of them are swaps (0.17 a tile) and as many old deadlines
  // go out. Each lookup ends in one completion: the half that match come from the tiles (0.125 a
  // tile), the unmatched half from the top's stream (0.5). Ticks come at the least spacing, 16
  // cycles, and deadlines follow the eight default timeout classes.
  task automatic test_workload();
    int classes[8] = '{16, 64, 256, 1024, 2048, 4096, 6144, 8191};
    longint start;
    longint arms_before;
    longint swaps_before;
    longint expiries_before;
    longint old_before;
    longint out_before;
    int window = 12000;
    watchdog_limit = 30000;
    do_reset(0, RESET_LENGTH);
    ticks_on = 1;
    tick_spacing_min = 16;
    tick_spacing_max = 16;
    start = cycle;
    arms_before = arms_taken;
    swaps_before = swaps_taken;
    expiries_before = model.expiries_seen;
    old_before = model.old_deadlines_seen;
    out_before = model.completions_out;
    for (int k = 0; k < window; k++) begin
      for (int t = 0; t < 4; t++) begin
        if (random.chance(295)) begin
          bit swap = random.chance(576) && free_stash() >= 0;
          int row = (t << 8) | random.range(0, 255);
          push_arm(slot_in_row(row, random.range(0, 7)), int'(tick_count) + classes[random.range(0, 7)], swap);
        end
        if (random.chance(125)) source_queue[t].push_back(new_completion(t));
      end
      if (random.chance(500)) source_queue[4].push_back(new_completion(4));
      @(posedge clk);
    end
    $display("FIGURE cycles %0d", cycle - start);
    $display("FIGURE arms_per_cycle %0.4f", real'(arms_taken - arms_before) / window);
    $display("FIGURE swaps_per_cycle %0.4f", real'(swaps_taken - swaps_before) / window);
    $display("FIGURE old_deadlines_per_cycle %0.4f", real'(model.old_deadlines_seen - old_before) / window);
    $display("FIGURE expiries_per_cycle %0.4f", real'(model.expiries_seen - expiries_before) / window);
    $display("FIGURE completions_per_cycle %0.4f", real'(model.completions_out - out_before) / window);
    ticks_on = 0;
    wait_drained();
  endtask

  // ---------------------------------------------------------------------------------------------

  function automatic void verdict();
    model.finish();
    $display("test %s: %0d cycles, %0d arms (%0d swaps), %0d expiries (%0d scanned, %0d armed when due), %0d old deadlines, %0d completions merged",
             test_name, cycle, arms_taken, swaps_taken, model.expiries_seen, model.expiries_scanned, model.expiries_at_once,
             model.old_deadlines_seen, model.completions_out);
    if (check_bypass || bypass_checked > 0 || rotations_checked > 0) begin
      $display("merge: %0d bypass latencies and %0d round-robin steps checked", bypass_checked, rotations_checked);
    end
    if (init_delay >= 0) $display("init_done %0d cycles after reset ended", init_delay);
    if (model.errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $fatal(1, "rct_timer_tb: test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "init": test_init();
      "window": test_window();
      "arms": test_arms();
      "backpressure": test_backpressure();
      "merge": test_merge();
      "reset": test_reset();
      "random": test_random();
      "workload": test_workload();
      default: model.fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    automatic longint seed = 1;
    bit [63:0] stream_seed;
    model = new();
    model.reset();
    clear_sources();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    stream_seed = 64'(seed);
    foreach (test_name[i]) stream_seed ^= 64'(test_name[i]) << (8 * (i % 7) + 8);
    random = new(stream_seed);
    $display("rct_timer_tb: test %s, seed %0d", test_name, seed);
    test_start = 0;
    run_test(test_name);
    settle();
    wait_drained();
    verdict();
  end

endmodule
