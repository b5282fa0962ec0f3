`include "rct_config.vh"

// Dispatcher of the top level, the one ordering point of the design. In each cycle it decides one
// lookup against the in-flight list and the stash, and sends it to one tile of each table when
// neither holds the key. Inserts and the mover share the four update ports, and a bucket is locked
// from its find to its put. A probe never passes a put of its key or a hinted put whose victim has
// its key, and no put or insert find passes a probe of its bucket, so a tile sees each such pair in
// the order it was decided.
module rct_top_dispatch #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET
) (
    input  wire                                          clk,
    input  wire                                          reset,

    input  wire                                          lookup_valid,
    output wire                                          lookup_ready,
    input  wire [51:0]                                   lookup_key,
    input  wire [29:0]                                   lookup_tag,
    input  wire [(SLOTS_PER_BUCKET == 2 ? 11 : 10)-1:0]  lookup_bucket_a,
    input  wire [(SLOTS_PER_BUCKET == 2 ? 11 : 10)-1:0]  lookup_bucket_b,
    input  wire                                          lookup_taken,
    input  wire [63:0]                                   lookup_taken_context,

    input  wire                                          insert_valid,
    output wire                                          insert_ready,
    output wire [4:0]                                    insert_free_entries,
    input  wire [51:0]                                   insert_key,
    input  wire [63:0]                                   insert_context,
    input  wire [13:0]                                   insert_deadline,
    input  wire                                          insert_inject,
    input  wire [(SLOTS_PER_BUCKET == 2 ? 11 : 10)-1:0]  insert_bucket_a,
    input  wire [(SLOTS_PER_BUCKET == 2 ? 11 : 10)-1:0]  insert_bucket_b,

    input  wire [63:0]                                   seed_a,
    input  wire [63:0]                                   seed_b,
    input  wire [13:0]                                   tick_count,

    output wire [3:0]                                    probe_valid,
    input  wire [3:0]                                    probe_ready,
    output wire [4*(SLOTS_PER_BUCKET == 2 ? 10 : 9)-1:0] probe_bucket,
    output wire [207:0]                                  probe_key,
    output wire [119:0]                                  probe_tag,
    output wire [23:0]                                   probe_id,
    input  wire [3:0]                                    result_valid,
    input  wire [3:0]                                    result_hit,
    input  wire [23:0]                                   result_id,

    output wire [3:0]                                    update_valid,
    input  wire [3:0]                                    update_ready,
    output wire [3:0]                                    update_op,
    output wire [4*(SLOTS_PER_BUCKET == 2 ? 10 : 9)-1:0] update_bucket,
    output wire [207:0]                                  update_key,
    output wire [255:0]                                  update_context,
    output wire [55:0]                                   update_deadline,
    output wire [3:0]                                    update_hint_valid,
    output wire [7:0]                                    update_hint_slot,
    output wire [207:0]                                  update_hint_key,
    output wire [7:0]                                    update_hint_generation,
    output wire [3:0]                                    update_inject,
    output wire [19:0]                                   update_tag,
    output wire [15:0]                                   update_stash,
    input  wire [3:0]                                    reply_valid,
    input  wire [19:0]                                   reply_tag,
    input  wire [7:0]                                    reply_kind,
    input  wire [3:0]                                    reply_duplicate,
    input  wire [3:0]                                    reply_free,
    input  wire [7:0]                                    reply_slot,
    input  wire [207:0]                                  reply_key,
    input  wire [7:0]                                    reply_generation,
    input  wire [255:0]                                  reply_context,

    input  wire                                          old_deadline_valid,
    input  wire [3:0]                                    old_deadline_stash,
    input  wire [13:0]                                   old_deadline,

    input  wire                                          config_reply_valid,
    output wire                                          config_reply_ready,
    input  wire [127:0]                                  config_reply_data,

    output wire                                          top_completion_valid,
    input  wire                                          top_completion_ready,
    output wire [127:0]                                  top_completion_data,

    output reg                                           event_duplicate,
    output reg                                           event_move,
    output wire                                          inject_left,
    output reg  [1:0]                                    retired
);

    localparam H  = (SLOTS_PER_BUCKET == 2) ? 11 : 10;
    localparam LB = H - 1;
    localparam PW = 88 + LB;
    localparam UW = 198 + LB;

    localparam [4:0] TAG_NONE = 5'd31;

    integer t;

    // Reply input registers
    reg [3:0]   reply_valid_r;
    reg [19:0]  reply_tag_r;
    reg [7:0]   reply_kind_r;
    reg [3:0]   reply_duplicate_r;
    reg [3:0]   reply_free_r;
    reg [7:0]   reply_slot_r;
    reg [207:0] reply_key_r;
    reg [7:0]   reply_generation_r;
    reg [255:0] reply_context_r;

    always @(posedge clk) begin
        if (reset) begin
            reply_valid_r <= 4'd0;
        end else begin
            reply_valid_r <= reply_valid;
        end
        reply_tag_r        <= reply_tag;
        reply_kind_r       <= reply_kind;
        reply_duplicate_r  <= reply_duplicate;
        reply_free_r       <= reply_free;
        reply_slot_r       <= reply_slot;
        reply_key_r        <= reply_key;
        reply_generation_r <= reply_generation;
        reply_context_r    <= reply_context;
    end

    // Bucket of each reply's victim in the other table, for the stash entry it may move into
    wire [4*H-1:0]      reply_other_bucket;

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : victim
            rct_top_hash #(.SLOTS_PER_BUCKET(SLOTS_PER_BUCKET)) u_hash (
                .key    (reply_key_r[52*g +: 52]),
                .seed   (g < 2 ? seed_b : seed_a),
                .bucket (reply_other_bucket[H*g +: H])
            );
        end
    endgenerate

    // Units
    wire                list_insert_room;
    wire                list_lookup_hit;
    wire [63:0]         list_lookup_context;
    wire                list_find_valid;
    wire                list_find_locked;
    wire [3:0]          list_find_index;
    wire [51:0]         list_find_key;
    wire [H-1:0]        list_find_bucket_a;
    wire [H-1:0]        list_find_bucket_b;
    wire [1:0]          list_put_valid;
    wire [1:0]          list_put_hinted;
    wire [2*H-1:0]      list_put_bucket;
    wire [103:0]        list_put_key;
    wire [127:0]        list_put_context;
    wire [27:0]         list_put_deadline;
    wire [1:0]          list_put_inject;
    wire [3:0]          list_put_hint_slot;
    wire [103:0]        list_put_hint_key;
    wire [3:0]          list_put_hint_generation;
    wire [2*H-1:0]      list_put_hint_bucket;
    wire [1:0]          list_mover_locked;
    wire [H-1:0]        list_find_next_bucket_a;
    wire [H-1:0]        list_find_next_bucket_b;
    wire [51:0]         list_find_next_key;
    wire                list_refuse_valid;
    wire [63:0]         list_refuse_context;
    wire [31:0]         list_refuse_call;
    wire                list_refuse_timeout;

    wire                stash_lookup_hit;
    wire                stash_duplicate;
    wire                stash_query_pending;
    wire                stash_query_locked_a;
    wire                stash_query_locked_b;
    wire                stash_full;
    wire [3:0]          stash_free_index;
    wire [1:0]          stash_find_valid;
    wire [1:0]          stash_find_locked;
    wire [2*H-1:0]      stash_find_bucket;
    wire [2*H-1:0]      stash_find_next_bucket;
    wire [7:0]          stash_find_index;
    wire [1:0]          stash_put_valid;
    wire [1:0]          stash_put_hinted;
    wire [2*H-1:0]      stash_put_bucket;
    wire [103:0]        stash_put_key;
    wire [127:0]        stash_put_context;
    wire [27:0]         stash_put_deadline;
    wire [3:0]          stash_put_hint_slot;
    wire [103:0]        stash_put_hint_key;
    wire [3:0]          stash_put_hint_generation;
    wire [7:0]          stash_put_index;
    wire                stash_completion_valid;
    wire [127:0]        stash_completion_data;
    wire                stash_completion_retire;

    wire                join_id_free;
    wire [5:0]          join_next_id;
    wire                join_request;
    wire [127:0]        join_data;
    wire                join_grant;

    wire                completion_lookup_room;
    wire                completion_other_grant;

    // Channel state, for room and for the order between probes and puts of one bucket
    wire [3:0]          probe_room;
    wire [3:0]          probe_skid_valid;
    wire [PW-1:0] probe_main [0:3];
    wire [PW-1:0] probe_skid [0:3];
    wire [3:0]          update_room;
    wire [3:0]          update_skid_valid;
    wire [UW-1:0] update_main [0:3];
    wire [UW-1:0] update_skid [0:3];

    // Lookup decision
    wire [1:0]    lookup_tile_a  = {1'b0, lookup_bucket_a[H-1]};
    wire [1:0]    lookup_tile_b  = {1'b1, lookup_bucket_b[H-1]};
    wire [LB-1:0] lookup_local_a = lookup_bucket_a[LB-1:0];
    wire [LB-1:0] lookup_local_b = lookup_bucket_b[LB-1:0];

    // A lookup waits behind a put of its own key, and behind a hinted put whose victim has its key.
    // That victim is in the stash only for the first lookup, which marks its entry. A later lookup
    // goes to the tables, and must not take the victim from its slot before the put has swapped it
    // out. The second hold is its own term of lookup_ready, so that its compare runs beside the
    // first rather than in series. A put that the tile takes in this cycle reaches it ahead of the
    // probe. The tile's ready comes from a partition port, so it is applied last.
    reg [3:0] put_waiting;
    reg [3:0] hint_waiting;

    always @* begin
        for (t = 0; t < 4; t = t + 1) begin
            put_waiting[t]  = (update_valid[t] && update_main[t][0] && (update_main[t][LB+52:LB+1] == lookup_key) &&
                               !update_ready[t]) ||
                              (update_skid_valid[t] && update_skid[t][0] && (update_skid[t][LB+52:LB+1] == lookup_key));
            hint_waiting[t] = (update_valid[t] && update_main[t][0] && update_main[t][LB+131] &&
                               (update_main[t][LB+185:LB+134] == lookup_key) && !update_ready[t]) ||
                              (update_skid_valid[t] && update_skid[t][0] && update_skid[t][LB+131] &&
                               (update_skid[t][LB+185:LB+134] == lookup_key));
        end
    end

    // Ready outputs stay low in reset and rise in the cycle after it
    reg accepting;

    always @(posedge clk) begin
        accepting <= !reset;
    end

    assign lookup_ready = accepting && join_id_free && completion_lookup_room &&
                          probe_room[lookup_tile_a] && probe_room[lookup_tile_b] &&
                          !put_waiting[lookup_tile_a] && !put_waiting[lookup_tile_b] &&
                          !hint_waiting[lookup_tile_a] && !hint_waiting[lookup_tile_b];

    // A lookup that took an insert in the shell is compared with nothing and completes through the
    // hold register like a match from the list. Its insert was never counted live, so it is not
    // retired. Any other lookup takes an insert of its key from the list before it looks at the
    // stash, because a pending stash entry of the key may hold a victim that has already left while
    // a newer insert of the key waits in the list behind that entry.
    wire lookup_accept   = lookup_valid && lookup_ready;
    wire lookup_compare  = lookup_accept && !lookup_taken;
    wire list_take       = lookup_compare;
    wire list_hold       = list_take && list_lookup_hit;
    wire stash_compare   = lookup_compare && !list_lookup_hit;
    wire hold_load       = list_hold || (lookup_accept && lookup_taken);
    wire lookup_to_tiles = stash_compare && !stash_lookup_hit;

    wire [63:0]  hold_context = lookup_taken ? lookup_taken_context : list_lookup_context;
    wire [127:0] hold_data    = {lookup_tag, 2'd0, lookup_key[51:20], hold_context};

    // Insert acceptance
    assign insert_ready = accepting && list_insert_room;

    wire insert_accept = insert_valid && insert_ready;

    // A put must not pass a probe of its bucket that is already in the tile's channel or is
    // being decided in this cycle, and neither must an insert's find, which would see an entry that
    // an older lookup of its key is about to take and refuse the insert. Index 0 is the update to
    // table A, 1 the update to table B.
    wire [1:0]    ip_tile_a  = {1'b0, list_put_bucket[H-1]};
    wire [1:0]    ip_tile_b  = {1'b1, list_put_bucket[2*H-1]};
    wire [LB-1:0] ip_local_a = list_put_bucket[LB-1:0];
    wire [LB-1:0] ip_local_b = list_put_bucket[H+LB-1:H];
    wire [1:0]    mp_tile_a  = {1'b0, stash_put_bucket[H-1]};
    wire [1:0]    mp_tile_b  = {1'b1, stash_put_bucket[2*H-1]};
    wire [LB-1:0] mp_local_a = stash_put_bucket[LB-1:0];
    wire [LB-1:0] mp_local_b = stash_put_bucket[H+LB-1:H];

    wire [1:0]    if_tile_a  = {1'b0, list_find_bucket_a[H-1]};
    wire [1:0]    if_tile_b  = {1'b1, list_find_bucket_b[H-1]};
    wire [LB-1:0] if_local_a = list_find_bucket_a[LB-1:0];
    wire [LB-1:0] if_local_b = list_find_bucket_b[LB-1:0];

    reg [3:0] probe_waiting_if_a;
    reg [3:0] probe_waiting_if_b;
    reg [3:0] probe_waiting_ip_a;
    reg [3:0] probe_waiting_ip_b;
    reg [3:0] probe_waiting_mp_a;
    reg [3:0] probe_waiting_mp_b;
    reg [3:0] probe_at_a;
    reg [3:0] probe_at_b;

    always @* begin
        for (t = 0; t < 4; t = t + 1) begin
            probe_at_a[t] = lookup_accept && (lookup_tile_a == t[1:0]);
            probe_at_b[t] = lookup_accept && (lookup_tile_b == t[1:0]);
            probe_waiting_if_a[t] = (probe_valid[t] && (probe_main[t][LB-1:0] == if_local_a)) ||
                                    (probe_skid_valid[t] && (probe_skid[t][LB-1:0] == if_local_a)) ||
                                    (probe_at_a[t] && (lookup_local_a == if_local_a));
            probe_waiting_if_b[t] = (probe_valid[t] && (probe_main[t][LB-1:0] == if_local_b)) ||
                                    (probe_skid_valid[t] && (probe_skid[t][LB-1:0] == if_local_b)) ||
                                    (probe_at_b[t] && (lookup_local_b == if_local_b));
            probe_waiting_ip_a[t] = (probe_valid[t] && (probe_main[t][LB-1:0] == ip_local_a)) ||
                                    (probe_skid_valid[t] && (probe_skid[t][LB-1:0] == ip_local_a)) ||
                                    (probe_at_a[t] && (lookup_local_a == ip_local_a));
            probe_waiting_ip_b[t] = (probe_valid[t] && (probe_main[t][LB-1:0] == ip_local_b)) ||
                                    (probe_skid_valid[t] && (probe_skid[t][LB-1:0] == ip_local_b)) ||
                                    (probe_at_b[t] && (lookup_local_b == ip_local_b));
            probe_waiting_mp_a[t] = (probe_valid[t] && (probe_main[t][LB-1:0] == mp_local_a)) ||
                                    (probe_skid_valid[t] && (probe_skid[t][LB-1:0] == mp_local_a)) ||
                                    (probe_at_a[t] && (lookup_local_a == mp_local_a));
            probe_waiting_mp_b[t] = (probe_valid[t] && (probe_main[t][LB-1:0] == mp_local_b)) ||
                                    (probe_skid_valid[t] && (probe_skid[t][LB-1:0] == mp_local_b)) ||
                                    (probe_at_b[t] && (lookup_local_b == mp_local_b));
        end
    end

    // Update requests
    wire [1:0] mf_tile_a = {1'b0, stash_find_bucket[H-1]};
    wire [1:0] mf_tile_b = {1'b1, stash_find_bucket[2*H-1]};

    wire request_if   = list_find_valid && !list_find_locked && !stash_query_locked_a && !stash_query_locked_b &&
                        !stash_query_pending && !probe_waiting_if_a[if_tile_a] && !probe_waiting_if_b[if_tile_b] &&
                        !(stash_find_valid[0] && (stash_find_bucket[H-1:0] == list_find_bucket_a)) &&
                        !(stash_find_valid[1] && (stash_find_bucket[2*H-1:H] == list_find_bucket_b));
    wire request_ip_a = list_put_valid[0] && !probe_waiting_ip_a[ip_tile_a];
    wire request_ip_b = list_put_valid[1] && !probe_waiting_ip_b[ip_tile_b];
    wire request_mp_a = stash_put_valid[0] && !probe_waiting_mp_a[mp_tile_a];
    wire request_mp_b = stash_put_valid[1] && !probe_waiting_mp_b[mp_tile_b];
    wire request_mf_a = stash_find_valid[0] && !stash_find_locked[0] && !list_mover_locked[0];
    wire request_mf_b = stash_find_valid[1] && !stash_find_locked[1] && !list_mover_locked[1];

    // Port grants, one load a tile, decided for all tiles at once. The mover's finds go first, then
    // its puts, then the insert's puts. The insert's finds need two tiles at once, so they go last,
    // but first of all in the cycle after they were held back for ports. One new stash entry can be
    // given out a cycle, so only one of the two insert puts may carry a hint.
    wire [3:0] tile_if   = (4'b0001 << if_tile_a) | (4'b0001 << if_tile_b);
    wire [3:0] tile_ip_a = 4'b0001 << ip_tile_a;
    wire [3:0] tile_ip_b = 4'b0001 << ip_tile_b;
    wire [3:0] tile_mp_a = 4'b0001 << mp_tile_a;
    wire [3:0] tile_mp_b = 4'b0001 << mp_tile_b;
    wire [3:0] tile_mf_a = 4'b0001 << mf_tile_a;
    wire [3:0] tile_mf_b = 4'b0001 << mf_tile_b;
    wire       hint_clash = list_put_hinted[0] && list_put_hinted[1];

    reg        insert_first;
    reg        phase;

    wire [3:0] want_if   = (request_if && ((tile_if & ~update_room) == 4'd0)) ? tile_if : 4'd0;
    wire [3:0] want_mf_a = request_mf_a ? tile_mf_a & update_room : 4'd0;
    wire [3:0] want_mf_b = request_mf_b ? tile_mf_b & update_room : 4'd0;
    wire [3:0] want_mp_a = request_mp_a ? tile_mp_a & update_room : 4'd0;
    wire [3:0] want_mp_b = request_mp_b ? tile_mp_b & update_room : 4'd0;
    wire [3:0] want_ip_a = request_ip_a ? tile_ip_a & update_room : 4'd0;
    wire [3:0] want_ip_b = request_ip_b ? tile_ip_b & update_room : 4'd0;
    // The insert's finds hold their tiles in a first cycle before their lock check is known, which
    // keeps that check off the paths of the other grants
    wire [3:0] first     = (insert_first && list_find_valid && ((tile_if & ~update_room) == 4'd0)) ? tile_if : 4'd0;

    wire       grant_mf_a = (want_mf_a & ~first) != 4'd0;
    wire       grant_mf_b = (want_mf_b & ~first) != 4'd0;
    wire       grant_mp_a = (want_mp_a & ~(first | want_mf_a)) != 4'd0;
    wire       grant_mp_b = (want_mp_b & ~(first | want_mf_b)) != 4'd0;
    wire       grant_ip_a = (want_ip_a & ~(first | want_mf_a | want_mp_a)) != 4'd0;
    wire       grant_ip_b = ((want_ip_b & ~(first | want_mf_b | want_mp_b)) != 4'd0) && !(grant_ip_a && hint_clash);
    wire       grant_if   = (want_if != 4'd0) &&
                            (insert_first || ((want_if & (want_mf_a | want_mf_b | want_mp_a | want_mp_b | want_ip_a | want_ip_b)) == 4'd0));

    always @(posedge clk) begin
        if (reset) begin
            insert_first <= 1'b0;
            phase        <= 1'b0;
        end else begin
            phase        <= !phase;
            insert_first <= request_if && !grant_if;
        end
    end

    // Update words: {stash, tag, inject, hint generation, hint key, hint slot, hint valid, deadline,
    // context, key, local bucket, op}
    wire [4:0] ip_tag_a = list_put_hinted[0] ? {1'b1, stash_free_index} : TAG_NONE;
    wire [4:0] ip_tag_b = list_put_hinted[1] ? {1'b1, stash_free_index} : TAG_NONE;
    wire [4:0] mp_tag_a = stash_put_hinted[0] ? {1'b1, stash_put_index[3:0]} : TAG_NONE;
    wire [4:0] mp_tag_b = stash_put_hinted[1] ? {1'b1, stash_put_index[7:4]} : TAG_NONE;

    wire [UW-1:0] word_if_a = {4'd0, 1'b0, list_find_index, 136'd0, list_find_key, list_find_bucket_a[LB-1:0], 1'b0};
    wire [UW-1:0] word_if_b = {4'd0, 1'b0, list_find_index, 136'd0, list_find_key, list_find_bucket_b[LB-1:0], 1'b0};
    wire [UW-1:0] word_mf_a = {4'd0, 1'b1, stash_find_index[3:0], 136'd0, 52'd0, stash_find_bucket[LB-1:0], 1'b0};
    wire [UW-1:0] word_mf_b = {4'd0, 1'b1, stash_find_index[7:4], 136'd0, 52'd0, stash_find_bucket[H+LB-1:H], 1'b0};
    wire [UW-1:0] word_ip_a = {stash_free_index, ip_tag_a, list_put_inject[0], list_put_hint_generation[1:0],
                               list_put_hint_key[51:0], list_put_hint_slot[1:0], list_put_hinted[0],
                               list_put_deadline[13:0], list_put_context[63:0], list_put_key[51:0], ip_local_a, 1'b1};
    wire [UW-1:0] word_ip_b = {stash_free_index, ip_tag_b, list_put_inject[1], list_put_hint_generation[3:2],
                               list_put_hint_key[103:52], list_put_hint_slot[3:2], list_put_hinted[1],
                               list_put_deadline[27:14], list_put_context[127:64], list_put_key[103:52], ip_local_b, 1'b1};
    wire [UW-1:0] word_mp_a = {stash_put_index[3:0], mp_tag_a, 1'b0, stash_put_hint_generation[1:0],
                               stash_put_hint_key[51:0], stash_put_hint_slot[1:0], stash_put_hinted[0],
                               stash_put_deadline[13:0], stash_put_context[63:0], stash_put_key[51:0], mp_local_a, 1'b1};
    wire [UW-1:0] word_mp_b = {stash_put_index[7:4], mp_tag_b, 1'b0, stash_put_hint_generation[3:2],
                               stash_put_hint_key[103:52], stash_put_hint_slot[3:2], stash_put_hinted[1],
                               stash_put_deadline[27:14], stash_put_context[127:64], stash_put_key[103:52], mp_local_b, 1'b1};

    reg [3:0]    update_load;
    reg [UW-1:0] update_word [0:3];

    always @* begin
        for (t = 0; t < 4; t = t + 1) begin
            update_load[t] = (grant_if && ((if_tile_a == t[1:0]) || (if_tile_b == t[1:0]))) ||
                             (grant_ip_a && (ip_tile_a == t[1:0])) || (grant_ip_b && (ip_tile_b == t[1:0])) ||
                             (grant_mp_a && (mp_tile_a == t[1:0])) || (grant_mp_b && (mp_tile_b == t[1:0])) ||
                             (grant_mf_a && (mf_tile_a == t[1:0])) || (grant_mf_b && (mf_tile_b == t[1:0]));
            update_word[t] = ({UW{grant_if && (if_tile_a == t[1:0])}} & word_if_a)
                           | ({UW{grant_if && (if_tile_b == t[1:0])}} & word_if_b)
                           | ({UW{grant_ip_a && (ip_tile_a == t[1:0])}} & word_ip_a)
                           | ({UW{grant_ip_b && (ip_tile_b == t[1:0])}} & word_ip_b)
                           | ({UW{grant_mp_a && (mp_tile_a == t[1:0])}} & word_mp_a)
                           | ({UW{grant_mp_b && (mp_tile_b == t[1:0])}} & word_mp_b)
                           | ({UW{grant_mf_a && (mf_tile_a == t[1:0])}} & word_mf_a)
                           | ({UW{grant_mf_b && (mf_tile_b == t[1:0])}} & word_mf_b);
        end
    end

    // Tile channels
    generate
        for (g = 0; g < 4; g = g + 1) begin : tile
            wire [LB-1:0] probe_local  = g[1] ? lookup_local_b : lookup_local_a;
            wire [1:0]    probe_target = g[1] ? lookup_tile_b : lookup_tile_a;
            wire          probe_write  = lookup_accept && (probe_target == g[1:0]);
            wire          probe_load   = lookup_to_tiles && (probe_target == g[1:0]);

            rct_top_dispatch_channel #(.WIDTH(PW)) u_probe (
                .clk        (clk),
                .reset      (reset),
                .write      (probe_write),
                .load       (probe_load),
                .load_data  ({join_next_id, lookup_tag, lookup_key, probe_local}),
                .room       (probe_room[g]),
                .main_valid (probe_valid[g]),
                .main_data  (probe_main[g]),
                .skid_valid (probe_skid_valid[g]),
                .skid_data  (probe_skid[g]),
                .ready      (probe_ready[g])
            );

            rct_top_dispatch_channel #(.WIDTH(UW)) u_update (
                .clk        (clk),
                .reset      (reset),
                .write      (update_load[g]),
                .load       (update_load[g]),
                .load_data  (update_word[g]),
                .room       (update_room[g]),
                .main_valid (update_valid[g]),
                .main_data  (update_main[g]),
                .skid_valid (update_skid_valid[g]),
                .skid_data  (update_skid[g]),
                .ready      (update_ready[g])
            );

            assign probe_bucket[LB*g +: LB]      = probe_main[g][LB-1:0];
            assign probe_key[52*g +: 52]         = probe_main[g][LB+51:LB];
            assign probe_tag[30*g +: 30]         = probe_main[g][LB+81:LB+52];
            assign probe_id[6*g +: 6]            = probe_main[g][LB+87:LB+82];

            assign update_op[g]                  = update_main[g][0];
            assign update_bucket[LB*g +: LB]     = update_main[g][LB:1];
            assign update_key[52*g +: 52]        = update_main[g][LB+52:LB+1];
            assign update_context[64*g +: 64]    = update_main[g][LB+116:LB+53];
            assign update_deadline[14*g +: 14]   = update_main[g][LB+130:LB+117];
            assign update_hint_valid[g]          = update_main[g][LB+131];
            assign update_hint_slot[2*g +: 2]    = update_main[g][LB+133:LB+132];
            assign update_hint_key[52*g +: 52]   = update_main[g][LB+185:LB+134];
            assign update_hint_generation[2*g +: 2] = update_main[g][LB+187:LB+186];
            assign update_inject[g]              = update_main[g][LB+188];
            assign update_tag[5*g +: 5]          = update_main[g][LB+193:LB+189];
            assign update_stash[4*g +: 4]        = update_main[g][LB+197:LB+194];
        end
    endgenerate

    // Other completions: stash, the list's refused duplicates and timeouts, configuration replies,
    // in that order
    wire stash_take  = completion_other_grant && stash_completion_valid;
    wire refuse_take = completion_other_grant && !stash_completion_valid && list_refuse_valid;

    assign config_reply_ready = accepting && completion_other_grant && !stash_completion_valid && !list_refuse_valid;

    wire other_request = stash_completion_valid || list_refuse_valid || config_reply_valid;

    wire [127:0] other_data = stash_completion_valid ? stash_completion_data :
                              list_refuse_valid      ? {30'd0, list_refuse_timeout ? 2'd1 : 2'd2, list_refuse_call,
                                                        list_refuse_context} :
                                                       config_reply_data;

    // Stash entry for the victim of a hinted insert put
    wire allocate       = (grant_ip_a && list_put_hinted[0]) || (grant_ip_b && list_put_hinted[1]);
    wire allocate_table = !(grant_ip_a && list_put_hinted[0]);

    // Units
    rct_top_dispatch_list #(.H(H)) u_list (
        .clk                 (clk),
        .reset               (reset),
        .tick_count          (tick_count),
        .insert_accept       (insert_accept),
        .insert_room         (list_insert_room),
        .free_entries        (insert_free_entries),
        .insert_key          (insert_key),
        .insert_context      (insert_context),
        .insert_deadline     (insert_deadline),
        .insert_inject       (insert_inject),
        .insert_bucket_a     (insert_bucket_a),
        .insert_bucket_b     (insert_bucket_b),
        .phase               (phase),
        .lookup_key          (lookup_key),
        .lookup_take         (list_take),
        .lookup_hit          (list_lookup_hit),
        .lookup_context      (list_lookup_context),
        .find_valid          (list_find_valid),
        .find_locked         (list_find_locked),
        .find_index          (list_find_index),
        .find_key            (list_find_key),
        .find_bucket_a       (list_find_bucket_a),
        .find_bucket_b       (list_find_bucket_b),
        .find_grant          (grant_if),
        .find_duplicate      (stash_duplicate),
        .put_valid           (list_put_valid),
        .put_hinted          (list_put_hinted),
        .put_bucket          (list_put_bucket),
        .put_key             (list_put_key),
        .put_context         (list_put_context),
        .put_deadline        (list_put_deadline),
        .put_inject          (list_put_inject),
        .put_hint_slot       (list_put_hint_slot),
        .put_hint_key        (list_put_hint_key),
        .put_hint_generation (list_put_hint_generation),
        .put_hint_bucket     (list_put_hint_bucket),
        .put_grant           ({grant_ip_b, grant_ip_a}),
        .stash_full          (stash_full),
        .mover_valid         (stash_find_valid),
        .mover_bucket        (stash_find_bucket),
        .mover_next_bucket   (stash_find_next_bucket),
        .mover_locked        (list_mover_locked),
        .find_next_bucket_a  (list_find_next_bucket_a),
        .find_next_bucket_b  (list_find_next_bucket_b),
        .find_next_key       (list_find_next_key),
        .refuse_valid        (list_refuse_valid),
        .refuse_context      (list_refuse_context),
        .refuse_call         (list_refuse_call),
        .refuse_timeout      (list_refuse_timeout),
        .refuse_take         (refuse_take),
        .inject_left         (inject_left),
        .reply_valid         (reply_valid_r),
        .reply_tag           (reply_tag_r),
        .reply_kind          (reply_kind_r),
        .reply_duplicate     (reply_duplicate_r),
        .reply_free          (reply_free_r),
        .reply_slot          (reply_slot_r),
        .reply_key           (reply_key_r),
        .reply_generation    (reply_generation_r),
        .reply_other_bucket  (reply_other_bucket)
    );

    rct_top_dispatch_stash #(.H(H)) u_stash (
        .clk                 (clk),
        .reset               (reset),
        .tick_count          (tick_count),
        .phase               (phase),
        .lookup_key          (lookup_key),
        .lookup_tag          (lookup_tag),
        .lookup_accept       (stash_compare),
        .lookup_hit          (stash_lookup_hit),
        .duplicate_key       (list_find_key),
        .duplicate           (stash_duplicate),
        .query_next_key      (list_find_next_key),
        .query_pending       (stash_query_pending),
        .query_next_bucket_a (list_find_next_bucket_a),
        .query_next_bucket_b (list_find_next_bucket_b),
        .query_locked_a      (stash_query_locked_a),
        .query_locked_b      (stash_query_locked_b),
        .full                (stash_full),
        .free_index          (stash_free_index),
        .allocate            (allocate),
        .allocate_table      (allocate_table),
        .allocate_key        (allocate_table ? list_put_hint_key[103:52] : list_put_hint_key[51:0]),
        .allocate_bucket     (allocate_table ? list_put_hint_bucket[2*H-1:H] : list_put_hint_bucket[H-1:0]),
        .find_valid          (stash_find_valid),
        .find_locked         (stash_find_locked),
        .find_bucket         (stash_find_bucket),
        .find_next_bucket    (stash_find_next_bucket),
        .find_index          (stash_find_index),
        .find_grant          ({grant_mf_b, grant_mf_a}),
        .put_valid           (stash_put_valid),
        .put_hinted          (stash_put_hinted),
        .put_bucket          (stash_put_bucket),
        .put_key             (stash_put_key),
        .put_context         (stash_put_context),
        .put_deadline        (stash_put_deadline),
        .put_hint_slot       (stash_put_hint_slot),
        .put_hint_key        (stash_put_hint_key),
        .put_hint_generation (stash_put_hint_generation),
        .put_index           (stash_put_index),
        .put_grant           ({grant_mp_b, grant_mp_a}),
        .completion_valid    (stash_completion_valid),
        .completion_data     (stash_completion_data),
        .completion_retire   (stash_completion_retire),
        .completion_take     (stash_take),
        .reply_valid         (reply_valid_r),
        .reply_tag           (reply_tag_r),
        .reply_kind          (reply_kind_r),
        .reply_free          (reply_free_r),
        .reply_slot          (reply_slot_r),
        .reply_key           (reply_key_r),
        .reply_generation    (reply_generation_r),
        .reply_other_bucket  (reply_other_bucket),
        .reply_context       (reply_context_r),
        .old_deadline_valid  (old_deadline_valid),
        .old_deadline_stash  (old_deadline_stash),
        .old_deadline        (old_deadline)
    );

    rct_top_dispatch_join u_join (
        .clk          (clk),
        .reset        (reset),
        .id_free      (join_id_free),
        .next_id      (join_next_id),
        .accept       (lookup_accept),
        .dispatch     (lookup_to_tiles),
        .key          (lookup_key),
        .tag          (lookup_tag),
        .result_valid (result_valid),
        .result_hit   (result_hit),
        .result_id    (result_id),
        .request      (join_request),
        .data         (join_data),
        .grant        (join_grant)
    );

    rct_top_dispatch_completion u_completion (
        .clk          (clk),
        .reset        (reset),
        .hold_load    (hold_load),
        .hold_data    (hold_data),
        .lookup_room  (completion_lookup_room),
        .other_request (other_request),
        .other_data   (other_data),
        .other_grant  (completion_other_grant),
        .join_request (join_request),
        .join_data    (join_data),
        .join_grant   (join_grant),
        .out_valid    (top_completion_valid),
        .out_data     (top_completion_data),
        .out_ready    (top_completion_ready)
    );

    // Events. Up to four swapped replies can arrive in one cycle, so they are counted out one a
    // cycle; a backlog of 255 would need more than one move a cycle for hundreds of cycles.
    reg  [7:0] move_backlog;
    wire [2:0] swapped_now = {2'd0, reply_valid_r[0] && (reply_kind_r[1:0] == 2'd2)}
                           + {2'd0, reply_valid_r[1] && (reply_kind_r[3:2] == 2'd2)}
                           + {2'd0, reply_valid_r[2] && (reply_kind_r[5:4] == 2'd2)}
                           + {2'd0, reply_valid_r[3] && (reply_kind_r[7:6] == 2'd2)};
    wire [7:0] move_pending = move_backlog + {5'd0, swapped_now};

    always @(posedge clk) begin
        if (reset) begin
            event_duplicate <= 1'b0;
            event_move      <= 1'b0;
            retired         <= 2'd0;
            move_backlog    <= 8'd0;
        end else begin
            event_duplicate <= refuse_take && !list_refuse_timeout;
            event_move      <= move_pending != 8'd0;
            retired         <= {1'b0, list_hold} + {1'b0, (stash_take && stash_completion_retire) || refuse_take};
            move_backlog    <= move_pending - {7'd0, move_pending != 8'd0};
        end
    end

endmodule
