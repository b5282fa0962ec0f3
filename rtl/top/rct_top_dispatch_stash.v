// Stash of entries displaced from a table, and the mover that places them in the other table.
// An entry is allocated pending, with the victim's key from the hint, when its put is sent; the
// swapped reply brings the context and the timer the old deadline. The victim's bucket in the other
// table comes with its hint, so the mover can lock that bucket with a find in the next cycle, and
// it sends the put once context, deadline and find reply are all there. A hinted put hands the entry to its own victim, and after 32 moves in one
// chain an entry is parked. Entries time out from their own deadlines, and a lookup that hits an
// entry marks it, so the entry completes as matched once its context and deadline are in.
module rct_top_dispatch_stash #(
    parameter H = 10
) (
    input  wire           clk,
    input  wire           reset,
    input  wire [13:0]    tick_count,
    input  wire           phase,

    input  wire [51:0]    lookup_key,
    input  wire [29:0]    lookup_tag,
    input  wire           lookup_accept,
    output wire           lookup_hit,

    input  wire [51:0]    duplicate_key,
    output wire           duplicate,
    input  wire [51:0]    query_next_key,
    output reg            query_pending,

    input  wire [H-1:0]   query_next_bucket_a,
    input  wire [H-1:0]   query_next_bucket_b,
    output reg            query_locked_a,
    output reg            query_locked_b,

    output wire           full,
    output wire [3:0]     free_index,
    input  wire           allocate,
    input  wire           allocate_table,
    input  wire [51:0]    allocate_key,
    input  wire [H-1:0]   allocate_bucket,

    output wire [1:0]     find_valid,
    output reg  [1:0]     find_locked,
    output wire [2*H-1:0] find_bucket,
    output wire [2*H-1:0] find_next_bucket,
    output wire [7:0]     find_index,
    input  wire [1:0]     find_grant,

    output wire [1:0]     put_valid,
    output wire [1:0]     put_hinted,
    output wire [2*H-1:0] put_bucket,
    output wire [103:0]   put_key,
    output wire [127:0]   put_context,
    output wire [27:0]    put_deadline,
    output wire [3:0]     put_hint_slot,
    output wire [103:0]   put_hint_key,
    output wire [3:0]     put_hint_generation,
    output wire [7:0]     put_index,
    input  wire [1:0]     put_grant,

    output wire           completion_valid,
    output wire [127:0]   completion_data,
    output wire           completion_retire,
    input  wire           completion_take,

    input  wire [3:0]     reply_valid,
    input  wire [19:0]    reply_tag,
    input  wire [7:0]     reply_kind,
    input  wire [3:0]     reply_free,
    input  wire [7:0]     reply_slot,
    input  wire [207:0]   reply_key,
    input  wire [7:0]     reply_generation,
    input  wire [4*H-1:0] reply_other_bucket,
    input  wire [255:0]   reply_context,

    input  wire           old_deadline_valid,
    input  wire [3:0]     old_deadline_stash,
    input  wire [13:0]    old_deadline
);

    localparam N = 12;

    localparam [1:0] KIND_FIND    = 2'd0;
    localparam [1:0] KIND_SWAPPED = 2'd2;

    // Entry state
    reg [N-1:0] valid;
    reg [N-1:0] target_b;
    reg [N-1:0] has_context;
    reg [N-1:0] has_deadline;
    reg [N-1:0] find_sent;
    reg [N-1:0] find_done;
    reg [N-1:0] find_free;
    reg [N-1:0] gone;
    reg [N-1:0] marked;
    reg [N-1:0] parked;
    reg [N-1:0] due;
    reg [4:0]   moves [0:N-1];

    // Entry data
    reg [51:0]  key          [0:N-1];
    reg [63:0]  wake_context [0:N-1];
    reg [13:0]  deadline     [0:N-1];
    reg [H-1:0] bucket       [0:N-1];
    reg [55:0]  hint         [0:N-1];
    reg [H-1:0] hint_bucket  [0:N-1];
    reg [29:0]  mark_tag     [0:N-1];

    integer e;
    integer k;

    // Old deadline input register
    reg        deadline_valid;
    reg [3:0]  deadline_stash;
    reg [13:0] deadline_value;

    always @(posedge clk) begin
        if (reset) begin
            deadline_valid <= 1'b0;
        end else begin
            deadline_valid <= old_deadline_valid;
        end
        deadline_stash <= old_deadline_stash;
        deadline_value <= old_deadline;
    end

    // Replies addressed to the entries
    reg [N-1:0] reply_match [0:3];
    reg [N-1:0] arrive_find;
    reg [N-1:0] arrive_free;
    reg [N-1:0] arrive_swapped;
    reg [N-1:0] arrive_placed;
    reg [N-1:0] arrive_deadline;
    reg [55:0]  hint_in        [0:N-1];
    reg [H-1:0] hint_bucket_in [0:N-1];
    reg [63:0]  context_in     [0:N-1];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            for (e = 0; e < N; e = e + 1) begin
                reply_match[k][e] = reply_valid[k] && (reply_tag[5*k +: 5] == {1'b1, e[3:0]});
            end
        end
        for (e = 0; e < N; e = e + 1) begin
            arrive_find[e]     = 1'b0;
            arrive_free[e]     = 1'b0;
            arrive_swapped[e]  = 1'b0;
            arrive_placed[e]   = 1'b0;
            arrive_deadline[e] = deadline_valid && (deadline_stash == e[3:0]);
            hint_in[e]         = 56'd0;
            hint_bucket_in[e]  = {H{1'b0}};
            context_in[e]      = 64'd0;
            for (k = 0; k < 4; k = k + 1) begin
                if (reply_match[k][e]) begin
                    // A full reply cannot follow a hinted put into a locked bucket, so it is taken
                    // like placed: the victim stays where it is.
                    case (reply_kind[2*k +: 2])
                        KIND_FIND: begin
                            arrive_find[e]    = 1'b1;
                            arrive_free[e]    = arrive_free[e] | reply_free[k];
                            hint_in[e]        = hint_in[e] | {reply_generation[2*k +: 2], reply_key[52*k +: 52], reply_slot[2*k +: 2]};
                            hint_bucket_in[e] = hint_bucket_in[e] | reply_other_bucket[H*k +: H];
                        end
                        KIND_SWAPPED: begin
                            arrive_swapped[e] = 1'b1;
                            context_in[e]     = context_in[e] | reply_context[64*k +: 64];
                        end
                        default: begin
                            arrive_placed[e] = 1'b1;
                        end
                    endcase
                end
            end
        end
    end

    // Completions: a marked entry whose victim had gone (unmatched), a marked entry with its context
    // (matched), and an unmarked entry that is due (timed out). An entry whose old deadline or find
    // reply is still on its way keeps its index after its completion, out of sight of lookups, so
    // that the message cannot reach the next entry in that place.
    wire [N-1:0] drained            = ~find_sent & (has_deadline | ~has_context);
    wire [N-1:0] completion_gone    = valid & gone & marked;
    wire [N-1:0] completion_match   = valid & ~gone & marked & has_context;
    wire [N-1:0] completion_timeout = valid & ~gone & ~marked & has_context & has_deadline & due;
    wire [N-1:0] completion_request = completion_gone | completion_match | completion_timeout;
    wire [N-1:0] completion_select;
    wire [N-1:0] silent_free        = valid & gone & ~marked & drained;

    rct_top_dispatch_first #(.N(N)) u_completion_first (.request(completion_request), .grant(completion_select));

    wire [N-1:0] completion_sent = completion_select & {N{completion_take}};

    reg [127:0] completion_mux;
    reg         retire_mux;

    always @* begin
        completion_mux = 128'd0;
        retire_mux     = 1'b0;
        for (e = 0; e < N; e = e + 1) begin
            if (completion_select[e]) begin
                completion_mux[127:98] = completion_mux[127:98] | (marked[e] ? mark_tag[e] : 30'd0);
                completion_mux[97:96]  = completion_mux[97:96] | (gone[e] ? 2'd2 : (marked[e] ? 2'd0 : 2'd1));
                completion_mux[95:64]  = completion_mux[95:64] | key[e][51:20];
                completion_mux[63:0]   = completion_mux[63:0] | (gone[e] ? {44'd0, key[e][19:0]} : wake_context[e]);
                retire_mux             = retire_mux | !gone[e];
            end
        end
    end

    assign completion_valid  = |completion_request;
    assign completion_data   = completion_mux;
    assign completion_retire = retire_mux;

    // Lookup compare, and the insert's duplicate check against entries that hold their context. A
    // pending victim may still turn out to have gone, so an insert of its key waits until the put's
    // reply is back; that check is made a cycle ahead for the next candidate. A victim that becomes
    // pending in that cycle comes from a put into its bucket, which is locked then, so the candidate
    // is held back by its lock check instead.
    reg [N-1:0] lookup_match;
    reg [N-1:0] duplicate_match;
    reg [N-1:0] pending_match;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            lookup_match[e]    = valid[e] && !marked[e] && !gone[e] && !completion_sent[e] && (key[e] == lookup_key);
            duplicate_match[e] = valid[e] && has_context[e] && !marked[e] && !gone[e] && (key[e] == duplicate_key);
            pending_match[e]   = valid[e] && !has_context[e] && !gone[e] && (key[e] == query_next_key);
        end
    end

    always @(posedge clk) begin
        query_pending <= |pending_match;
    end

    wire [N-1:0] lookup_select;

    rct_top_dispatch_first #(.N(N)) u_lookup_first (.request(lookup_match), .grant(lookup_select));

    wire [N-1:0] mark = lookup_select & {N{lookup_accept}};

    assign lookup_hit = |lookup_match;
    assign duplicate  = |duplicate_match;

    // Locks, from the find until the put, or until the entry stops moving
    wire [N-1:0] lock = valid & (find_sent | (find_done & ~marked & ~gone));

    // Allocation for the insert path
    wire [N-1:0] free_select;
    reg  [3:0]   free_index_mux;

    rct_top_dispatch_first #(.N(N)) u_free_first (.request(~valid), .grant(free_select));

    always @* begin
        free_index_mux = 4'd0;
        for (e = 0; e < N; e = e + 1) begin
            if (free_select[e]) begin
                free_index_mux = free_index_mux | e[3:0];
            end
        end
    end

    assign full       = &valid;
    assign free_index = free_index_mux;

    wire [N-1:0] allocated = free_select & {N{allocate}};

    // Mover candidates, one find and one put for each target table
    wire [N-1:0] movable      = valid & ~marked & ~gone & ~parked & ~(has_deadline & due);
    wire [N-1:0] find_request = movable & ~find_sent & ~find_done;
    wire [N-1:0] put_request  = movable & has_context & has_deadline & find_done;
    wire [N-1:0] find_select_a;
    wire [N-1:0] find_select_b;
    wire [N-1:0] put_select_a;
    wire [N-1:0] put_select_b;
    wire [N-1:0] find_pick_a;
    wire [N-1:0] find_pick_b;
    wire [N-1:0] put_pick_a;
    wire [N-1:0] put_pick_b;
    wire [N-1:0] find_next_a;
    wire [N-1:0] find_next_b;
    wire [N-1:0] put_next_a;
    wire [N-1:0] put_next_b;
    wire         find_any_a;
    wire         find_any_b;
    wire         put_any_a;
    wire         put_any_b;

    // Finds and puts prefer the two tiles of a table in turn, and never the same one in a cycle.
    // The preference is for the cycle in which the pick is offered, the next one.
    reg [N-1:0] tile;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            tile[e] = bucket[e][H-1];
        end
    end

    wire [N-1:0] find_request_a;
    wire [N-1:0] find_request_b;
    wire [N-1:0] put_request_a;
    wire [N-1:0] put_request_b;

    rct_top_dispatch_prefer #(.N(N)) u_find_prefer_a (
        .request(find_request & ~target_b), .tile(tile), .preferred(phase), .narrowed(find_request_a)
    );
    rct_top_dispatch_prefer #(.N(N)) u_find_prefer_b (
        .request(find_request & target_b), .tile(tile), .preferred(phase), .narrowed(find_request_b)
    );
    rct_top_dispatch_prefer #(.N(N)) u_put_prefer_a (
        .request(put_request & ~target_b), .tile(tile), .preferred(!phase), .narrowed(put_request_a)
    );
    rct_top_dispatch_prefer #(.N(N)) u_put_prefer_b (
        .request(put_request & target_b), .tile(tile), .preferred(!phase), .narrowed(put_request_b)
    );

    rct_top_dispatch_rotate #(.N(N)) u_find_pick_a (
        .clk(clk), .reset(reset), .request(find_request & ~target_b), .next_request(find_request_a),
        .staged(find_pick_a), .next_staged(find_next_a), .grant(find_select_a), .any(find_any_a)
    );
    rct_top_dispatch_rotate #(.N(N)) u_find_pick_b (
        .clk(clk), .reset(reset), .request(find_request & target_b), .next_request(find_request_b),
        .staged(find_pick_b), .next_staged(find_next_b), .grant(find_select_b), .any(find_any_b)
    );
    rct_top_dispatch_rotate #(.N(N)) u_put_pick_a (
        .clk(clk), .reset(reset), .request(put_request & ~target_b), .next_request(put_request_a),
        .staged(put_pick_a), .next_staged(put_next_a), .grant(put_select_a), .any(put_any_a)
    );
    rct_top_dispatch_rotate #(.N(N)) u_put_pick_b (
        .clk(clk), .reset(reset), .request(put_request & target_b), .next_request(put_request_b),
        .staged(put_pick_b), .next_staged(put_next_b), .grant(put_select_b), .any(put_any_b)
    );

    reg [H-1:0] find_bucket_staged [0:1];
    reg [H-1:0] put_bucket_staged  [0:1];
    reg [H-1:0] find_bucket_next   [0:1];
    reg [H-1:0] put_bucket_next    [0:1];
    reg [N-1:0] find_next          [0:1];
    reg [N-1:0] put_next           [0:1];
    reg [N-1:0] find_pick          [0:1];
    reg [N-1:0] put_pick           [0:1];
    reg [3:0]   find_index_mux     [0:1];
    reg         put_hinted_mux     [0:1];
    reg [51:0]  put_key_mux        [0:1];
    reg [63:0]  put_context_mux    [0:1];
    reg [13:0]  put_deadline_mux   [0:1];
    reg [55:0]  put_hint_mux       [0:1];
    reg [3:0]   put_index_mux      [0:1];
    integer     t;

    always @* begin
        find_next[0] = find_next_a;
        find_next[1] = find_next_b;
        put_next[0]  = put_next_a;
        put_next[1]  = put_next_b;
        find_pick[0] = find_pick_a;
        find_pick[1] = find_pick_b;
        put_pick[0]  = put_pick_a;
        put_pick[1]  = put_pick_b;
        for (t = 0; t < 2; t = t + 1) begin
            find_bucket_next[t] = {H{1'b0}};
            put_bucket_next[t]  = {H{1'b0}};
            find_index_mux[t]   = 4'd0;
            put_hinted_mux[t]   = 1'b0;
            put_key_mux[t]      = 52'd0;
            put_context_mux[t]  = 64'd0;
            put_deadline_mux[t] = 14'd0;
            put_hint_mux[t]     = 56'd0;
            put_index_mux[t]    = 4'd0;
            for (e = 0; e < N; e = e + 1) begin
                if (find_next[t][e]) begin
                    find_bucket_next[t] = find_bucket_next[t] | bucket[e];
                end
                if (put_next[t][e]) begin
                    put_bucket_next[t] = put_bucket_next[t] | bucket[e];
                end
                if (find_pick[t][e]) begin
                    find_index_mux[t] = find_index_mux[t] | e[3:0];
                end
                if (put_pick[t][e]) begin
                    put_hinted_mux[t]   = put_hinted_mux[t] | !find_free[e];
                    put_key_mux[t]      = put_key_mux[t] | key[e];
                    put_context_mux[t]  = put_context_mux[t] | wake_context[e];
                    put_deadline_mux[t] = put_deadline_mux[t] | deadline[e];
                    put_hint_mux[t]     = put_hint_mux[t] | hint[e];
                    put_index_mux[t]    = put_index_mux[t] | e[3:0];
                end
            end
        end
    end

    // Buckets of the next candidates, registered as they are picked
    always @(posedge clk) begin
        for (t = 0; t < 2; t = t + 1) begin
            find_bucket_staged[t] <= find_bucket_next[t];
            put_bucket_staged[t]  <= put_bucket_next[t];
        end
    end

    assign find_valid          = {find_any_b, find_any_a};
    assign find_bucket         = {find_bucket_staged[1], find_bucket_staged[0]};
    assign find_index          = {find_index_mux[1], find_index_mux[0]};
    assign put_valid           = {put_any_b, put_any_a};
    assign put_hinted          = {put_hinted_mux[1], put_hinted_mux[0]};
    assign put_bucket          = {put_bucket_staged[1], put_bucket_staged[0]};
    assign put_key             = {put_key_mux[1], put_key_mux[0]};
    assign put_context         = {put_context_mux[1], put_context_mux[0]};
    assign put_deadline        = {put_deadline_mux[1], put_deadline_mux[0]};
    assign put_hint_slot       = {put_hint_mux[1][1:0], put_hint_mux[0][1:0]};
    assign put_hint_key        = {put_hint_mux[1][53:2], put_hint_mux[0][53:2]};
    assign put_hint_generation = {put_hint_mux[1][55:54], put_hint_mux[0][55:54]};
    assign put_index           = {put_index_mux[1], put_index_mux[0]};

    // Lock checks, a cycle ahead, for the next find candidates of the insert and of the mover. A lock
    // is only taken by a find, so each check adds the mover's find granted in this cycle.
    reg [N-1:0] query_match_a;
    reg [N-1:0] query_match_b;
    reg [N-1:0] find_match_a;
    reg [N-1:0] find_match_b;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            query_match_a[e] = lock[e] && !target_b[e] && (bucket[e] == query_next_bucket_a);
            query_match_b[e] = lock[e] && target_b[e] && (bucket[e] == query_next_bucket_b);
            find_match_a[e]  = lock[e] && !target_b[e] && (bucket[e] == find_bucket_next[0]);
            find_match_b[e]  = lock[e] && target_b[e] && (bucket[e] == find_bucket_next[1]);
        end
    end

    always @(posedge clk) begin
        query_locked_a <= (|query_match_a) || (find_grant[0] && (find_bucket_staged[0] == query_next_bucket_a));
        query_locked_b <= (|query_match_b) || (find_grant[1] && (find_bucket_staged[1] == query_next_bucket_b));
        find_locked[0] <= (|find_match_a) || (find_grant[0] && (find_bucket_staged[0] == find_bucket_next[0]));
        find_locked[1] <= (|find_match_b) || (find_grant[1] && (find_bucket_staged[1] == find_bucket_next[1]));
    end

    assign find_next_bucket = {find_bucket_next[1], find_bucket_next[0]};

    // Entry state
    wire [N-1:0] find_go = (find_select_a & {N{find_grant[0]}}) | (find_select_b & {N{find_grant[1]}});
    wire [N-1:0] put_go  = (put_select_a & {N{put_grant[0]}}) | (put_select_b & {N{put_grant[1]}});
    wire [N-1:0] reuse   = put_go & ~find_free;
    wire [N-1:0] vacate  = (put_go & find_free) | (completion_sent & drained) | silent_free;
    wire [N-1:0] drain   = completion_sent & ~drained;

    always @(posedge clk) begin
        if (reset) begin
            valid        <= {N{1'b0}};
            has_context  <= {N{1'b0}};
            has_deadline <= {N{1'b0}};
            find_sent    <= {N{1'b0}};
            find_done    <= {N{1'b0}};
            gone         <= {N{1'b0}};
            marked       <= {N{1'b0}};
            parked       <= {N{1'b0}};
        end else begin
            for (e = 0; e < N; e = e + 1) begin
                if (allocated[e] || reuse[e]) begin
                    // A new victim: pending, with its key from the hint
                    valid[e]        <= 1'b1;
                    has_context[e]  <= 1'b0;
                    has_deadline[e] <= 1'b0;
                    find_sent[e]    <= 1'b0;
                    find_done[e]    <= 1'b0;
                    gone[e]         <= 1'b0;
                    marked[e]       <= 1'b0;
                    parked[e]       <= reuse[e] && (moves[e] == 5'd30);
                end else if (vacate[e]) begin
                    valid[e] <= 1'b0;
                end else if (drain[e]) begin
                    gone[e]   <= 1'b1;
                    marked[e] <= 1'b0;
                    if (arrive_deadline[e]) begin
                        has_deadline[e] <= 1'b1;
                    end
                    if (arrive_find[e]) begin
                        find_sent[e] <= 1'b0;
                    end
                end else begin
                    if (arrive_swapped[e]) begin
                        has_context[e] <= 1'b1;
                    end
                    if (arrive_deadline[e]) begin
                        has_deadline[e] <= 1'b1;
                    end
                    if (arrive_placed[e]) begin
                        gone[e] <= 1'b1;
                    end
                    if (mark[e]) begin
                        marked[e] <= 1'b1;
                    end
                    if (find_go[e]) begin
                        find_sent[e] <= 1'b1;
                    end else if (arrive_find[e]) begin
                        find_sent[e] <= 1'b0;
                        find_done[e] <= 1'b1;
                    end
                end
            end
        end
    end

    // Entry data
    always @(posedge clk) begin
        for (e = 0; e < N; e = e + 1) begin
            if (allocated[e]) begin
                key[e]      <= allocate_key;
                bucket[e]   <= allocate_bucket;
                target_b[e] <= !allocate_table;
                moves[e]    <= 5'd0;
            end else if (reuse[e]) begin
                key[e]      <= hint[e][53:2];
                bucket[e]   <= hint_bucket[e];
                target_b[e] <= !target_b[e];
                moves[e]    <= moves[e] + 5'd1;
            end
            if (arrive_find[e]) begin
                find_free[e]   <= arrive_free[e];
                hint[e]        <= hint_in[e];
                hint_bucket[e] <= hint_bucket_in[e];
            end
            if (arrive_swapped[e]) begin
                wake_context[e] <= context_in[e];
            end
            if (arrive_deadline[e]) begin
                deadline[e] <= deadline_value;
            end
            if (mark[e]) begin
                mark_tag[e] <= lookup_tag;
            end
        end
    end

    // Due flags, from the deadline as it will stand next cycle
    reg [13:0] deadline_next [0:N-1];
    reg [13:0] since         [0:N-1];
    reg [N-1:0] due_next;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            deadline_next[e] = arrive_deadline[e] ? deadline_value : deadline[e];
            since[e]         = tick_count - deadline_next[e];
            due_next[e]      = !since[e][13];
        end
    end

    always @(posedge clk) begin
        due <= due_next;
    end

endmodule
