// Bank tile partition: two banks of the cuckoo table with their probe and update pipelines.
// Probes, updates and expiries are registered at the ports and go to the bank that their bucket
// or slot names. The banks share the tile's output channels, each behind a small queue whose room
// a bank reserves before it issues an operation, so no result, reply, completion or arm is lost.
`include "rct_config.vh"

module rct_tile #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET
) (
    input  wire                                     clk,
    input  wire                                     rst_n,
    input  wire                                     scan_en,
    input  wire [3:0]                               scan_in,
    output wire [3:0]                               scan_out,
    output reg                                      init_done,

    input  wire                                     probe_valid,
    output reg                                      probe_ready,
    input  wire [((SLOTS_PER_BUCKET == 4) ? 9 : 10)-1:0] probe_bucket,
    input  wire [51:0]                              probe_key,
    input  wire [29:0]                              probe_tag,
    input  wire [5:0]                               probe_id,

    output wire                                     result_valid,
    output wire                                     result_hit,
    output wire [5:0]                               result_id,

    input  wire                                     update_valid,
    output reg                                      update_ready,
    input  wire                                     update_op,
    input  wire [((SLOTS_PER_BUCKET == 4) ? 9 : 10)-1:0] update_bucket,
    input  wire [51:0]                              update_key,
    input  wire [63:0]                              update_context,
    input  wire [13:0]                              update_deadline,
    input  wire                                     update_hint_valid,
    input  wire [1:0]                               update_hint_slot,
    input  wire [51:0]                              update_hint_key,
    input  wire [1:0]                               update_hint_generation,
    input  wire                                     update_inject,
    input  wire [4:0]                               update_tag,
    input  wire [3:0]                               update_stash,

    output wire                                     reply_valid,
    output wire [4:0]                               reply_tag,
    output wire [1:0]                               reply_kind,
    output wire                                     reply_duplicate,
    output wire                                     reply_free,
    output wire [1:0]                               reply_slot,
    output wire [51:0]                              reply_key,
    output wire [1:0]                               reply_generation,
    output wire [63:0]                              reply_context,

    output wire                                     arm_valid,
    input  wire                                     arm_ready,
    output wire [10:0]                              arm_slot,
    output wire [1:0]                               arm_generation,
    output wire [13:0]                              arm_deadline,
    output wire                                     arm_swap,
    output wire [3:0]                               arm_stash,

    input  wire                                     expire_valid,
    output reg                                      expire_ready,
    input  wire [10:0]                              expire_slot,
    input  wire [1:0]                               expire_generation,

    output wire                                     completion_valid,
    input  wire                                     completion_ready,
    output wire [127:0]                             completion_data,

    output wire [5:0]                               event_removed,
    output wire [5:0]                               event_corrected,
    output wire [5:0]                               event_uncorrectable,

    input  wire [63:0]                              ecc_flip_mask
);

    localparam SLOT_BITS    = (SLOTS_PER_BUCKET == 4) ? 2 : 1;
    localparam BUCKET_BITS  = (SLOTS_PER_BUCKET == 4) ? 8 : 9;
    localparam PROBE_DEPTH  = 6;
    localparam UPDATE_DEPTH = 4;
    localparam EXPIRE_DEPTH = 4;
    localparam PROBE_COUNT_BITS  = $clog2(PROBE_DEPTH + 1);
    localparam UPDATE_COUNT_BITS = $clog2(UPDATE_DEPTH + 1);
    localparam EXPIRE_COUNT_BITS = $clog2(EXPIRE_DEPTH + 1);

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Reset tree: port register, then one stage for each unit
    wire reset_port;
    wire reset_ports;
    wire reset_bank_0;
    wire reset_bank_1;

    rct_reset_pipe #(.STAGES(1)) u_reset_port (
        .clk       (clk),
        .reset_in  (!rst_n),
        .reset_out (reset_port)
    );

    rct_reset_pipe #(.STAGES(1)) u_reset_ports (
        .clk       (clk),
        .reset_in  (reset_port),
        .reset_out (reset_ports)
    );

    rct_reset_pipe #(.STAGES(1)) u_reset_bank_0 (
        .clk       (clk),
        .reset_in  (reset_port),
        .reset_out (reset_bank_0)
    );

    rct_reset_pipe #(.STAGES(1)) u_reset_bank_1 (
        .clk       (clk),
        .reset_in  (reset_port),
        .reset_out (reset_bank_1)
    );

    // Input registers
    wire probe_accept  = probe_valid && probe_ready;
    wire update_accept = update_valid && update_ready;
    wire expire_accept = expire_valid && expire_ready;

    reg                       probe_in_valid;
    reg [BUCKET_BITS:0]       probe_in_bucket;
    reg [51:0]                probe_in_key;
    reg [29:0]                probe_in_tag;
    reg [5:0]                 probe_in_id;

    reg                       update_in_valid;
    reg                       update_in_op;
    reg [BUCKET_BITS:0]       update_in_bucket;
    reg [51:0]                update_in_key;
    reg [63:0]                update_in_context;
    reg [13:0]                update_in_deadline;
    reg                       update_in_hint_valid;
    reg [SLOT_BITS-1:0]       update_in_hint_slot;
    reg [51:0]                update_in_hint_key;
    reg [1:0]                 update_in_hint_generation;
    reg                       update_in_inject;
    reg [4:0]                 update_in_tag;
    reg [3:0]                 update_in_stash;

    reg                       expire_in_valid;
    reg [10:0]                expire_in_slot;
    reg [1:0]                 expire_in_generation;

    always @(posedge clk) begin
        if (reset_ports) begin
            probe_in_valid <= 1'b0;
            update_in_valid <= 1'b0;
            expire_in_valid <= 1'b0;
        end else begin
            probe_in_valid <= probe_accept;
            update_in_valid <= update_accept;
            expire_in_valid <= expire_accept;
        end
    end

    always @(posedge clk) begin
        if (probe_accept) begin
            probe_in_bucket <= probe_bucket;
            probe_in_key <= probe_key;
            probe_in_tag <= probe_tag;
            probe_in_id <= probe_id;
        end
        if (update_accept) begin
            update_in_op <= update_op;
            update_in_bucket <= update_bucket;
            update_in_key <= update_key;
            update_in_context <= update_context;
            update_in_deadline <= update_deadline;
            update_in_hint_valid <= update_hint_valid;
            update_in_hint_slot <= update_hint_slot[SLOT_BITS-1:0];
            update_in_hint_key <= update_hint_key;
            update_in_hint_generation <= update_hint_generation;
            update_in_inject <= update_inject;
            update_in_tag <= update_tag;
            update_in_stash <= update_stash;
        end
        if (expire_accept) begin
            expire_in_slot <= expire_slot;
            expire_in_generation <= expire_generation;
        end
    end

    // Bank selection: the top bit of the local bucket and of the local slot
    wire [1:0] probe_arrival;
    wire [1:0] update_arrival;
    wire [1:0] expire_arrival;

    assign probe_arrival  = {probe_in_valid && probe_in_bucket[BUCKET_BITS],
                             probe_in_valid && !probe_in_bucket[BUCKET_BITS]};
    assign update_arrival = {update_in_valid && update_in_bucket[BUCKET_BITS],
                             update_in_valid && !update_in_bucket[BUCKET_BITS]};
    assign expire_arrival = {expire_in_valid && expire_in_slot[10],
                             expire_in_valid && !expire_in_slot[10]};

    // Error injection pattern, and how a read of an injected word will see it. The mask changes
    // only between inserts, so three register stages here cost nothing.
    reg  [63:0] ecc_mask;
    reg  [63:0] mask_word;
    reg  [56:0] mask_data;
    reg  [5:0]  mask_syndrome;
    reg         mask_corrected;
    reg         mask_uncorrectable;
    reg  [63:0] mask_error;

    wire [56:0] mask_decoded;
    wire [5:0]  mask_decoded_syndrome;
    wire        mask_decoded_corrected;
    wire        mask_decoded_uncorrectable;
    wire [63:0] mask_reencoded;

    rct_secded_decode u_mask_decode (
        .word          (ecc_mask),
        .data          (mask_decoded),
        .syndrome      (mask_decoded_syndrome),
        .corrected     (mask_decoded_corrected),
        .uncorrectable (mask_decoded_uncorrectable)
    );

    rct_secded_encode u_mask_encode (
        .data (mask_data),
        .word (mask_reencoded)
    );

    always @(posedge clk) begin
        ecc_mask <= ecc_flip_mask;
        mask_word <= ecc_mask;
        mask_data <= mask_decoded;
        mask_syndrome <= mask_decoded_syndrome;
        mask_corrected <= mask_decoded_corrected;
        mask_uncorrectable <= mask_decoded_uncorrectable;
        mask_error <= mask_word ^ mask_reencoded;
    end

    // Banks
    wire [PROBE_COUNT_BITS-1:0]  probe_count [0:1];
    wire [UPDATE_COUNT_BITS-1:0] update_count [0:1];
    wire [EXPIRE_COUNT_BITS-1:0] expire_count [0:1];

    wire       result_space;
    wire       completion_space;
    wire       reply_space;
    wire       arm_space;
    wire [1:0] reserve_result;
    wire [1:0] reserve_completion;
    wire [1:0] reserve_reply;
    wire [1:0] reserve_arm;
    wire [1:0] unreserve_completion;
    wire [1:0] unreserve_arm;

    wire [1:0]   result_push;
    wire [13:0]  result_data;
    wire [1:0]   reply_push;
    wire [257:0] reply_data;
    wire [1:0]   completion_push;
    wire [255:0] completion_data_bank;
    wire [1:0]   arm_push;
    wire [63:0]  arm_data;
    wire [1:0]   bank_init_done;

    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            rct_tile_bank #(
                .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET),
                .BANK             (bank),
                .PROBE_DEPTH      (PROBE_DEPTH),
                .UPDATE_DEPTH     (UPDATE_DEPTH),
                .EXPIRE_DEPTH     (EXPIRE_DEPTH)
            ) u_bank (
                .clk                    (clk),
                .reset                  ((bank == 0) ? reset_bank_0 : reset_bank_1),
                .probe_valid            (probe_arrival[bank]),
                .probe_bucket           (probe_in_bucket[BUCKET_BITS-1:0]),
                .probe_key              (probe_in_key),
                .probe_tag              (probe_in_tag),
                .probe_id               (probe_in_id),
                .update_valid           (update_arrival[bank]),
                .update_op              (update_in_op),
                .update_bucket          (update_in_bucket[BUCKET_BITS-1:0]),
                .update_key             (update_in_key),
                .update_context         (update_in_context),
                .update_deadline        (update_in_deadline),
                .update_hint_valid      (update_in_hint_valid),
                .update_hint_slot       (update_in_hint_slot),
                .update_hint_key        (update_in_hint_key),
                .update_hint_generation (update_in_hint_generation),
                .update_inject          (update_in_inject),
                .update_tag             (update_in_tag),
                .update_stash           (update_in_stash),
                .expire_valid           (expire_arrival[bank]),
                .expire_bucket          (expire_in_slot[SLOT_BITS +: BUCKET_BITS]),
                .expire_slot            (expire_in_slot[SLOT_BITS-1:0]),
                .expire_generation      (expire_in_generation),
                .probe_count            (probe_count[bank]),
                .update_count           (update_count[bank]),
                .expire_count           (expire_count[bank]),
                .result_space           (result_space),
                .completion_space       (completion_space),
                .reply_space            (reply_space),
                .arm_space              (arm_space),
                .reserve_result         (reserve_result[bank]),
                .reserve_completion     (reserve_completion[bank]),
                .reserve_reply          (reserve_reply[bank]),
                .reserve_arm            (reserve_arm[bank]),
                .unreserve_completion   (unreserve_completion[bank]),
                .unreserve_arm          (unreserve_arm[bank]),
                .result_push            (result_push[bank]),
                .result_data            (result_data[bank*7 +: 7]),
                .reply_push             (reply_push[bank]),
                .reply_data             (reply_data[bank*129 +: 129]),
                .completion_push        (completion_push[bank]),
                .completion_data        (completion_data_bank[bank*128 +: 128]),
                .arm_push               (arm_push[bank]),
                .arm_data               (arm_data[bank*32 +: 32]),
                .mask_data              (mask_data),
                .mask_corrected         (mask_corrected),
                .mask_uncorrectable     (mask_uncorrectable),
                .mask_syndrome          (mask_syndrome),
                .mask_error             (mask_error),
                .event_removed          (event_removed[3*bank +: 3]),
                .event_corrected        (event_corrected[3*bank +: 3]),
                .event_uncorrectable    (event_uncorrectable[3*bank +: 3]),
                .init_done              (bank_init_done[bank])
            );
        end
    endgenerate

    // Ready: a queue is never full when an arrival comes, counting the operation in the input
    // register and one more. Only the choice between the two limits waits for the port.
    localparam integer PROBE_LIMIT  = PROBE_DEPTH - 1;
    localparam integer UPDATE_LIMIT = UPDATE_DEPTH - 1;
    localparam integer EXPIRE_LIMIT = EXPIRE_DEPTH - 1;

    wire [PROBE_COUNT_BITS:0] probe_load_0 = {1'b0, probe_count[0]}
        + {{PROBE_COUNT_BITS{1'b0}}, probe_arrival[0]};
    wire [PROBE_COUNT_BITS:0] probe_load_1 = {1'b0, probe_count[1]}
        + {{PROBE_COUNT_BITS{1'b0}}, probe_arrival[1]};
    wire [UPDATE_COUNT_BITS:0] update_load_0 = {1'b0, update_count[0]}
        + {{UPDATE_COUNT_BITS{1'b0}}, update_arrival[0]};
    wire [UPDATE_COUNT_BITS:0] update_load_1 = {1'b0, update_count[1]}
        + {{UPDATE_COUNT_BITS{1'b0}}, update_arrival[1]};
    wire [EXPIRE_COUNT_BITS:0] expire_load_0 = {1'b0, expire_count[0]}
        + {{EXPIRE_COUNT_BITS{1'b0}}, expire_arrival[0]};
    wire [EXPIRE_COUNT_BITS:0] expire_load_1 = {1'b0, expire_count[1]}
        + {{EXPIRE_COUNT_BITS{1'b0}}, expire_arrival[1]};

    wire probe_room_idle  = (probe_load_0 <= PROBE_LIMIT[PROBE_COUNT_BITS:0])
                            && (probe_load_1 <= PROBE_LIMIT[PROBE_COUNT_BITS:0]);
    wire probe_room_taken = (probe_load_0 < PROBE_LIMIT[PROBE_COUNT_BITS:0])
                            && (probe_load_1 < PROBE_LIMIT[PROBE_COUNT_BITS:0]);
    wire update_room_idle  = (update_load_0 <= UPDATE_LIMIT[UPDATE_COUNT_BITS:0])
                             && (update_load_1 <= UPDATE_LIMIT[UPDATE_COUNT_BITS:0]);
    wire update_room_taken = (update_load_0 < UPDATE_LIMIT[UPDATE_COUNT_BITS:0])
                             && (update_load_1 < UPDATE_LIMIT[UPDATE_COUNT_BITS:0]);
    wire expire_room_idle  = (expire_load_0 <= EXPIRE_LIMIT[EXPIRE_COUNT_BITS:0])
                             && (expire_load_1 <= EXPIRE_LIMIT[EXPIRE_COUNT_BITS:0]);
    wire expire_room_taken = (expire_load_0 < EXPIRE_LIMIT[EXPIRE_COUNT_BITS:0])
                             && (expire_load_1 < EXPIRE_LIMIT[EXPIRE_COUNT_BITS:0]);

    wire ready_to_start = &bank_init_done;

    // Expiries go ahead of new updates. A stale expiry carries only a 2-bit generation, so it must
    // reach its bank queue before its slot can be written three more times. Updates are held back
    // while an expiry is refused (completions backed up) and while the timer has kept the port busy
    // for four cycles in a row, which bounds the updates that pass an expiry queued in the timer.
    reg [1:0] expire_streak;

    always @(posedge clk) begin
        if (reset_ports || !expire_valid) begin
            expire_streak <= 2'd0;
        end else if (expire_streak != 2'd3) begin
            expire_streak <= expire_streak + 2'd1;
        end
    end

    wire expire_waiting = expire_valid && (!expire_ready || (expire_streak == 2'd3));

    always @(posedge clk) begin
        if (reset_ports) begin
            init_done <= 1'b0;
            probe_ready <= 1'b0;
            update_ready <= 1'b0;
            expire_ready <= 1'b0;
        end else begin
            init_done <= ready_to_start;
            probe_ready <= ready_to_start && (probe_accept ? probe_room_taken : probe_room_idle);
            update_ready <= ready_to_start && !expire_waiting && (update_accept ? update_room_taken : update_room_idle);
            expire_ready <= ready_to_start && (expire_accept ? expire_room_taken : expire_room_idle);
        end
    end

    // Output channels
    wire [6:0]   result_out;
    wire [128:0] reply_out;
    wire [31:0]  arm_out;

    rct_tile_merge #(
        .WIDTH        (7),
        .DEPTH        (5),
        .ALWAYS_READY (1)
    ) u_result (
        .clk         (clk),
        .reset       (reset_ports),
        .reserve     (reserve_result),
        .unreserve   (2'b00),
        .push        (result_push),
        .push_data_0 (result_data[6:0]),
        .push_data_1 (result_data[13:7]),
        .out_valid   (result_valid),
        .out_data    (result_out),
        .out_ready   (1'b1),
        .space       (result_space)
    );

    rct_tile_merge #(
        .WIDTH        (129),
        .DEPTH        (5),
        .ALWAYS_READY (1)
    ) u_reply (
        .clk         (clk),
        .reset       (reset_ports),
        .reserve     (reserve_reply),
        .unreserve   (2'b00),
        .push        (reply_push),
        .push_data_0 (reply_data[128:0]),
        .push_data_1 (reply_data[257:129]),
        .out_valid   (reply_valid),
        .out_data    (reply_out),
        .out_ready   (1'b1),
        .space       (reply_space)
    );

    rct_tile_merge #(
        .WIDTH (128),
        .DEPTH (6)
    ) u_completion (
        .clk         (clk),
        .reset       (reset_ports),
        .reserve     (reserve_completion),
        .unreserve   (unreserve_completion),
        .push        (completion_push),
        .push_data_0 (completion_data_bank[127:0]),
        .push_data_1 (completion_data_bank[255:128]),
        .out_valid   (completion_valid),
        .out_data    (completion_data),
        .out_ready   (completion_ready),
        .space       (completion_space)
    );

    rct_tile_merge #(
        .WIDTH (32),
        .DEPTH (5)
    ) u_arm (
        .clk         (clk),
        .reset       (reset_ports),
        .reserve     (reserve_arm),
        .unreserve   (unreserve_arm),
        .push        (arm_push),
        .push_data_0 (arm_data[31:0]),
        .push_data_1 (arm_data[63:32]),
        .out_valid   (arm_valid),
        .out_data    (arm_out),
        .out_ready   (arm_ready),
        .space       (arm_space)
    );

    assign {result_hit, result_id} = result_out;

    assign {reply_tag, reply_kind, reply_duplicate, reply_free, reply_slot, reply_key, reply_generation,
            reply_context} = reply_out;

    assign {arm_slot, arm_generation, arm_deadline, arm_swap, arm_stash} = arm_out;

endmodule
