// Occupancy and grant counts of the dispatcher during a bench run, bound into rct_top_dispatch.
// It reads rct_top_dispatch (accepting, lookup_ready, insert_valid, update_room, update_ready,
// grant_*, request_if, want_*, list_find_locked, stash_query_locked_*), u_list (insert_room,
// waiting, finding, putting, hinted), u_stash (full, valid, has_context, has_deadline, find_done,
// gone, allocated, reuse, find_go, put_go, arrive_*) and the bench's window_open. The lines that
// start with "window" count only the workload's measured window. The probe is not part of the
// signed-off bench, which never reaches inside the design.
module rct_insert_probe;

    longint cycles;
    longint list_full;
    longint stash_full;
    longint list_waiting;
    longint list_finding;
    longint list_putting;
    longint list_hinted;
    longint stash_valid;
    longint stash_context;
    longint stash_deadline;
    longint stash_find;
    longint grants_mover_find;
    longint grants_mover_put;
    longint grants_insert_put;
    longint grants_insert_find;
    longint lookup_stall;
    longint update_busy [4];

    // Workload window
    longint window_cycles;
    longint window_stash;
    longint window_stash_full;
    longint window_list_full;
    longint window_list_waiting;
    longint window_list_finding;
    longint window_list_putting;
    longint window_list_stash_wait;
    longint window_put_unhinted;
    longint window_put_hinted;

    // Stages of a move, from the put that displaces an entry to the entry's own put, for moves that
    // start in the window and end in a put
    longint moves;
    longint move_find_sent;
    longint move_find_reply;
    longint move_context;
    longint move_deadline;
    longint move_ready;
    longint move_put;
    longint move_start [12];
    longint move_at_find_sent [12];
    longint move_at_find [12];
    longint move_at_context [12];
    longint move_at_deadline [12];
    bit     move_open [12];

    // Why the insert's pair of finds did not go, in window cycles with an entry waiting for them
    longint find_waiting_cycles;
    longint find_granted;
    longint find_locked;
    longint find_held;
    longint find_no_room;
    longint find_ports_taken;
    longint taken_mover_find;
    longint taken_mover_put;
    longint taken_insert_put;
    longint taken_other;

    wire [11:0] stash_start = rct_top_dispatch.u_stash.allocated | rct_top_dispatch.u_stash.reuse;

    always @(posedge rct_top_dispatch.clk) begin
        if (rct_top_dispatch.accepting) begin
            cycles++;
            list_full += !rct_top_dispatch.u_list.insert_room;
            stash_full += rct_top_dispatch.u_stash.full;
            list_waiting += $countones(rct_top_dispatch.u_list.waiting);
            list_finding += $countones(rct_top_dispatch.u_list.finding);
            list_putting += $countones(rct_top_dispatch.u_list.putting);
            list_hinted += $countones(rct_top_dispatch.u_list.putting & rct_top_dispatch.u_list.hinted);
            stash_valid += $countones(rct_top_dispatch.u_stash.valid);
            stash_context += $countones(rct_top_dispatch.u_stash.valid & ~rct_top_dispatch.u_stash.has_context & ~rct_top_dispatch.u_stash.gone);
            stash_deadline += $countones(rct_top_dispatch.u_stash.valid & rct_top_dispatch.u_stash.has_context &
                                         ~rct_top_dispatch.u_stash.has_deadline & ~rct_top_dispatch.u_stash.gone);
            stash_find += $countones(rct_top_dispatch.u_stash.valid & ~rct_top_dispatch.u_stash.find_done & ~rct_top_dispatch.u_stash.gone);
            grants_mover_find += rct_top_dispatch.grant_mf_a + rct_top_dispatch.grant_mf_b;
            grants_mover_put += rct_top_dispatch.grant_mp_a + rct_top_dispatch.grant_mp_b;
            grants_insert_put += rct_top_dispatch.grant_ip_a + rct_top_dispatch.grant_ip_b;
            grants_insert_find += rct_top_dispatch.grant_if;
            lookup_stall += !rct_top_dispatch.lookup_ready;
            for (int tile = 0; tile < 4; tile++) begin
                update_busy[tile] += !rct_top_dispatch.update_ready[tile];
            end
        end

        if (rct_top_tb.window_open) begin
            window_cycles++;
            window_stash += $countones(rct_top_dispatch.u_stash.valid);
            window_stash_full += rct_top_dispatch.u_stash.full;
            window_list_full += !rct_top_dispatch.u_list.insert_room;
            window_list_waiting += $countones(rct_top_dispatch.u_list.waiting);
            window_list_finding += $countones(rct_top_dispatch.u_list.finding);
            window_list_putting += $countones(rct_top_dispatch.u_list.putting);
            window_list_stash_wait += $countones(rct_top_dispatch.u_list.putting & rct_top_dispatch.u_list.hinted) *
                                      rct_top_dispatch.u_stash.full;
            if (rct_top_dispatch.u_list.waiting != 0) begin
                find_waiting_cycles++;
                if (rct_top_dispatch.grant_if) find_granted++;
                else if (rct_top_dispatch.list_find_locked || rct_top_dispatch.stash_query_locked_a ||
                         rct_top_dispatch.stash_query_locked_b) find_locked++;
                else if (!rct_top_dispatch.request_if) find_held++;
                else if (rct_top_dispatch.want_if == 4'd0) find_no_room++;
                else begin
                    find_ports_taken++;
                    if ((rct_top_dispatch.want_if & (rct_top_dispatch.want_mf_a | rct_top_dispatch.want_mf_b)) != 0)
                        taken_mover_find++;
                    else if ((rct_top_dispatch.want_if & (rct_top_dispatch.want_mp_a | rct_top_dispatch.want_mp_b)) != 0)
                        taken_mover_put++;
                    else if ((rct_top_dispatch.want_if & (rct_top_dispatch.want_ip_a | rct_top_dispatch.want_ip_b)) != 0)
                        taken_insert_put++;
                    else taken_other++;
                end
            end
            window_put_unhinted += $countones(rct_top_dispatch.u_list.putting & ~rct_top_dispatch.u_list.hinted);
            window_put_hinted += $countones(rct_top_dispatch.u_list.putting & rct_top_dispatch.u_list.hinted);
        end

        for (int e = 0; e < 12; e++) begin
            if (move_open[e]) begin
                if (rct_top_dispatch.u_stash.find_go[e]) move_at_find_sent[e] = cycles;
                if (rct_top_dispatch.u_stash.arrive_find[e] && move_at_find[e] < 0) move_at_find[e] = cycles;
                if (rct_top_dispatch.u_stash.arrive_swapped[e]) move_at_context[e] = cycles;
                if (rct_top_dispatch.u_stash.arrive_deadline[e]) move_at_deadline[e] = cycles;
                if (rct_top_dispatch.u_stash.put_go[e] && move_at_context[e] >= 0 && move_at_deadline[e] >= 0 &&
                    move_at_find[e] >= 0) begin
                    moves++;
                    move_find_sent += move_at_find_sent[e] - move_start[e];
                    move_find_reply += move_at_find[e] - move_start[e];
                    move_context += move_at_context[e] - move_start[e];
                    move_deadline += move_at_deadline[e] - move_start[e];
                    move_ready += 1 + ((move_at_find[e] > move_at_context[e]) ?
                                       ((move_at_find[e] > move_at_deadline[e]) ? move_at_find[e] : move_at_deadline[e]) :
                                       ((move_at_context[e] > move_at_deadline[e]) ? move_at_context[e] : move_at_deadline[e]))
                                  - move_start[e];
                    move_put += cycles - move_start[e];
                end
                if (rct_top_dispatch.u_stash.put_go[e] || !rct_top_dispatch.u_stash.valid[e]) move_open[e] = 0;
            end
            if (stash_start[e] && rct_top_tb.window_open) begin
                move_open[e] = 1;
                move_start[e] = cycles;
                move_at_find_sent[e] = cycles;
                move_at_find[e] = -1;
                move_at_context[e] = -1;
                move_at_deadline[e] = -1;
            end
        end
    end

    final begin
        $display("probe: %0d cycles, list full %.3f, stash full %.3f of them", cycles,
                 real'(list_full) / cycles, real'(stash_full) / cycles);
        $display("probe: list entries waiting %.2f, finding %.2f, putting %.2f (of which hinted %.2f)",
                 real'(list_waiting) / cycles, real'(list_finding) / cycles, real'(list_putting) / cycles,
                 real'(list_hinted) / cycles);
        $display("probe: stash entries %.2f, without context %.2f, without deadline %.2f, without find reply %.2f",
                 real'(stash_valid) / cycles, real'(stash_context) / cycles, real'(stash_deadline) / cycles,
                 real'(stash_find) / cycles);
        $display("probe: grants a cycle, mover find %.3f, mover put %.3f, insert put %.3f, insert find pair %.3f",
                 real'(grants_mover_find) / cycles, real'(grants_mover_put) / cycles,
                 real'(grants_insert_put) / cycles, real'(grants_insert_find) / cycles);
        $display("probe: lookup_ready low %.4f, update_ready low %.3f %.3f %.3f %.3f", real'(lookup_stall) / cycles,
                 real'(update_busy[0]) / cycles, real'(update_busy[1]) / cycles,
                 real'(update_busy[2]) / cycles, real'(update_busy[3]) / cycles);
        $display("probe: window %0d cycles, stash entries %.2f, stash full %.3f, list full %.3f", window_cycles,
                 real'(window_stash) / window_cycles, real'(window_stash_full) / window_cycles,
                 real'(window_list_full) / window_cycles);
        $display("probe: window list entries waiting %.2f, finding %.2f, putting %.2f (hinted with the stash full %.2f)",
                 real'(window_list_waiting) / window_cycles, real'(window_list_finding) / window_cycles,
                 real'(window_list_putting) / window_cycles, real'(window_list_stash_wait) / window_cycles);
        $display("probe: window cycles with an entry waiting to find %0d, finds sent %.3f, bucket locked %.3f, other hold %.3f, no room %.3f, ports taken %.3f of them",
                 find_waiting_cycles, real'(find_granted) / find_waiting_cycles, real'(find_locked) / find_waiting_cycles,
                 real'(find_held) / find_waiting_cycles, real'(find_no_room) / find_waiting_cycles,
                 real'(find_ports_taken) / find_waiting_cycles);
        $display("probe: window ports taken by mover finds %.3f, mover puts %.3f, insert puts %.3f, otherwise %.3f; puts waiting unhinted %.2f, hinted %.2f",
                 real'(taken_mover_find) / find_waiting_cycles, real'(taken_mover_put) / find_waiting_cycles,
                 real'(taken_insert_put) / find_waiting_cycles, real'(taken_other) / find_waiting_cycles,
                 real'(window_put_unhinted) / window_cycles, real'(window_put_hinted) / window_cycles);
        $display("probe: %0d moves, cycles from the displacing put to find sent %.2f, find reply %.2f, context %.2f, deadline %.2f, all in %.2f, own put %.2f",
                 moves, real'(move_find_sent) / moves, real'(move_find_reply) / moves, real'(move_context) / moves,
                 real'(move_deadline) / moves, real'(move_ready) / moves, real'(move_put) / moves);
    end

endmodule

bind rct_top_dispatch rct_insert_probe u_insert_probe ();
