// In-flight list of accepted inserts that have not yet sent their put. An entry waits until both of
// its buckets are unlocked, sends a find to each, and decides when both replies are back: refuse a
// duplicate, put into a bucket with a free slot, or put with the victim hint of the table chosen
// when the finds were sent. Puts are offered one for each table. A lookup that matches an entry
// cancels it, and its put is never sent. An entry that is due while its put waits for a stash
// entry times out from the list instead, and due entries send their finds first.
module rct_top_dispatch_list #(
    parameter H = 10
) (
    input  wire           clk,
    input  wire           reset,
    input  wire [13:0]    tick_count,

    input  wire           insert_accept,
    output wire           insert_room,
    output reg  [4:0]     free_entries,
    input  wire [51:0]    insert_key,
    input  wire [63:0]    insert_context,
    input  wire [13:0]    insert_deadline,
    input  wire           insert_inject,
    input  wire [H-1:0]   insert_bucket_a,
    input  wire [H-1:0]   insert_bucket_b,
    input  wire           phase,

    input  wire [51:0]    lookup_key,
    input  wire           lookup_take,
    output wire           lookup_hit,
    output wire [63:0]    lookup_context,

    output wire           find_valid,
    output reg            find_locked,
    output wire [3:0]     find_index,
    output wire [51:0]    find_key,
    output wire [H-1:0]   find_bucket_a,
    output wire [H-1:0]   find_bucket_b,
    input  wire           find_grant,
    input  wire           find_duplicate,

    output wire [1:0]     put_valid,
    output wire [1:0]     put_hinted,
    output wire [2*H-1:0] put_bucket,
    output wire [103:0]   put_key,
    output wire [127:0]   put_context,
    output wire [27:0]    put_deadline,
    output wire [1:0]     put_inject,
    output wire [3:0]     put_hint_slot,
    output wire [103:0]   put_hint_key,
    output wire [3:0]     put_hint_generation,
    output wire [2*H-1:0] put_hint_bucket,
    input  wire [1:0]     put_grant,
    input  wire           stash_full,

    input  wire [1:0]     mover_valid,
    input  wire [2*H-1:0] mover_bucket,
    input  wire [2*H-1:0] mover_next_bucket,
    output reg  [1:0]     mover_locked,
    output wire [H-1:0]   find_next_bucket_a,
    output wire [H-1:0]   find_next_bucket_b,
    output wire [51:0]    find_next_key,

    output wire           refuse_valid,
    output wire [63:0]    refuse_context,
    output wire [31:0]    refuse_call,
    output wire           refuse_timeout,
    input  wire           refuse_take,
    output wire           inject_left,

    input  wire [3:0]     reply_valid,
    input  wire [19:0]    reply_tag,
    input  wire [7:0]     reply_kind,
    input  wire [3:0]     reply_duplicate,
    input  wire [3:0]     reply_free,
    input  wire [7:0]     reply_slot,
    input  wire [207:0]   reply_key,
    input  wire [7:0]     reply_generation,
    input  wire [4*H-1:0] reply_other_bucket
);

    localparam N = 16;

    // Entry state
    reg [N-1:0] valid;
    reg [N-1:0] waiting;
    reg [N-1:0] finding;
    reg [N-1:0] putting;
    reg [N-1:0] refusing;
    reg [N-1:0] expiring;
    reg [N-1:0] cancelled;
    reg [N-1:0] due;
    reg [N-1:0] got_a;
    reg [N-1:0] got_b;
    reg [N-1:0] duplicate;
    reg [N-1:0] free_a;
    reg [N-1:0] free_b;
    reg [N-1:0] victim_b;
    reg [N-1:0] lock_a;
    reg [N-1:0] lock_b;
    reg [N-1:0] put_b;
    reg [N-1:0] hinted;
    reg         victim_toggle;

    // Entry data
    reg [51:0]  key          [0:N-1];
    reg [63:0]  wake_context [0:N-1];
    reg [13:0]  deadline     [0:N-1];
    reg         inject       [0:N-1];
    reg [H-1:0] bucket_a     [0:N-1];
    reg [H-1:0] bucket_b     [0:N-1];
    reg [55:0]  hint         [0:N-1];
    reg [H-1:0] hint_bucket  [0:N-1];

    integer e;
    integer k;

    // Replies addressed to the entries (finds only; puts of the list carry other tags)
    reg [N-1:0] reply_match [0:3];
    reg [N-1:0] arrive_a;
    reg [N-1:0] arrive_b;
    reg [N-1:0] arrive_duplicate;
    reg [N-1:0] arrive_free_a;
    reg [N-1:0] arrive_free_b;
    reg [N-1:0] hint_write;
    reg [55:0]  hint_in        [0:N-1];
    reg [H-1:0] hint_bucket_in [0:N-1];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            for (e = 0; e < N; e = e + 1) begin
                reply_match[k][e] = reply_valid[k] && (reply_tag[5*k +: 5] == {1'b0, e[3:0]}) &&
                                    (reply_kind[2*k +: 2] == 2'd0);
            end
        end
        arrive_a         = reply_match[0] | reply_match[1];
        arrive_b         = reply_match[2] | reply_match[3];
        arrive_duplicate = (reply_match[0] & {N{reply_duplicate[0]}}) | (reply_match[1] & {N{reply_duplicate[1]}})
                         | (reply_match[2] & {N{reply_duplicate[2]}}) | (reply_match[3] & {N{reply_duplicate[3]}});
        arrive_free_a    = (reply_match[0] & {N{reply_free[0]}}) | (reply_match[1] & {N{reply_free[1]}});
        arrive_free_b    = (reply_match[2] & {N{reply_free[2]}}) | (reply_match[3] & {N{reply_free[3]}});
        for (e = 0; e < N; e = e + 1) begin
            hint_write[e]     = 1'b0;
            hint_in[e]        = 56'd0;
            hint_bucket_in[e] = {H{1'b0}};
            for (k = 0; k < 4; k = k + 1) begin
                if (reply_match[k][e] && ((k >= 2) == victim_b[e])) begin
                    hint_write[e]     = 1'b1;
                    hint_in[e]        = hint_in[e] | {reply_generation[2*k +: 2], reply_key[52*k +: 52], reply_slot[2*k +: 2]};
                    hint_bucket_in[e] = hint_bucket_in[e] | reply_other_bucket[H*k +: H];
                end
            end
        end
    end

    // Entries turned away, refused repeats and timeouts, leave with a completion of the list. The
    // lookup compare takes an entry whose completion goes this cycle as already gone.
    wire [N-1:0] refuse_request = refusing | expiring;
    wire [N-1:0] refuse_select;
    reg  [N-1:0] lookup_match;

    rct_top_dispatch_first #(.N(N)) u_refuse_first (.request(refuse_request), .grant(refuse_select));

    wire [N-1:0] refuse_sent = refuse_select & {N{refuse_take}};

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            lookup_match[e] = valid[e] && !cancelled[e] && !refuse_sent[e] && (key[e] == lookup_key);
        end
    end

    wire [N-1:0] lookup_select;

    rct_top_dispatch_first #(.N(N)) u_lookup_first (.request(lookup_match), .grant(lookup_select));

    wire [N-1:0] cancel = lookup_select & {N{lookup_take}};

    assign lookup_hit = |lookup_match;

    // Insert acceptance and its duplicate check against the list
    wire [N-1:0] alloc_select;
    reg          insert_duplicate;

    rct_top_dispatch_first #(.N(N)) u_alloc_first (.request(~valid), .grant(alloc_select));

    wire [N-1:0] alloc = alloc_select & {N{insert_accept}};

    assign insert_room = !(&valid);

    always @* begin
        free_entries = 5'd0;
        for (e = 0; e < N; e = e + 1) begin
            free_entries = free_entries + {4'd0, !valid[e]};
        end
    end

    always @* begin
        insert_duplicate = 1'b0;
        for (e = 0; e < N; e = e + 1) begin
            if (valid[e] && !cancelled[e] && (key[e] == insert_key)) begin
                insert_duplicate = 1'b1;
            end
        end
    end

    // Find candidate. While a due entry waits, only due entries send finds, so that an entry
    // which gave its buckets up to one cannot take them back first.
    reg          due_waiting;
    wire [N-1:0] find_request = waiting & (due | {N{!due_waiting}});
    wire [N-1:0] find_select;
    wire [N-1:0] find_pick;
    wire [N-1:0] find_next;

    always @(posedge clk) begin
        due_waiting <= |(waiting & due);
    end

    rct_top_dispatch_rotate #(.N(N)) u_find_pick (
        .clk(clk), .reset(reset), .request(find_request), .next_request(find_request),
        .staged(find_pick), .next_staged(find_next), .grant(find_select), .any(find_valid)
    );

    // Put candidates, one for each table; a hinted put is held back while the stash is full
    wire [N-1:0] put_request = putting & ~(hinted & {N{stash_full}});
    wire [N-1:0] put_select_a;
    wire [N-1:0] put_select_b;
    wire [N-1:0] put_pick_a;
    wire [N-1:0] put_pick_b;
    wire [N-1:0] put_next_a;
    wire [N-1:0] put_next_b;
    wire         put_any_a;
    wire         put_any_b;

    // Puts prefer the tile of each table that the mover's finds leave free in the next cycle
    reg  [N-1:0] tile_a;
    reg  [N-1:0] tile_b;
    wire [N-1:0] put_request_a;
    wire [N-1:0] put_request_b;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            tile_a[e] = bucket_a[e][H-1];
            tile_b[e] = bucket_b[e][H-1];
        end
    end

    rct_top_dispatch_prefer #(.N(N)) u_put_prefer_a (
        .request(put_request & ~put_b), .tile(tile_a), .preferred(!phase), .narrowed(put_request_a)
    );
    rct_top_dispatch_prefer #(.N(N)) u_put_prefer_b (
        .request(put_request & put_b), .tile(tile_b), .preferred(!phase), .narrowed(put_request_b)
    );

    rct_top_dispatch_rotate #(.N(N)) u_put_pick_a (
        .clk(clk), .reset(reset), .request(put_request & ~put_b), .next_request(put_request_a),
        .staged(put_pick_a), .next_staged(put_next_a), .grant(put_select_a), .any(put_any_a)
    );
    rct_top_dispatch_rotate #(.N(N)) u_put_pick_b (
        .clk(clk), .reset(reset), .request(put_request & put_b), .next_request(put_request_b),
        .staged(put_pick_b), .next_staged(put_next_b), .grant(put_select_b), .any(put_any_b)
    );

    // Candidate fields. The key and buckets of the next candidates are registered as they are
    // picked, so the lock and order checks start from flops; an entry keeps them while it waits.
    reg [3:0]   find_index_mux;
    reg [51:0]  find_key_staged;
    reg [H-1:0] find_bucket_a_staged;
    reg [H-1:0] find_bucket_b_staged;
    reg [H-1:0] put_bucket_a_staged;
    reg [H-1:0] put_bucket_b_staged;
    reg [51:0]  find_key_next;
    reg [H-1:0] find_bucket_a_next;
    reg [H-1:0] find_bucket_b_next;
    reg [H-1:0] put_bucket_a_next;
    reg [H-1:0] put_bucket_b_next;

    always @* begin
        find_key_next      = 52'd0;
        find_bucket_a_next = {H{1'b0}};
        find_bucket_b_next = {H{1'b0}};
        put_bucket_a_next  = {H{1'b0}};
        put_bucket_b_next  = {H{1'b0}};
        for (e = 0; e < N; e = e + 1) begin
            if (find_next[e]) begin
                find_key_next      = find_key_next | key[e];
                find_bucket_a_next = find_bucket_a_next | bucket_a[e];
                find_bucket_b_next = find_bucket_b_next | bucket_b[e];
            end
            if (put_next_a[e]) begin
                put_bucket_a_next = put_bucket_a_next | bucket_a[e];
            end
            if (put_next_b[e]) begin
                put_bucket_b_next = put_bucket_b_next | bucket_b[e];
            end
        end
    end

    always @(posedge clk) begin
        find_key_staged      <= find_key_next;
        find_bucket_a_staged <= find_bucket_a_next;
        find_bucket_b_staged <= find_bucket_b_next;
        put_bucket_a_staged  <= put_bucket_a_next;
        put_bucket_b_staged  <= put_bucket_b_next;
    end

    reg [63:0]  refuse_context_mux;
    reg [31:0]  refuse_call_mux;
    reg [63:0]  lookup_context_mux;

    always @* begin
        find_index_mux     = 4'd0;
        refuse_context_mux = 64'd0;
        refuse_call_mux    = 32'd0;
        lookup_context_mux = 64'd0;
        for (e = 0; e < N; e = e + 1) begin
            if (find_pick[e]) begin
                find_index_mux = find_index_mux | e[3:0];
            end
            if (refuse_select[e]) begin
                refuse_context_mux = refuse_context_mux | wake_context[e];
                refuse_call_mux    = refuse_call_mux | key[e][51:20];
            end
            if (lookup_select[e]) begin
                lookup_context_mux = lookup_context_mux | wake_context[e];
            end
        end
    end

    reg [N-1:0] put_pick        [0:1];
    reg         hinted_mux      [0:1];
    reg [51:0]  key_mux         [0:1];
    reg [63:0]  context_mux     [0:1];
    reg [13:0]  deadline_mux    [0:1];
    reg         inject_mux      [0:1];
    reg [55:0]  hint_mux        [0:1];
    reg [H-1:0] hint_bucket_mux [0:1];
    integer     t;

    always @* begin
        put_pick[0] = put_pick_a;
        put_pick[1] = put_pick_b;
        for (t = 0; t < 2; t = t + 1) begin
            hinted_mux[t]      = 1'b0;
            key_mux[t]         = 52'd0;
            context_mux[t]     = 64'd0;
            deadline_mux[t]    = 14'd0;
            inject_mux[t]      = 1'b0;
            hint_mux[t]        = 56'd0;
            hint_bucket_mux[t] = {H{1'b0}};
            for (e = 0; e < N; e = e + 1) begin
                if (put_pick[t][e]) begin
                    hinted_mux[t]      = hinted_mux[t] | hinted[e];
                    key_mux[t]         = key_mux[t] | key[e];
                    context_mux[t]     = context_mux[t] | wake_context[e];
                    deadline_mux[t]    = deadline_mux[t] | deadline[e];
                    inject_mux[t]      = inject_mux[t] | inject[e];
                    hint_mux[t]        = hint_mux[t] | hint[e];
                    hint_bucket_mux[t] = hint_bucket_mux[t] | hint_bucket[e];
                end
            end
        end
    end

    assign find_index          = find_index_mux;
    assign find_key            = find_key_staged;
    assign find_bucket_a       = find_bucket_a_staged;
    assign find_bucket_b       = find_bucket_b_staged;
    assign put_valid           = {put_any_b, put_any_a};
    assign put_hinted          = {hinted_mux[1], hinted_mux[0]};
    assign put_bucket          = {put_bucket_b_staged, put_bucket_a_staged};
    assign put_key             = {key_mux[1], key_mux[0]};
    assign put_context         = {context_mux[1], context_mux[0]};
    assign put_deadline        = {deadline_mux[1], deadline_mux[0]};
    assign put_inject          = {inject_mux[1], inject_mux[0]};
    assign put_hint_slot       = {hint_mux[1][1:0], hint_mux[0][1:0]};
    assign put_hint_key        = {hint_mux[1][53:2], hint_mux[0][53:2]};
    assign put_hint_generation = {hint_mux[1][55:54], hint_mux[0][55:54]};
    assign put_hint_bucket     = {hint_bucket_mux[1], hint_bucket_mux[0]};
    assign refuse_valid        = |refuse_request;
    assign refuse_context      = refuse_context_mux;
    assign refuse_call         = refuse_call_mux;
    assign refuse_timeout      = |(refuse_select & expiring);
    assign lookup_context      = lookup_context_mux;

    // Locks held by the list, checked a cycle ahead for the next candidates. A lock is only taken by
    // a find, so the check adds the find granted in this cycle; a lock given up in this cycle keeps a
    // candidate waiting one cycle more.
    reg [N-1:0] find_lock_match;
    reg [N-1:0] mover_next_lock_a;
    reg [N-1:0] mover_next_lock_b;
    reg [N-1:0] mover_lock_a;
    reg [N-1:0] mover_lock_b;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            find_lock_match[e]   = (lock_a[e] && (bucket_a[e] == find_bucket_a_next)) ||
                                   (lock_b[e] && (bucket_b[e] == find_bucket_b_next));
            mover_next_lock_a[e] = lock_a[e] && (bucket_a[e] == mover_next_bucket[H-1:0]);
            mover_next_lock_b[e] = lock_b[e] && (bucket_b[e] == mover_next_bucket[2*H-1:H]);
            mover_lock_a[e]      = lock_a[e] && (bucket_a[e] == mover_bucket[H-1:0]);
            mover_lock_b[e]      = lock_b[e] && (bucket_b[e] == mover_bucket[2*H-1:H]);
        end
    end

    // Entries whose locks stopped the candidate of this cycle
    reg [N-1:0] find_blocker;

    always @(posedge clk) begin
        find_blocker    <= find_lock_match;
        find_locked     <= (|find_lock_match) ||
                           (find_grant && ((find_bucket_a_staged == find_bucket_a_next) || (find_bucket_b_staged == find_bucket_b_next)));
        mover_locked[0] <= (|mover_next_lock_a) || (find_grant && (find_bucket_a_staged == mover_next_bucket[H-1:0]));
        mover_locked[1] <= (|mover_next_lock_b) || (find_grant && (find_bucket_b_staged == mover_next_bucket[2*H-1:H]));
    end

    assign find_next_bucket_a = find_bucket_a_next;
    assign find_next_bucket_b = find_bucket_b_next;
    assign find_next_key      = find_key_next;

    // A hinted put that waits for the stash gives its bucket up when the mover needs it, so the
    // stash and the list can never wait on each other. It also gives it up to a due find
    // candidate, which must learn from its finds whether it is a repeat before it can time out.
    wire         due_candidate = |(find_select & due);
    wire [N-1:0] yield = putting & hinted & {N{stash_full}} &
                         ((mover_lock_a & {N{mover_valid[0]}}) | (mover_lock_b & {N{mover_valid[1]}}) |
                          (find_blocker & {N{due_candidate}}));

    // Entry state
    wire [N-1:0] got_a_next     = got_a | arrive_a;
    wire [N-1:0] got_b_next     = got_b | arrive_b;
    wire [N-1:0] duplicate_next = duplicate | arrive_duplicate;
    wire [N-1:0] free_a_next    = free_a | arrive_free_a;
    wire [N-1:0] free_b_next    = free_b | arrive_free_b;
    wire [N-1:0] cancelled_next = cancelled | cancel;
    wire [N-1:0] decided        = finding & got_a_next & got_b_next;
    wire [N-1:0] find_sent      = find_select & {N{find_grant}};
    wire [N-1:0] put_sent       = (put_select_a & {N{put_grant[0]}}) | (put_select_b & {N{put_grant[1]}});

    always @(posedge clk) begin
        if (reset) begin
            valid         <= {N{1'b0}};
            waiting       <= {N{1'b0}};
            finding       <= {N{1'b0}};
            putting       <= {N{1'b0}};
            refusing      <= {N{1'b0}};
            expiring      <= {N{1'b0}};
            cancelled     <= {N{1'b0}};
            lock_a        <= {N{1'b0}};
            lock_b        <= {N{1'b0}};
            victim_toggle <= 1'b0;
        end else begin
            if (find_grant) begin
                victim_toggle <= !victim_toggle;
            end
            for (e = 0; e < N; e = e + 1) begin
                if (alloc[e]) begin
                    valid[e]     <= 1'b1;
                    waiting[e]   <= !insert_duplicate;
                    refusing[e]  <= insert_duplicate;
                    finding[e]   <= 1'b0;
                    putting[e]   <= 1'b0;
                    expiring[e]  <= 1'b0;
                    cancelled[e] <= 1'b0;
                end

                // Waiting for both buckets to be unlocked
                if (waiting[e]) begin
                    if (find_sent[e]) begin
                        waiting[e]   <= 1'b0;
                        finding[e]   <= 1'b1;
                        cancelled[e] <= cancel[e];
                        lock_a[e]    <= 1'b1;
                        lock_b[e]    <= 1'b1;
                    end else if (cancel[e]) begin
                        valid[e]     <= 1'b0;
                        waiting[e]   <= 1'b0;
                    end
                end

                // Finds outstanding
                if (finding[e]) begin
                    cancelled[e] <= cancelled_next[e];
                    if (decided[e]) begin
                        finding[e] <= 1'b0;
                        if (cancelled_next[e]) begin
                            valid[e]  <= 1'b0;
                            lock_a[e] <= 1'b0;
                            lock_b[e] <= 1'b0;
                        end else if (duplicate_next[e]) begin
                            refusing[e] <= 1'b1;
                            lock_a[e]   <= 1'b0;
                            lock_b[e]   <= 1'b0;
                        end else begin
                            putting[e]  <= 1'b1;
                            lock_a[e]   <= free_a_next[e] || (!free_b_next[e] && !victim_b[e]);
                            lock_b[e]   <= !free_a_next[e] && (free_b_next[e] || victim_b[e]);
                        end
                    end
                end

                // Decided put; one that is due while it waits for the stash times out
                if (putting[e]) begin
                    if (cancel[e] || put_sent[e]) begin
                        valid[e]   <= 1'b0;
                        putting[e] <= 1'b0;
                        lock_a[e]  <= 1'b0;
                        lock_b[e]  <= 1'b0;
                    end else if (due[e] && hinted[e] && stash_full) begin
                        putting[e]  <= 1'b0;
                        expiring[e] <= 1'b1;
                        lock_a[e]   <= 1'b0;
                        lock_b[e]   <= 1'b0;
                    end else if (yield[e]) begin
                        putting[e] <= 1'b0;
                        waiting[e] <= 1'b1;
                        lock_a[e]  <= 1'b0;
                        lock_b[e]  <= 1'b0;
                    end
                end

                // Refused or timed out, until its completion is taken
                if ((refusing[e] || expiring[e]) && (cancel[e] || refuse_sent[e])) begin
                    valid[e]    <= 1'b0;
                    refusing[e] <= 1'b0;
                    expiring[e] <= 1'b0;
                end
            end
        end
    end

    // The entry of the masked insert leaves without a put when a lookup takes it, or when its
    // refusal or timeout is taken. Only one entry can hold the mask at a time.
    reg [N-1:0] leave_unput;

    always @* begin
        for (e = 0; e < N; e = e + 1) begin
            leave_unput[e] = inject[e] && ((waiting[e] && !find_sent[e] && cancel[e]) ||
                                           (finding[e] && decided[e] && cancelled_next[e]) ||
                                           (putting[e] && cancel[e] && !put_sent[e]) ||
                                           ((refusing[e] || expiring[e]) && (cancel[e] || refuse_sent[e])));
        end
    end

    assign inject_left = |leave_unput;

    // Find bookkeeping and the decision, which need no reset because every find sets them
    always @(posedge clk) begin
        for (e = 0; e < N; e = e + 1) begin
            if (find_sent[e]) begin
                got_a[e]     <= 1'b0;
                got_b[e]     <= 1'b0;
                duplicate[e] <= find_duplicate;
                free_a[e]    <= 1'b0;
                free_b[e]    <= 1'b0;
                victim_b[e]  <= victim_toggle;
            end else begin
                got_a[e]     <= got_a_next[e];
                got_b[e]     <= got_b_next[e];
                duplicate[e] <= duplicate_next[e];
                free_a[e]    <= free_a_next[e];
                free_b[e]    <= free_b_next[e];
            end
            if (decided[e]) begin
                put_b[e]  <= !free_a_next[e] && (free_b_next[e] || victim_b[e]);
                hinted[e] <= !free_a_next[e] && !free_b_next[e];
            end
        end
    end

    // Entry data
    always @(posedge clk) begin
        for (e = 0; e < N; e = e + 1) begin
            if (alloc[e]) begin
                key[e]          <= insert_key;
                wake_context[e] <= insert_context;
                deadline[e]     <= insert_deadline;
                inject[e]       <= insert_inject;
                bucket_a[e]     <= insert_bucket_a;
                bucket_b[e]     <= insert_bucket_b;
            end
            if (finding[e] && hint_write[e]) begin
                hint[e]        <= hint_in[e];
                hint_bucket[e] <= hint_bucket_in[e];
            end
        end
    end

    // Due flags. The tick count steps by one, so an entry comes due in the cycle its deadline
    // equals it, and stays due however long it waits. An insert is judged once as it enters: a
    // deadline up to 8,192 ticks behind is due, since none lies more than 8,191 ticks ahead.
    wire [13:0] insert_since = tick_count - insert_deadline;
    wire        insert_due   = !insert_since[13] || (insert_since == 14'h2000);

    always @(posedge clk) begin
        for (e = 0; e < N; e = e + 1) begin
            if (alloc[e]) begin
                due[e] <= insert_due;
            end else if (deadline[e] == tick_count) begin
                due[e] <= 1'b1;
            end
        end
    end

endmodule
