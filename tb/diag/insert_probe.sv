// Occupancy and grant counts of the dispatcher during a bench run, bound into rct_top_dispatch.
// It reads rct_top_dispatch (accepting, lookup_ready, insert_valid, update_room, update_ready,
// grant_mf_*, grant_mp_*, grant_ip_*, grant_if), u_list (insert_room, waiting, finding, putting,
// hinted) and u_stash (full, valid, has_context, has_deadline, find_done, gone). It is not part
// of the signed-off bench, which never reaches inside the design.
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
    end

endmodule

bind rct_top_dispatch rct_insert_probe u_insert_probe ();
