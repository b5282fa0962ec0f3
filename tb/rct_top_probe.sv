// Workload probes inside rct_top. The sign-off bench must not reach into the design, so only the
// bench's own make file compiles this file, which binds itself into rct_top_tb.

module rct_top_probe;

  timeunit 1ns;
  timeprecision 1ps;

  // Every name read from the bench and the RTL, so that a renamed signal breaks only this block.
  // All are sampled at the rising edge, before the design's registers take their new values.
  wire         clk = rct_top_tb.clk;
  wire         rst_n = rct_top_tb.rst_n;
  wire         window_open = rct_top_tb.window_open;
  wire         lkp_valid = rct_top_tb.lkp_valid;
  wire         lkp_ready = rct_top_tb.lkp_ready;
  wire         cpl_valid = rct_top_tb.cpl_valid;
  wire         cpl_ready = rct_top_tb.cpl_ready;
  wire [127:0] cpl_data = rct_top_tb.cpl_data;

  // rct_top_ingress
  wire         lookup_held = rct_top_tb.dut.u_ingress.lookup_held;

  // rct_top_dispatch
  wire         lookup_ready = rct_top_tb.dut.u_dispatch.lookup_ready;
  wire         accepting = rct_top_tb.dut.u_dispatch.accepting;
  wire         join_id_free = rct_top_tb.dut.u_dispatch.join_id_free;
  wire         completion_lookup_room = rct_top_tb.dut.u_dispatch.completion_lookup_room;
  wire [3:0]   probe_room = rct_top_tb.dut.u_dispatch.probe_room;
  wire [1:0]   lookup_tile_a = rct_top_tb.dut.u_dispatch.lookup_tile_a;
  wire [1:0]   lookup_tile_b = rct_top_tb.dut.u_dispatch.lookup_tile_b;
  // a put of the lookup's key, or a hinted put whose victim has its key
  wire [3:0]   put_waiting_a = rct_top_tb.dut.u_dispatch.put_waiting | rct_top_tb.dut.u_dispatch.hint_waiting;
  wire [3:0]   put_waiting_b = rct_top_tb.dut.u_dispatch.put_waiting | rct_top_tb.dut.u_dispatch.hint_waiting;
  wire [51:0]  lookup_key = rct_top_tb.dut.u_dispatch.lookup_key;
  wire         lookup_accept = rct_top_tb.dut.u_dispatch.lookup_accept;
  wire         lookup_taken = rct_top_tb.dut.u_dispatch.lookup_taken;
  wire         lookup_to_tiles = rct_top_tb.dut.u_dispatch.lookup_to_tiles;
  wire         insert_accept = rct_top_tb.dut.u_dispatch.insert_accept;
  wire [63:0]  insert_context = rct_top_tb.dut.u_dispatch.insert_context;
  wire         grant_ip_a = rct_top_tb.dut.u_dispatch.grant_ip_a;
  wire         grant_ip_b = rct_top_tb.dut.u_dispatch.grant_ip_b;
  wire [127:0] list_put_context = rct_top_tb.dut.u_dispatch.list_put_context;
  wire         refuse_take = rct_top_tb.dut.u_dispatch.refuse_take;
  wire [63:0]  list_refuse_context = rct_top_tb.dut.u_dispatch.list_refuse_context;
  wire         list_hold = rct_top_tb.dut.u_dispatch.list_hold;
  wire [63:0]  list_lookup_context = rct_top_tb.dut.u_dispatch.list_lookup_context;
  wire         allocate = rct_top_tb.dut.u_dispatch.allocate;
  wire [3:0]   stash_free_index = rct_top_tb.dut.u_dispatch.stash_free_index;

  // rct_top_dispatch_join
  wire [31:0]  join_busy = rct_top_tb.dut.u_dispatch.u_join.busy;
  wire [31:0]  join_got_a = rct_top_tb.dut.u_dispatch.u_join.got_a;
  wire [31:0]  join_got_b = rct_top_tb.dut.u_dispatch.u_join.got_b;
  wire [31:0]  join_owed = rct_top_tb.dut.u_dispatch.u_join.owed;
  wire [4:0]   join_next_entry = rct_top_tb.dut.u_dispatch.u_join.next_entry;

  // rct_top_dispatch_completion
  wire [2:0]   top_occupancy = rct_top_tb.dut.u_dispatch.u_completion.occupancy;
  wire         top_out_valid = rct_top_tb.dut.u_dispatch.u_completion.out_valid;
  wire         top_out_ready = rct_top_tb.dut.u_dispatch.u_completion.out_ready;

  // rct_top_dispatch_stash
  wire [11:0]  stash_valid = rct_top_tb.dut.u_dispatch.u_stash.valid;
  wire [1:0]   stash_put_grant = rct_top_tb.dut.u_dispatch.u_stash.put_grant;
  wire [1:0]   stash_put_hinted = rct_top_tb.dut.u_dispatch.u_stash.put_hinted;
  wire [7:0]   stash_put_index = rct_top_tb.dut.u_dispatch.u_stash.put_index;
  wire [11:0]  stash_arrive_swapped = rct_top_tb.dut.u_dispatch.u_stash.arrive_swapped;

  // rct_timer_merge
  wire [4:0]   merge_grant = rct_top_tb.dut.u_timer.u_merge.grant;
  wire [4:0]   merge_held = rct_top_tb.dut.u_timer.u_merge.held_valid;
  wire [6:0]   merge_count = rct_top_tb.dut.u_timer.u_merge.queue_count;
  wire         merge_full = rct_top_tb.dut.u_timer.u_merge.queue_full;
  wire         merge_space = rct_top_tb.dut.u_timer.u_merge.space;
  wire         merge_land = rct_top_tb.dut.u_timer.u_merge.land;
  wire         merge_bypass = rct_top_tb.dut.u_timer.u_merge.bypass;
  wire [127:0] merge_chosen = rct_top_tb.dut.u_timer.u_merge.chosen;
  wire         merge_reset = rct_top_tb.dut.u_timer.u_merge.reset;

  // rct_timer_wheel_bank, arms at the due stage, SRAM Wk in slice k
  wire [3:0]   arm_staged = {rct_top_tb.dut.u_timer.g_bank[3].u_bank.stage_valid, rct_top_tb.dut.u_timer.g_bank[2].u_bank.stage_valid,
                             rct_top_tb.dut.u_timer.g_bank[1].u_bank.stage_valid, rct_top_tb.dut.u_timer.g_bank[0].u_bank.stage_valid};
  wire [55:0]  arm_lag = {rct_top_tb.dut.u_timer.g_bank[3].u_bank.lag, rct_top_tb.dut.u_timer.g_bank[2].u_bank.lag,
                          rct_top_tb.dut.u_timer.g_bank[1].u_bank.lag, rct_top_tb.dut.u_timer.g_bank[0].u_bank.lag};
  wire         insert_wait = rct_top_tb.dut.u_ingress.insert_wait;

  // rct_top, tile channels
  wire [3:0]   tile_probe_valid = rct_top_tb.dut.probe_valid;
  wire [3:0]   tile_probe_ready = rct_top_tb.dut.probe_ready;
  wire [3:0]   tile_update_valid = rct_top_tb.dut.update_valid;
  wire [3:0]   tile_update_ready = rct_top_tb.dut.update_ready;
  wire [3:0]   tile_update_op = rct_top_tb.dut.update_op;
  wire [207:0] tile_update_key = rct_top_tb.dut.update_key;
  wire [3:0]   update_skid_put = {rct_top_tb.dut.u_dispatch.update_skid_valid[3] && rct_top_tb.dut.u_dispatch.update_skid[3][0],
                                  rct_top_tb.dut.u_dispatch.update_skid_valid[2] && rct_top_tb.dut.u_dispatch.update_skid[2][0],
                                  rct_top_tb.dut.u_dispatch.update_skid_valid[1] && rct_top_tb.dut.u_dispatch.update_skid[1][0],
                                  rct_top_tb.dut.u_dispatch.update_skid_valid[0] && rct_top_tb.dut.u_dispatch.update_skid[0][0]};
  // Key field of a skid entry, above the op bit and the local bucket
  wire [207:0] update_skid_key = {rct_top_tb.dut.u_dispatch.update_skid[3][local_bits + 1 +: 52],
                                  rct_top_tb.dut.u_dispatch.update_skid[2][local_bits + 1 +: 52],
                                  rct_top_tb.dut.u_dispatch.update_skid[1][local_bits + 1 +: 52],
                                  rct_top_tb.dut.u_dispatch.update_skid[0][local_bits + 1 +: 52]};

  // rct_tile_bank, bank b of tile t in bit 2t+b
  wire [7:0]   bank_read = {rct_top_tb.dut.u_tile_b1.g_bank[1].u_bank.read, rct_top_tb.dut.u_tile_b1.g_bank[0].u_bank.read,
                            rct_top_tb.dut.u_tile_b0.g_bank[1].u_bank.read, rct_top_tb.dut.u_tile_b0.g_bank[0].u_bank.read,
                            rct_top_tb.dut.u_tile_a1.g_bank[1].u_bank.read, rct_top_tb.dut.u_tile_a1.g_bank[0].u_bank.read,
                            rct_top_tb.dut.u_tile_a0.g_bank[1].u_bank.read, rct_top_tb.dut.u_tile_a0.g_bank[0].u_bank.read};
  wire [7:0]   bank_write = {rct_top_tb.dut.u_tile_b1.g_bank[1].u_bank.write_now, rct_top_tb.dut.u_tile_b1.g_bank[0].u_bank.write_now,
                             rct_top_tb.dut.u_tile_b0.g_bank[1].u_bank.write_now, rct_top_tb.dut.u_tile_b0.g_bank[0].u_bank.write_now,
                             rct_top_tb.dut.u_tile_a1.g_bank[1].u_bank.write_now, rct_top_tb.dut.u_tile_a1.g_bank[0].u_bank.write_now,
                             rct_top_tb.dut.u_tile_a0.g_bank[1].u_bank.write_now, rct_top_tb.dut.u_tile_a0.g_bank[0].u_bank.write_now};

  // rct_timer_wheel_bank, SRAM Wk in bit k
  wire [3:0]   wheel_scan = {rct_top_tb.dut.u_timer.g_bank[3].u_bank.scan_read, rct_top_tb.dut.u_timer.g_bank[2].u_bank.scan_read,
                             rct_top_tb.dut.u_timer.g_bank[1].u_bank.scan_read, rct_top_tb.dut.u_timer.g_bank[0].u_bank.scan_read};
  wire [3:0]   wheel_arm_read = {rct_top_tb.dut.u_timer.g_bank[3].u_bank.read_now, rct_top_tb.dut.u_timer.g_bank[2].u_bank.read_now,
                                 rct_top_tb.dut.u_timer.g_bank[1].u_bank.read_now, rct_top_tb.dut.u_timer.g_bank[0].u_bank.read_now};
  wire [3:0]   wheel_arm_write = {rct_top_tb.dut.u_timer.g_bank[3].u_bank.write_now, rct_top_tb.dut.u_timer.g_bank[2].u_bank.write_now,
                                  rct_top_tb.dut.u_timer.g_bank[1].u_bank.write_now, rct_top_tb.dut.u_timer.g_bank[0].u_bank.write_now};

  localparam int TOP_STREAM = 4;
  localparam int MAX_LINES = 40;

  typedef struct {
    bit refused;
    bit [6:0] terms;
    bit put_leaving;
    string detail;
  } refusal_t;

  typedef struct {
    int source;
    bit [127:0] data;
  } pick_t;

  // Terms of the dispatcher's lookup_ready, in this order
  string term_names[7] = '{"not accepting", "join ID in use", "top completion queue full", "probe channel of table A full",
                           "probe channel of table B full", "put waiting to table A bucket", "put waiting to table B bucket"};

  // Local bucket width, which places the key in an update entry
  int local_bits;
  always @(posedge clk) local_bits = (rct_top_tb.slots_per_bucket == 2) ? 10 : 9;

  longint cycle = 0;
  refusal_t previous;
  bit [4:0] merge_grant_before[2];
  bit merge_sent_before[2];
  bit merge_bubble_before[2];
  bit merge_full_before[2];
  bit merge_stalled_before[2];
  pick_t picks[$];
  longint dispatch_cycle[32];

  // Window totals
  longint window_cycles = 0;
  longint lookups_taken = 0;
  longint lookups_lost = 0;
  longint not_offered = 0;
  longint unaccounted = 0;
  longint lost_by_cause[string];
  longint lost_by_term[7];
  longint lost_port_idle = 0;
  longint lost_put_leaving = 0;
  longint lookups_took_insert = 0;
  longint port_idle = 0;
  longint port_idle_by_cause[string];
  longint port_stalled = 0;
  longint completions_by_kind[string];
  longint top_blocked_by_cause[string];
  longint in_flight = 0;
  longint in_flight_start = -1;
  longint in_flight_end = -1;
  bit was_open = 0;
  longint in_flight_peak = 0;
  int lines = 0;
  longint first_transfer = -1;
  longint puts_in_channel[4];
  string history[$];

  // Residence and occupancy
  longint list_accept[bit [63:0]];
  longint list_residence[$];
  longint list_refused = 0;
  longint list_cancelled = 0;
  longint stash_start[12];
  bit stash_active[12];
  bit stash_real[12];
  longint stash_residence[$];
  longint stash_left_otherwise = 0;
  longint update_transfers[4];
  longint update_held[4];
  longint bank_reads[8];
  longint bank_writes[8];
  longint wheel_scans[4];
  longint wheel_arm_reads[4];
  longint wheel_arm_writes[4];

  function automatic string kind_of(int source, bit [127:0] data);
    bit [1:0] status = data[97:96];
    bit [29:0] tag = data[127:98];
    case (status)
      0: return (source == TOP_STREAM) ? "matched from the top" : "matched by a tile";
      1: return (source == TOP_STREAM) ? "timed out from the stash" : "timed out in a tile";
      2: return (tag == 0) ? "refused duplicate" : "unmatched";
      default: return "configuration reply";
    endcase
  endfunction

  function automatic string tile_name(int tile);
    string names[4] = '{"a0", "a1", "b0", "b1"};
    return names[tile];
  endfunction

  // The top's completion queue drains into the timer's input for the top stream, whose ready falls
  // in the cycle after the merge left the completion held there, so callers look one cycle back
  function automatic string merge_cause(int back);
    bit [4:0] served = merge_grant_before[back];
    if (merge_stalled_before[back]) return "merge output stage full";
    if (merge_full_before[back]) return "merge queue full";
    for (int i = 0; i < 4; i++) if (served[i]) return "merge served a tile";
    return "merge took nothing";
  endfunction

  // A put of the lookup's key in the channel to tile t: second (behind another update), first with
  // the tile's ready low, or first and leaving in this cycle
  function automatic bit put_second(int t);
    return update_skid_put[t] && update_skid_key[52 * t +: 52] == lookup_key;
  endfunction

  function automatic bit put_first(int t);
    return tile_update_valid[t] && tile_update_op[t] && tile_update_key[52 * t +: 52] == lookup_key;
  endfunction

  function automatic refusal_t dispatcher_state();
    refusal_t state;
    bit [4:0] entry;
    state.refused = lookup_held && !lookup_ready;
    state.terms = {put_waiting_b[lookup_tile_b], put_waiting_a[lookup_tile_a], !probe_room[lookup_tile_b],
                   !probe_room[lookup_tile_a], !completion_lookup_room, !join_id_free, !accepting};
    state.detail = "";
    if (!state.refused) return state;
    if (!completion_lookup_room) begin
      string trail = "";
      foreach (history[i]) trail = {trail, " ", history[i]};
      state.detail = {state.detail, $sformatf(" [top queue %0d, %0s; occupancy and grant before:%0s]", top_occupancy,
                                              (top_out_valid && !top_out_ready) ? merge_cause(0) : "draining", trail)};
    end
    if (!join_id_free) begin
      entry = join_next_entry;
      state.detail = {state.detail, $sformatf(" [ID %0d sent %0d cycles ago, %0s]", entry, cycle - dispatch_cycle[entry],
                                              join_owed[entry] ? "owes its unmatched completion" :
                                              !join_got_a[entry] && !join_got_b[entry] ? "no result yet" :
                                              !join_got_a[entry] ? "waiting for table A" : "waiting for table B")};
    end
    if (!probe_room[lookup_tile_a] || !probe_room[lookup_tile_b]) begin
      state.detail = {state.detail, $sformatf(" [probe ready %b]", tile_probe_ready)};
    end
    // A put that its tile takes in this cycle must not hold the lookup, whatever else is queued
    // behind it in the channel
    state.put_leaving = 0;
    for (int side = 0; side < 2; side++) begin
      int t = side ? int'(lookup_tile_b) : int'(lookup_tile_a);
      bit waiting = side ? put_waiting_b[t] : put_waiting_a[t];
      if (!waiting) continue;
      if (!put_second(t) && put_first(t) && tile_update_ready[t]) state.put_leaving = 1;
      state.detail = {state.detail, $sformatf(" [put to tile %0s, %0s]", tile_name(t),
                                              put_second(t) ? "second in the channel" :
                                              !put_first(t) ? "a hinted put whose victim has its key" :
                                              tile_update_ready[t] ? "leaving the channel in that cycle" : "first with ready low")};
    end
    return state;
  endfunction

  function automatic string cause_of(bit [6:0] terms);
    string text = "";
    for (int i = 0; i < 7; i++) begin
      if (terms[i]) text = (text == "") ? term_names[i] : {text, " + ", term_names[i]};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic longint percentile(longint values[$], int percent);
    longint sorted[$] = values;
    int index;
    if (sorted.size() == 0) return 0;
    sorted.sort();
    index = (sorted.size() * percent + 99) / 100 - 1;
    return sorted[index < 0 ? 0 : index];
  endfunction

  function automatic real mean(longint values[$]);
    longint total = 0;
    if (values.size() == 0) return 0.0;
    foreach (values[i]) total += values[i];
    return real'(total) / values.size();
  endfunction

  always @(posedge clk) begin
    refusal_t now;
    cycle++;
    now = dispatcher_state();

    // Port transfers, in the order of the merge's picks. Like the bench, skip the port while
    // rst_n is low, because the output stage keeps its random start values until the reset has
    // run down its pipeline.
    if (rst_n && cpl_valid && cpl_ready) begin
      pick_t pick;
      if (picks.size() == 0) begin
        rct_top_tb.model.fail($sformatf("probe: completion 0x%032h at the port without a pick in the merge", cpl_data));
      end else begin
        pick = picks.pop_front();
        if (pick.data !== cpl_data) begin
          rct_top_tb.model.fail($sformatf("probe: completion 0x%032h at the port, but the merge picked 0x%032h next",
                                          cpl_data, pick.data));
        end
        if (window_open) completions_by_kind[kind_of(pick.source, cpl_data)]++;
        if (cpl_data[97:96] == 0 || cpl_data[97:96] == 2 && cpl_data[127:98] != 0) in_flight--;
      end
    end
    // Held inputs start random, so picks count from the merge's reset on
    if (merge_reset) begin
      picks.delete();
    end else if (|merge_grant) begin
      pick_t pick;
      for (int i = 0; i < 5; i++) if (merge_grant[i]) pick.source = i;
      pick.data = merge_chosen;
      picks.push_back(pick);
    end
    if (lkp_valid && lkp_ready) in_flight++;
    if (!rst_n) in_flight = 0;
    if (rst_n && now.refused && now.put_leaving) begin
      rct_top_tb.model.fail($sformatf("probe: lookup held in cycle %0d by a put of its key that its tile takes in that cycle%0s",
                                      cycle, now.detail));
    end
    if (was_open && !window_open) in_flight_end = in_flight;
    was_open = window_open;
    if (lookup_to_tiles) dispatch_cycle[join_next_entry] = cycle;

    if (window_open) begin
      if (in_flight_start < 0) in_flight_start = in_flight;
      if (in_flight > in_flight_peak) in_flight_peak = in_flight;
      window_cycles++;

      // Lookups at the port. The skid buffer's ready falls in the cycle after the dispatcher
      // refused the lookup in the hash register, so a lost cycle is charged to that refusal.
      if (!lkp_valid) begin
        not_offered++;
      end else if (lkp_ready) begin
        lookups_taken++;
      end else begin
        lookups_lost++;
        if (!previous.refused) begin
          unaccounted++;
          rct_top_tb.model.fail($sformatf("probe: lookup refused at the port in cycle %0d with no refusal at the dispatcher before it",
                                          cycle));
        end else begin
          lost_by_cause[cause_of(previous.terms)]++;
          for (int i = 0; i < 7; i++) if (previous.terms[i]) lost_by_term[i]++;
          if (!cpl_valid) lost_port_idle++;
          if ((previous.terms[5] || previous.terms[6]) && previous.put_leaving) lost_put_leaving++;
          if (lines < MAX_LINES) begin
            lines++;
            $display("lookup lost in cycle %0d: %0s%0s, completion port %0s, %0d lookups in flight", cycle,
                     cause_of(previous.terms), previous.detail, cpl_valid ? "busy" : "idle", in_flight);
          end
        end
      end

      if (lookup_accept && lookup_taken) lookups_took_insert++;

      // Completion port: the merge sends into its output two cycles ahead of the port
      if (cpl_valid && first_transfer < 0) first_transfer = cycle;
      if (!cpl_valid) begin
        port_idle++;
        port_idle_by_cause[first_transfer < 0 ? "before the window's first completion" :
                           merge_sent_before[1] ? "merge sent two cycles before" :
                           merge_bubble_before[1] ? "merge queue not read" :
                           merge_stalled_before[1] ? "merge output stage full" : "merge had nothing to take"]++;
      end else if (!cpl_ready) begin
        port_stalled++;
      end

      // Why the top's completion queue did not drain
      if (top_out_valid && !top_out_ready) top_blocked_by_cause[merge_cause(0)]++;

      // Residence in the list and the stash, from entries that start in the window
      if (insert_accept) list_accept[insert_context] = cycle;
      for (int e = 0; e < 12; e++) begin
        if (allocate && int'(stash_free_index) == e) begin
          stash_start[e] = cycle;
          stash_active[e] = 1;
          stash_real[e] = 0;
        end
      end

      // Busy fractions
      for (int t = 0; t < 4; t++) begin
        puts_in_channel[t] += (tile_update_valid[t] && tile_update_op[t]) + update_skid_put[t];
        if (tile_update_valid[t]) update_held[t]++;
        if (tile_update_valid[t] && tile_update_ready[t]) update_transfers[t]++;
        if (wheel_scan[t]) wheel_scans[t]++;
        if (wheel_arm_read[t]) wheel_arm_reads[t]++;
        if (wheel_arm_write[t]) wheel_arm_writes[t]++;
      end
      for (int b = 0; b < 8; b++) begin
        if (bank_read[b]) bank_reads[b]++;
        if (bank_write[b]) bank_writes[b]++;
      end
    end

    // Ends of residence, also after the window for entries that started in it
    if (grant_ip_a && list_accept.exists(list_put_context[63:0])) begin
      list_residence.push_back(cycle - list_accept[list_put_context[63:0]]);
      list_accept.delete(list_put_context[63:0]);
    end
    if (grant_ip_b && list_accept.exists(list_put_context[127:64])) begin
      list_residence.push_back(cycle - list_accept[list_put_context[127:64]]);
      list_accept.delete(list_put_context[127:64]);
    end
    if (refuse_take && list_accept.exists(list_refuse_context)) begin
      list_residence.push_back(cycle - list_accept[list_refuse_context]);
      list_accept.delete(list_refuse_context);
      list_refused++;
    end
    if (list_hold && list_accept.exists(list_lookup_context)) begin
      list_accept.delete(list_lookup_context);
      list_cancelled++;
    end
    for (int e = 0; e < 12; e++) begin
      if (stash_arrive_swapped[e]) stash_real[e] = 1;
      if (stash_active[e] && !stash_valid[e] && !(allocate && int'(stash_free_index) == e && window_open)) begin
        if (stash_real[e]) stash_left_otherwise++;
        stash_active[e] = 0;
      end
      for (int side = 0; side < 2; side++) begin
        if (stash_put_grant[side] && int'(stash_put_index[4 * side +: 4]) == e && stash_active[e]) begin
          if (stash_real[e]) stash_residence.push_back(cycle - stash_start[e]);
          stash_active[e] = stash_put_hinted[side] && window_open;
          stash_start[e] = cycle;
          stash_real[e] = 0;
        end
      end
    end

    // Top queue occupancy and the merge's grant (a0 a1 b0 b1 as a b c d, T the top), last 16 cycles
    begin
      string served = ".";
      for (int i = 0; i < 5; i++) if (merge_grant[i]) served = (i == TOP_STREAM) ? "T" : string'(8'h61 + i);
      history.push_back($sformatf("%0d%0s", top_occupancy, served));
      if (history.size() > 16) void'(history.pop_front());
    end

    previous = now;
    merge_grant_before[1] = merge_grant_before[0];
    merge_sent_before[1] = merge_sent_before[0];
    merge_bubble_before[1] = merge_bubble_before[0];
    merge_full_before[1] = merge_full_before[0];
    merge_stalled_before[1] = merge_stalled_before[0];
    merge_grant_before[0] = merge_grant;
    merge_sent_before[0] = merge_land || (|merge_grant && merge_bypass);
    merge_bubble_before[0] = merge_count != 0 && merge_space && !merge_land;
    merge_full_before[0] = merge_full;
    merge_stalled_before[0] = !merge_space;
  end

  initial begin
    @(rct_top_tb.window_report);
    $display("lookups in the window of %0d cycles: %0d accepted, %0d refused at the port, %0d not offered",
             window_cycles, lookups_taken, lookups_lost, not_offered);
    foreach (lost_by_cause[cause]) $display("  lost, %0s: %0d", cause, lost_by_cause[cause]);
    for (int i = 0; i < 7; i++) if (lost_by_term[i] > 0) $display("  lost with %0s: %0d", term_names[i], lost_by_term[i]);
    $display("  lost with the completion port idle: %0d, not charged to a dispatcher refusal: %0d", lost_port_idle, unaccounted);
    $display("  lost to a put that left its channel in that cycle: %0d", lost_put_leaving);
    $display("  lookups that took an insert in the shell: %0d", lookups_took_insert);
    $display("completions at the port in the window:");
    foreach (completions_by_kind[kind]) $display("  %0s: %0d", kind, completions_by_kind[kind]);
    $display("completion port idle in %0d cycles, held by cpl_ready in %0d", port_idle, port_stalled);
    foreach (port_idle_by_cause[cause]) $display("  idle, %0s: %0d", cause, port_idle_by_cause[cause]);
    foreach (top_blocked_by_cause[cause]) $display("top completion queue not drained, %0s: %0d cycles", cause, top_blocked_by_cause[cause]);
    for (int t = 0; t < 4; t++) begin
      $display("puts waiting in the update channel to tile %0s: %0.4f on average", tile_name(t), real'(puts_in_channel[t]) / window_cycles);
    end
    $display("lookups in flight: %0d at the window's start, %0d at its end, %0d at most", in_flight_start, in_flight_end, in_flight_peak);
    $display("list residence: %0d inserts, mean %0.1f cycles, 95th percentile %0d cycles (%0d refused, %0d cancelled by a lookup, %0d still in the list)",
             list_residence.size(), mean(list_residence), percentile(list_residence, 95), list_refused, list_cancelled, list_accept.size());
    $display("stash residence: %0d displaced entries moved on, mean %0.1f cycles, 95th percentile %0d cycles (%0d left the stash otherwise)",
             stash_residence.size(), mean(stash_residence), percentile(stash_residence, 95), stash_left_otherwise);
    for (int t = 0; t < 4; t++) begin
      $display("update port of tile %0s: transfers in %0.3f of cycles, valid in %0.3f", tile_name(t),
               real'(update_transfers[t]) / window_cycles, real'(update_held[t]) / window_cycles);
    end
    for (int b = 0; b < 8; b++) begin
      $display("SRAM accesses of tile %0s bank %0d: %0.3f a cycle (%0.3f reads, %0.3f writes)", tile_name(b / 2), b % 2,
               real'(bank_reads[b] + bank_writes[b]) / window_cycles, real'(bank_reads[b]) / window_cycles,
               real'(bank_writes[b]) / window_cycles);
    end
    for (int k = 0; k < 4; k++) begin
      $display("wheel SRAM W%0d: busy in %0.3f of cycles (scan %0.3f, arm reads %0.3f, arm writes %0.3f)", k,
               real'(wheel_scans[k] + wheel_arm_reads[k] + wheel_arm_writes[k]) / window_cycles,
               real'(wheel_scans[k]) / window_cycles, real'(wheel_arm_reads[k]) / window_cycles,
               real'(wheel_arm_writes[k]) / window_cycles);
    end
  end

  // Scan lag at arms and inserts held behind a lookup, reported after each long completion hold
  int largest_lag = 0;
  longint insert_wait_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && rct_top_tb.ready_seen) begin
      for (int k = 0; k < 4; k++) begin
        if (arm_staged[k] && int'(arm_lag[14*k +: 14]) > largest_lag) largest_lag = int'(arm_lag[14*k +: 14]);
      end
      if (insert_wait) insert_wait_cycles++;
    end
  end

  always @(rct_top_tb.hold_report) begin
    $display("cycle %0d: largest scan lag at an arm %0d ticks, an insert held behind a lookup in %0d cycles",
             cycle, largest_lag, insert_wait_cycles);
    largest_lag = 0;
    insert_wait_cycles = 0;
  end

endmodule

bind rct_top_tb rct_top_probe probes();
