// Queues and scheduler of a bank. Probes, updates and expiries wait in their own queues and each
// entry is marked after the older entries of the other queues on the same bucket, so a bucket's
// operations issue in arrival order (update, then expiry, then probe within one cycle). Among the
// heads that are free to go, a probe issues first and updates and expiries take turns.
module rct_tile_schedule #(
    parameter SLOTS_PER_BUCKET = 4,
    parameter SLOT_BITS = (SLOTS_PER_BUCKET == 4) ? 2 : 1,
    parameter BUCKET_BITS = (SLOTS_PER_BUCKET == 4) ? 8 : 9,
    parameter PROBE_DEPTH = 6,
    parameter UPDATE_DEPTH = 4,
    parameter EXPIRE_DEPTH = 4
) (
    input  wire                             clk,
    input  wire                             reset,

    // Arrivals from the tile's input registers
    input  wire                             probe_valid,
    input  wire [BUCKET_BITS-1:0]           probe_bucket,
    input  wire [51:0]                      probe_key,
    input  wire [29:0]                      probe_tag,
    input  wire [5:0]                       probe_id,

    input  wire                             update_valid,
    input  wire                             update_op,
    input  wire [BUCKET_BITS-1:0]           update_bucket,
    input  wire [51:0]                      update_key,
    input  wire [63:0]                      update_context,
    input  wire [13:0]                      update_deadline,
    input  wire                             update_hint_valid,
    input  wire [SLOT_BITS-1:0]             update_hint_slot,
    input  wire [51:0]                      update_hint_key,
    input  wire [1:0]                       update_hint_generation,
    input  wire                             update_inject,
    input  wire [4:0]                       update_tag,
    input  wire [3:0]                       update_stash,

    input  wire                             expire_valid,
    input  wire [BUCKET_BITS-1:0]           expire_bucket,
    input  wire [SLOT_BITS-1:0]             expire_slot,
    input  wire [1:0]                       expire_generation,

    // Bank and output state
    input  wire                             busy,
    input  wire                             result_space,
    input  wire                             completion_space,
    input  wire                             reply_space,
    input  wire                             arm_space,

    // SRAM read, and the operation that it serves
    output wire                             read,
    output wire                             read_context,
    output wire                             issue,
    output wire [1:0]                       issue_kind,
    output wire [BUCKET_BITS-1:0]           issue_bucket,
    output wire [51:0]                      issue_key,
    output wire [51:0]                      issue_entry_key,
    output wire [29:0]                      issue_probe_tag,
    output wire [5:0]                       issue_probe_id,
    output wire [63:0]                      issue_context,
    output wire [13:0]                      issue_deadline,
    output wire                             issue_hint_valid,
    output wire [SLOT_BITS-1:0]             issue_slot,
    output wire [1:0]                       issue_generation,
    output wire                             issue_inject,
    output wire [4:0]                       issue_update_tag,
    output wire [3:0]                       issue_stash,

    output wire [$clog2(PROBE_DEPTH+1)-1:0]  probe_count,
    output wire [$clog2(UPDATE_DEPTH+1)-1:0] update_count,
    output wire [$clog2(EXPIRE_DEPTH+1)-1:0] expire_count
);

    localparam PROBE_WIDTH  = BUCKET_BITS + 88;
    localparam UPDATE_WIDTH = BUCKET_BITS + SLOT_BITS + 196;
    localparam EXPIRE_WIDTH = BUCKET_BITS + SLOT_BITS + 2;

    localparam [1:0] KIND_PROBE  = 2'd0;
    localparam [1:0] KIND_FIND   = 2'd1;
    localparam [1:0] KIND_PUT    = 2'd2;
    localparam [1:0] KIND_EXPIRY = 2'd3;

    // Queue state
    wire [PROBE_DEPTH-1:0]              probe_entry_valid;
    wire [PROBE_DEPTH*PROBE_WIDTH-1:0]  probe_entry_data;
    wire                                probe_head_valid;
    wire [PROBE_WIDTH-1:0]              probe_head_data;
    wire                                probe_head_free;

    wire [UPDATE_DEPTH-1:0]             update_entry_valid;
    wire [UPDATE_DEPTH*UPDATE_WIDTH-1:0] update_entry_data;
    wire [UPDATE_DEPTH-1:0]             update_tail;
    wire                                update_head_valid;
    wire [UPDATE_WIDTH-1:0]             update_head_data;
    wire                                update_head_free;

    wire [EXPIRE_DEPTH-1:0]             expire_entry_valid;
    wire [EXPIRE_DEPTH*EXPIRE_WIDTH-1:0] expire_entry_data;
    wire [EXPIRE_DEPTH-1:0]             expire_tail;
    wire                                expire_head_valid;
    wire [EXPIRE_WIDTH-1:0]             expire_head_data;
    wire                                expire_head_free;

    // Same-bucket matches against queued entries
    reg [PROBE_DEPTH-1:0]  probe_entry_match_update;
    reg [PROBE_DEPTH-1:0]  probe_entry_match_expire;
    reg [UPDATE_DEPTH-1:0] update_entry_match_probe;
    reg [UPDATE_DEPTH-1:0] update_entry_match_expire;
    reg [EXPIRE_DEPTH-1:0] expire_entry_match_probe;
    reg [EXPIRE_DEPTH-1:0] expire_entry_match_update;

    integer index;

    always @(*) begin
        for (index = 0; index < PROBE_DEPTH; index = index + 1) begin
            probe_entry_match_update[index] = probe_entry_valid[index]
                && (probe_entry_data[index*PROBE_WIDTH +: BUCKET_BITS] == update_bucket);
            probe_entry_match_expire[index] = probe_entry_valid[index]
                && (probe_entry_data[index*PROBE_WIDTH +: BUCKET_BITS] == expire_bucket);
        end
        for (index = 0; index < UPDATE_DEPTH; index = index + 1) begin
            update_entry_match_probe[index] = update_entry_valid[index]
                && (update_entry_data[index*UPDATE_WIDTH +: BUCKET_BITS] == probe_bucket);
            update_entry_match_expire[index] = update_entry_valid[index]
                && (update_entry_data[index*UPDATE_WIDTH +: BUCKET_BITS] == expire_bucket);
        end
        for (index = 0; index < EXPIRE_DEPTH; index = index + 1) begin
            expire_entry_match_probe[index] = expire_entry_valid[index]
                && (expire_entry_data[index*EXPIRE_WIDTH +: BUCKET_BITS] == probe_bucket);
            expire_entry_match_update[index] = expire_entry_valid[index]
                && (expire_entry_data[index*EXPIRE_WIDTH +: BUCKET_BITS] == update_bucket);
        end
    end

    // Same-bucket arrivals in one cycle
    wire probe_meets_update  = update_valid && (update_bucket == probe_bucket);
    wire probe_meets_expire  = expire_valid && (expire_bucket == probe_bucket);
    wire expire_meets_update = update_valid && (update_bucket == expire_bucket);

    // An arrival may bypass its empty queue only when nothing older waits on its bucket. Updates
    // and expiries, which are not in a hurry, ask for the older queues to be empty instead.
    wire probe_arrival_free  = !(|update_entry_match_probe) && !(|expire_entry_match_probe)
                               && !probe_meets_update && !probe_meets_expire;
    wire update_arrival_free = !probe_head_valid && !expire_head_valid;
    wire expire_arrival_free = !probe_head_valid && !update_head_valid && !expire_meets_update;

    // Arrival entries
    wire [PROBE_WIDTH-1:0]  probe_arrival  = {probe_id, probe_tag, probe_key, probe_bucket};
    wire [UPDATE_WIDTH-1:0] update_arrival = {update_stash, update_tag, update_inject, update_hint_generation,
                                              update_hint_key, update_hint_slot, update_hint_valid,
                                              update_deadline, update_context, update_key, update_op,
                                              update_bucket};
    wire [EXPIRE_WIDTH-1:0] expire_arrival = {expire_generation, expire_slot, expire_bucket};

    // Candidates: the head, or the arrival when the queue is empty
    wire                    probe_candidate_valid  = probe_head_valid || probe_valid;
    wire [PROBE_WIDTH-1:0]  probe_candidate        = probe_head_valid ? probe_head_data : probe_arrival;

    wire                    update_candidate_valid = update_head_valid || update_valid;
    wire                    update_candidate_free  = update_head_valid ? update_head_free : update_arrival_free;
    wire [UPDATE_WIDTH-1:0] update_candidate       = update_head_valid ? update_head_data : update_arrival;

    wire                    expire_candidate_valid = expire_head_valid || expire_valid;
    wire                    expire_candidate_free  = expire_head_valid ? expire_head_free : expire_arrival_free;
    wire [EXPIRE_WIDTH-1:0] expire_candidate       = expire_head_valid ? expire_head_data : expire_arrival;

    // Candidate fields
    wire [BUCKET_BITS-1:0]  probe_candidate_bucket;
    wire [51:0]             probe_candidate_key;
    wire [29:0]             probe_candidate_tag;
    wire [5:0]              probe_candidate_id;

    assign {probe_candidate_id, probe_candidate_tag, probe_candidate_key, probe_candidate_bucket} = probe_candidate;

    wire [BUCKET_BITS-1:0]  update_candidate_bucket;
    wire                    update_candidate_op;
    wire [51:0]             update_candidate_key;
    wire [63:0]             update_candidate_context;
    wire [13:0]             update_candidate_deadline;
    wire                    update_candidate_hint_valid;
    wire [SLOT_BITS-1:0]    update_candidate_hint_slot;
    wire [51:0]             update_candidate_hint_key;
    wire [1:0]              update_candidate_hint_generation;
    wire                    update_candidate_inject;
    wire [4:0]              update_candidate_tag;
    wire [3:0]              update_candidate_stash;

    assign {update_candidate_stash, update_candidate_tag, update_candidate_inject,
            update_candidate_hint_generation, update_candidate_hint_key, update_candidate_hint_slot,
            update_candidate_hint_valid, update_candidate_deadline, update_candidate_context,
            update_candidate_key, update_candidate_op, update_candidate_bucket} = update_candidate;

    wire [BUCKET_BITS-1:0]  expire_candidate_bucket;
    wire [SLOT_BITS-1:0]    expire_candidate_slot;
    wire [1:0]              expire_candidate_generation;

    assign {expire_candidate_generation, expire_candidate_slot, expire_candidate_bucket} = expire_candidate;

    // Grant. A probe claims the SRAM before its bucket compare is done; if the compare then finds
    // an older operation on the bucket, the read goes unused and the probe waits in its queue,
    // where the marks decide. This keeps the compare off the SRAM address and enable.
    reg favor_expire;

    wire probe_claim  = !busy && probe_candidate_valid && (!probe_head_valid || probe_head_free)
                        && result_space && completion_space;
    wire update_ready = !busy && update_candidate_valid && update_candidate_free
                        && reply_space && (!update_candidate_op || arm_space);
    wire expire_ready = !busy && expire_candidate_valid && expire_candidate_free && completion_space;

    wire probe_grant  = probe_claim && (probe_head_valid || probe_arrival_free);
    wire update_grant = !probe_claim && update_ready && (!expire_ready || !favor_expire);
    wire expire_grant = !probe_claim && expire_ready && (!update_ready || favor_expire);

    always @(posedge clk) begin
        if (reset) begin
            favor_expire <= 1'b0;
        end else if (update_grant && expire_ready) begin
            favor_expire <= 1'b1;
        end else if (expire_grant) begin
            favor_expire <= 1'b0;
        end
    end

    // An arrival always enters its queue, and one that issues at once leaves it in the same
    // cycle. Each queue reports its issues a cycle late.
    wire [PROBE_DEPTH-1:0]  probe_issued;
    wire [UPDATE_DEPTH-1:0] update_issued;
    wire [EXPIRE_DEPTH-1:0] expire_issued;

    // Marks of an arrival: every older same-bucket entry, including one that issues in this cycle
    // or the same-cycle arrival that bypasses its queue; those marks clear a cycle later
    wire [UPDATE_DEPTH-1:0] probe_after_update  = update_entry_match_probe
                                                  | (probe_meets_update ? update_tail : {UPDATE_DEPTH{1'b0}});
    wire [EXPIRE_DEPTH-1:0] probe_after_expire  = expire_entry_match_probe
                                                  | (probe_meets_expire ? expire_tail : {EXPIRE_DEPTH{1'b0}});
    wire [PROBE_DEPTH-1:0]  update_after_probe  = probe_entry_match_update;
    wire [EXPIRE_DEPTH-1:0] update_after_expire = expire_entry_match_update;
    wire [PROBE_DEPTH-1:0]  expire_after_probe  = probe_entry_match_expire;
    wire [UPDATE_DEPTH-1:0] expire_after_update = update_entry_match_expire
                                                  | (expire_meets_update ? update_tail : {UPDATE_DEPTH{1'b0}});

    rct_tile_queue #(
        .WIDTH   (PROBE_WIDTH),
        .DEPTH   (PROBE_DEPTH),
        .OTHER_A (UPDATE_DEPTH),
        .OTHER_B (EXPIRE_DEPTH)
    ) u_probe_queue (
        .clk          (clk),
        .reset        (reset),
        .push         (probe_valid),
        .push_data    (probe_arrival),
        .push_after_a (probe_after_update),
        .push_after_b (probe_after_expire),
        .pop          (probe_grant),
        .issued_a     (update_issued),
        .issued_b     (expire_issued),
        .entry_valid  (probe_entry_valid),
        .entry_data   (probe_entry_data),
        .tail         (),
        .head_valid   (probe_head_valid),
        .head_data    (probe_head_data),
        .head_free    (probe_head_free),
        .issued       (probe_issued),
        .count        (probe_count)
    );

    rct_tile_queue #(
        .WIDTH   (UPDATE_WIDTH),
        .DEPTH   (UPDATE_DEPTH),
        .OTHER_A (PROBE_DEPTH),
        .OTHER_B (EXPIRE_DEPTH)
    ) u_update_queue (
        .clk          (clk),
        .reset        (reset),
        .push         (update_valid),
        .push_data    (update_arrival),
        .push_after_a (update_after_probe),
        .push_after_b (update_after_expire),
        .pop          (update_grant),
        .issued_a     (probe_issued),
        .issued_b     (expire_issued),
        .entry_valid  (update_entry_valid),
        .entry_data   (update_entry_data),
        .tail         (update_tail),
        .head_valid   (update_head_valid),
        .head_data    (update_head_data),
        .head_free    (update_head_free),
        .issued       (update_issued),
        .count        (update_count)
    );

    rct_tile_queue #(
        .WIDTH   (EXPIRE_WIDTH),
        .DEPTH   (EXPIRE_DEPTH),
        .OTHER_A (PROBE_DEPTH),
        .OTHER_B (UPDATE_DEPTH)
    ) u_expire_queue (
        .clk          (clk),
        .reset        (reset),
        .push         (expire_valid),
        .push_data    (expire_arrival),
        .push_after_a (expire_after_probe),
        .push_after_b (expire_after_update),
        .pop          (expire_grant),
        .issued_a     (probe_issued),
        .issued_b     (update_issued),
        .entry_valid  (expire_entry_valid),
        .entry_data   (expire_entry_data),
        .tail         (expire_tail),
        .head_valid   (expire_head_valid),
        .head_data    (expire_head_data),
        .head_free    (expire_head_free),
        .issued       (expire_issued),
        .count        (expire_count)
    );

    // SRAM read and issued operation; fields that an operation does not carry are zero
    wire update_put = update_candidate_op;

    assign read         = probe_claim || update_grant || expire_grant;
    assign read_context = probe_claim || expire_grant || (update_grant && update_put);
    assign issue        = probe_grant || update_grant || expire_grant;

    assign issue_kind = probe_claim  ? KIND_PROBE
                      : expire_grant ? KIND_EXPIRY
                      : update_put   ? KIND_PUT
                      : KIND_FIND;

    assign issue_bucket = ({BUCKET_BITS{probe_claim}} & probe_candidate_bucket)
                        | ({BUCKET_BITS{update_grant}} & update_candidate_bucket)
                        | ({BUCKET_BITS{expire_grant}} & expire_candidate_bucket);

    // A put with a hint compares the hinted victim's key, every other operation its own key
    wire [51:0] update_compare_key = (update_put && update_candidate_hint_valid) ? update_candidate_hint_key
                                                                                 : update_candidate_key;

    assign issue_key = ({52{probe_claim}} & probe_candidate_key)
                     | ({52{update_grant}} & update_compare_key);

    assign issue_entry_key    = {52{update_grant}} & update_candidate_key;
    assign issue_probe_tag    = {30{probe_claim}} & probe_candidate_tag;
    assign issue_probe_id     = {6{probe_claim}} & probe_candidate_id;
    assign issue_context      = {64{update_grant}} & update_candidate_context;
    assign issue_deadline     = {14{update_grant}} & update_candidate_deadline;
    assign issue_hint_valid   = update_grant && update_candidate_hint_valid;
    assign issue_inject       = update_grant && update_candidate_inject;
    assign issue_update_tag   = {5{update_grant}} & update_candidate_tag;
    assign issue_stash        = {4{update_grant}} & update_candidate_stash;

    assign issue_slot = ({SLOT_BITS{update_grant}} & update_candidate_hint_slot)
                      | ({SLOT_BITS{expire_grant}} & expire_candidate_slot);

    assign issue_generation = ({2{update_grant}} & update_candidate_hint_generation)
                            | ({2{expire_grant}} & expire_candidate_generation);

endmodule
