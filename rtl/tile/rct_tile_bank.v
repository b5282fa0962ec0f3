// One bank of the tile: four SRAMs, the request queues and the pipeline of every operation.
// An operation is issued, reads its bucket, has its slots corrected, and is decided in the modify
// stage on the newest row from the in-flight window. A changed row is written in the next cycle,
// which always wins over a new read, and it stays in the window for one more cycle, so every
// operation that read the bucket before the write still finds the change.
module rct_tile_bank #(
    parameter SLOTS_PER_BUCKET = 4,
    parameter BANK = 0,
    parameter SLOT_BITS = (SLOTS_PER_BUCKET == 4) ? 2 : 1,
    parameter BUCKET_BITS = (SLOTS_PER_BUCKET == 4) ? 8 : 9,
    parameter PROBE_DEPTH = 6,
    parameter UPDATE_DEPTH = 4,
    parameter EXPIRE_DEPTH = 4
) (
    input  wire                             clk,
    input  wire                             reset,

    // Arrivals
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

    output wire [$clog2(PROBE_DEPTH+1)-1:0]  probe_count,
    output wire [$clog2(UPDATE_DEPTH+1)-1:0] update_count,
    output wire [$clog2(EXPIRE_DEPTH+1)-1:0] expire_count,

    // Output channels
    input  wire                             result_space,
    input  wire                             completion_space,
    input  wire                             reply_space,
    input  wire                             arm_space,
    output wire                             reserve_result,
    output wire                             reserve_completion,
    output wire                             reserve_reply,
    output wire                             reserve_arm,
    output wire                             unreserve_completion,
    output wire                             unreserve_arm,

    output wire                             result_push,
    output wire [6:0]                       result_data,
    output wire                             reply_push,
    output wire [128:0]                     reply_data,
    output wire                             completion_push,
    output wire [127:0]                     completion_data,
    output wire                             arm_push,
    output wire [31:0]                      arm_data,

    // Error injection
    input  wire [56:0]                      mask_data,
    input  wire                             mask_corrected,
    input  wire                             mask_uncorrectable,
    input  wire [5:0]                       mask_syndrome,
    input  wire [63:0]                      mask_error,

    output wire [2:0]                       event_removed,
    output wire [2:0]                       event_corrected,
    output wire [2:0]                       event_uncorrectable,
    output wire                             init_done
);

    localparam SLOTS  = SLOTS_PER_BUCKET;
    localparam HALVES = SLOTS_PER_BUCKET / 2;

    localparam [1:0] KIND_PROBE  = 2'd0;
    localparam [1:0] KIND_FIND   = 2'd1;
    localparam [1:0] KIND_PUT    = 2'd2;
    localparam [1:0] KIND_EXPIRY = 2'd3;

    // Memory initialization
    reg       initializing;
    reg [7:0] init_row;

    always @(posedge clk) begin
        if (reset) begin
            initializing <= 1'b1;
            init_row <= 8'd0;
        end else if (initializing) begin
            init_row <= init_row + 8'd1;
            if (init_row == 8'd255) begin
                initializing <= 1'b0;
            end
        end
    end

    assign init_done = !initializing;

    // Victim choice
    reg [7:0] random;

    always @(posedge clk) begin
        if (reset) begin
            random <= 8'h01;
        end else begin
            random <= {random[6:0], random[7] ^ random[5] ^ random[4] ^ random[3]};
        end
    end

    // Stage registers, named by the stage they feed
    reg                       read_valid;
    reg [1:0]                 read_kind;
    reg [BUCKET_BITS-1:0]     read_bucket;
    reg [51:0]                read_key;
    reg [51:0]                read_entry_key;
    reg [29:0]                read_probe_tag;
    reg [5:0]                 read_probe_id;
    reg [63:0]                read_entry_context;
    reg [13:0]                read_deadline;
    reg                       read_hint_valid;
    reg [SLOT_BITS-1:0]       read_slot;
    reg [1:0]                 read_generation;
    reg                       read_inject;
    reg [4:0]                 read_update_tag;
    reg [3:0]                 read_stash;

    reg                       modify_valid;
    reg [1:0]                 modify_kind;
    reg [BUCKET_BITS-1:0]     modify_bucket;
    reg [51:0]                modify_key;
    reg [51:0]                modify_entry_key;
    reg [29:0]                modify_probe_tag;
    reg [5:0]                 modify_probe_id;
    reg [63:0]                modify_entry_context;
    reg [13:0]                modify_deadline;
    reg                       modify_hint_valid;
    reg [SLOT_BITS-1:0]       modify_slot;
    reg [1:0]                 modify_generation;
    reg                       modify_inject;
    reg [4:0]                 modify_update_tag;
    reg [3:0]                 modify_stash;
    reg                       modify_context_valid;
    reg                       modify_forward_write;
    reg                       modify_forward_retire;
    reg                       modify_context_forward_write;
    reg                       modify_context_forward_retire;
    reg [SLOTS*57-1:0]        modify_view;
    reg [SLOTS-1:0]           modify_corrected;
    reg [SLOTS-1:0]           modify_uncorrectable;
    reg [SLOTS*6-1:0]         modify_syndrome;
    reg [SLOTS*64-1:0]        modify_context;
    reg [SLOTS-1:0]           modify_retire_key_equal;

    reg                       write_valid;
    reg [1:0]                 write_kind;
    reg [BUCKET_BITS-1:0]     write_bucket;
    reg [SLOTS*57-1:0]        write_view;
    reg [SLOTS-1:0]           write_corrected;
    reg [SLOTS-1:0]           write_uncorrectable;
    reg [SLOTS*6-1:0]         write_syndrome;
    reg [SLOTS-1:0]           write_inject;
    reg [SLOTS*64-1:0]        write_context;
    reg                       write_context_valid;
    reg [HALVES-1:0]          write_slot_write;
    reg [HALVES-1:0]          write_context_write;
    reg                       write_hit;
    reg                       write_completion;
    reg                       write_arm;
    reg                       write_swap;
    reg [1:0]                 write_reply_kind;
    reg                       write_duplicate;
    reg                       write_free;
    reg [SLOT_BITS-1:0]       write_out_slot;
    reg [51:0]                write_out_key;
    reg [1:0]                 write_out_generation;
    reg [1:0]                 write_new_generation;
    reg [63:0]                write_out_context;
    reg [29:0]                write_probe_tag;
    reg [5:0]                 write_probe_id;
    reg [4:0]                 write_update_tag;
    reg [3:0]                 write_stash;
    reg [13:0]                write_deadline;
    reg [2:0]                 write_count_corrected;
    reg [2:0]                 write_count_uncorrectable;
    reg [2:0]                 write_count_removed;

    reg [SLOTS*57-1:0]        retire_view;
    reg [SLOTS-1:0]           retire_corrected;
    reg [SLOTS-1:0]           retire_uncorrectable;
    reg [SLOTS*6-1:0]         retire_syndrome;
    reg [SLOTS*64-1:0]        retire_context;

    // Issue
    wire                      write_now = write_valid && (|write_slot_write);

    wire                      read;
    wire                      read_context;
    wire                      issue;
    wire [1:0]                issue_kind;
    wire [BUCKET_BITS-1:0]    issue_bucket;
    wire [51:0]               issue_key;
    wire [51:0]               issue_entry_key;
    wire [29:0]               issue_probe_tag;
    wire [5:0]                issue_probe_id;
    wire [63:0]               issue_entry_context;
    wire [13:0]               issue_deadline;
    wire                      issue_hint_valid;
    wire [SLOT_BITS-1:0]      issue_slot;
    wire [1:0]                issue_generation;
    wire                      issue_inject;
    wire [4:0]                issue_update_tag;
    wire [3:0]                issue_stash;

    rct_tile_schedule #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET),
        .PROBE_DEPTH      (PROBE_DEPTH),
        .UPDATE_DEPTH     (UPDATE_DEPTH),
        .EXPIRE_DEPTH     (EXPIRE_DEPTH)
    ) u_schedule (
        .clk                    (clk),
        .reset                  (reset),
        .probe_valid            (probe_valid),
        .probe_bucket           (probe_bucket),
        .probe_key              (probe_key),
        .probe_tag              (probe_tag),
        .probe_id               (probe_id),
        .update_valid           (update_valid),
        .update_op              (update_op),
        .update_bucket          (update_bucket),
        .update_key             (update_key),
        .update_context         (update_context),
        .update_deadline        (update_deadline),
        .update_hint_valid      (update_hint_valid),
        .update_hint_slot       (update_hint_slot),
        .update_hint_key        (update_hint_key),
        .update_hint_generation (update_hint_generation),
        .update_inject          (update_inject),
        .update_tag             (update_tag),
        .update_stash           (update_stash),
        .expire_valid           (expire_valid),
        .expire_bucket          (expire_bucket),
        .expire_slot            (expire_slot),
        .expire_generation      (expire_generation),
        .busy                   (initializing || write_now),
        .result_space           (result_space),
        .completion_space       (completion_space),
        .reply_space            (reply_space),
        .arm_space              (arm_space),
        .read                   (read),
        .read_context           (read_context),
        .issue                  (issue),
        .issue_kind             (issue_kind),
        .issue_bucket           (issue_bucket),
        .issue_key              (issue_key),
        .issue_entry_key        (issue_entry_key),
        .issue_probe_tag        (issue_probe_tag),
        .issue_probe_id         (issue_probe_id),
        .issue_context          (issue_entry_context),
        .issue_deadline         (issue_deadline),
        .issue_hint_valid       (issue_hint_valid),
        .issue_slot             (issue_slot),
        .issue_generation       (issue_generation),
        .issue_inject           (issue_inject),
        .issue_update_tag       (issue_update_tag),
        .issue_stash            (issue_stash),
        .probe_count            (probe_count),
        .update_count           (update_count),
        .expire_count           (expire_count)
    );

    assign reserve_result     = issue && (issue_kind == KIND_PROBE);
    assign reserve_completion = issue && ((issue_kind == KIND_PROBE) || (issue_kind == KIND_EXPIRY));
    assign reserve_reply      = issue && ((issue_kind == KIND_FIND) || (issue_kind == KIND_PUT));
    assign reserve_arm        = issue && (issue_kind == KIND_PUT);

    // SRAM access: initialization, then the write stage's row, then the read
    wire [7:0] issue_address = issue_bucket[BUCKET_BITS-1 -: 8];
    wire [7:0] write_address = write_bucket[BUCKET_BITS-1 -: 8];
    wire [7:0] sram_address  = initializing ? init_row : (write_now ? write_address : issue_address);
    wire       sram_write    = initializing || write_now;

    wire [SLOTS*64-1:0] write_word;
    wire [255:0]        slot_read_data;
    wire [255:0]        context_read_data;

    genvar slot;
    genvar sram;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_rewrite
            rct_tile_rewrite u_rewrite (
                .view       (write_view[slot*57 +: 57]),
                .corrected  (write_corrected[slot]),
                .syndrome   (write_syndrome[slot*6 +: 6]),
                .inject     (write_inject[slot]),
                .mask_error (mask_error),
                .word       (write_word[slot*64 +: 64])
            );
        end

        for (sram = 0; sram < 2; sram = sram + 1) begin : g_sram
            localparam HALF = (HALVES == 2) ? sram : 0;

            wire issue_select = (HALVES == 2) || (issue_bucket[0] == sram);
            wire write_select = (HALVES == 2) || (write_bucket[0] == sram);

            wire slot_enable    = initializing
                                  || (write_now && write_select && write_slot_write[HALF])
                                  || (read && issue_select);
            wire context_enable = initializing
                                  || (write_now && write_select && write_context_write[HALF])
                                  || (read && issue_select && read_context);

            rct_sram_256x128 u_slot (
                .clk        (clk),
                .enable     (slot_enable),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (initializing ? 128'd0 : write_word[HALF*128 +: 128]),
                .read_data  (slot_read_data[sram*128 +: 128])
            );

            rct_sram_256x128 u_context (
                .clk        (clk),
                .enable     (context_enable),
                .write      (sram_write),
                .address    (sram_address),
                .write_data (initializing ? 128'd0 : write_context[HALF*128 +: 128]),
                .read_data  (context_read_data[sram*128 +: 128])
            );
        end
    endgenerate

    // Read stage
    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_kind <= issue_kind;
            read_bucket <= issue_bucket;
            read_key <= issue_key;
            read_entry_key <= issue_entry_key;
            read_probe_tag <= issue_probe_tag;
            read_probe_id <= issue_probe_id;
            read_entry_context <= issue_entry_context;
            read_deadline <= issue_deadline;
            read_hint_valid <= issue_hint_valid;
            read_slot <= issue_slot;
            read_generation <= issue_generation;
            read_inject <= issue_inject;
            read_update_tag <= issue_update_tag;
            read_stash <= issue_stash;
        end
    end

    // Correction
    wire [SLOTS*64-1:0] row_word;
    wire [SLOTS*64-1:0] row_context;
    wire [SLOTS*57-1:0] corrected_view;
    wire [SLOTS-1:0]    corrected_flag;
    wire [SLOTS-1:0]    uncorrectable_flag;
    wire [SLOTS*6-1:0]  syndrome;

    generate
        if (HALVES == 2) begin : g_full_row
            assign row_word = slot_read_data;
            assign row_context = context_read_data;
        end else begin : g_half_row
            assign row_word = read_bucket[0] ? slot_read_data[255:128] : slot_read_data[127:0];
            assign row_context = read_bucket[0] ? context_read_data[255:128] : context_read_data[127:0];
        end

        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_decode
            rct_secded_decode u_decode (
                .word          (row_word[slot*64 +: 64]),
                .data          (corrected_view[slot*57 +: 57]),
                .syndrome      (syndrome[slot*6 +: 6]),
                .corrected     (corrected_flag[slot]),
                .uncorrectable (uncorrectable_flag[slot])
            );
        end
    endgenerate

    // The window rows that this operation will meet in the modify stage
    wire forward_write  = modify_valid && (modify_bucket == read_bucket);
    wire forward_retire = write_valid && (write_bucket == read_bucket);

    reg [SLOTS-1:0] retire_key_equal;

    integer index;

    always @(*) begin
        for (index = 0; index < SLOTS; index = index + 1) begin
            retire_key_equal[index] = write_view[index*57+3 +: 52] == read_key;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            modify_valid <= 1'b0;
        end else begin
            modify_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            modify_kind <= read_kind;
            modify_bucket <= read_bucket;
            modify_key <= read_key;
            modify_entry_key <= read_entry_key;
            modify_probe_tag <= read_probe_tag;
            modify_probe_id <= read_probe_id;
            modify_entry_context <= read_entry_context;
            modify_deadline <= read_deadline;
            modify_hint_valid <= read_hint_valid;
            modify_slot <= read_slot;
            modify_generation <= read_generation;
            modify_inject <= read_inject;
            modify_update_tag <= read_update_tag;
            modify_stash <= read_stash;
            modify_context_valid <= read_kind != KIND_FIND;
            modify_forward_write <= forward_write;
            modify_forward_retire <= forward_retire;
            modify_context_forward_write <= forward_write && modify_context_valid;
            modify_context_forward_retire <= forward_retire && write_context_valid;
            modify_view <= corrected_view;
            modify_corrected <= corrected_flag;
            modify_uncorrectable <= uncorrectable_flag;
            modify_syndrome <= syndrome;
            modify_context <= row_context;
            modify_retire_key_equal <= retire_key_equal;
        end
    end

    // Modify stage
    wire [SLOTS*57-1:0] row_view;
    wire [SLOTS-1:0]    row_corrected;
    wire [SLOTS-1:0]    row_uncorrectable;
    wire [SLOTS*6-1:0]  row_syndrome;
    wire [SLOTS-1:0]    row_inject;
    wire [SLOTS*64-1:0] row_new_context;
    wire [HALVES-1:0]   slot_write;
    wire [HALVES-1:0]   context_write;
    wire                hit;
    wire                completion;
    wire                arm;
    wire                swap;
    wire [1:0]          reply_kind;
    wire                duplicate;
    wire                free;
    wire [SLOT_BITS-1:0] out_slot;
    wire [51:0]         out_key;
    wire [1:0]          out_generation;
    wire [1:0]          new_generation;
    wire [63:0]         out_context;
    wire [2:0]          count_corrected;
    wire [2:0]          count_uncorrectable;
    wire [2:0]          count_removed;

    rct_tile_modify #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_modify (
        .valid                  (modify_valid),
        .kind                   (modify_kind),
        .key                    (modify_key),
        .entry_key              (modify_entry_key),
        .hint_valid             (modify_hint_valid),
        .slot                   (modify_slot),
        .generation             (modify_generation),
        .inject                 (modify_inject),
        .entry_context          (modify_entry_context),
        .victim                 (random[SLOT_BITS-1:0]),
        .forward_write          (modify_forward_write),
        .forward_retire         (modify_forward_retire),
        .context_forward_write  (modify_context_forward_write),
        .context_forward_retire (modify_context_forward_retire),
        .memory_view            (modify_view),
        .memory_corrected       (modify_corrected),
        .memory_uncorrectable   (modify_uncorrectable),
        .memory_syndrome        (modify_syndrome),
        .memory_context         (modify_context),
        .write_view             (write_view),
        .write_corrected        (write_corrected),
        .write_uncorrectable    (write_uncorrectable),
        .write_syndrome         (write_syndrome),
        .write_context          (write_context),
        .retire_view            (retire_view),
        .retire_corrected       (retire_corrected),
        .retire_uncorrectable   (retire_uncorrectable),
        .retire_syndrome        (retire_syndrome),
        .retire_context         (retire_context),
        .retire_key_equal       (modify_retire_key_equal),
        .mask_data              (mask_data),
        .mask_corrected         (mask_corrected),
        .mask_uncorrectable     (mask_uncorrectable),
        .mask_syndrome          (mask_syndrome),
        .row_view               (row_view),
        .row_corrected          (row_corrected),
        .row_uncorrectable      (row_uncorrectable),
        .row_syndrome           (row_syndrome),
        .row_inject             (row_inject),
        .row_context            (row_new_context),
        .slot_write             (slot_write),
        .context_write          (context_write),
        .hit                    (hit),
        .completion             (completion),
        .arm                    (arm),
        .swap                   (swap),
        .reply_kind             (reply_kind),
        .duplicate              (duplicate),
        .free                   (free),
        .out_slot               (out_slot),
        .out_key                (out_key),
        .out_generation         (out_generation),
        .new_generation         (new_generation),
        .out_context            (out_context),
        .count_corrected        (count_corrected),
        .count_uncorrectable    (count_uncorrectable),
        .count_removed          (count_removed)
    );

    // Write stage, which is also the newest entry of the window
    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_count_corrected <= 3'd0;
            write_count_uncorrectable <= 3'd0;
            write_count_removed <= 3'd0;
        end else begin
            write_valid <= modify_valid;
            write_count_corrected <= count_corrected;
            write_count_uncorrectable <= count_uncorrectable;
            write_count_removed <= count_removed;
        end
    end

    always @(posedge clk) begin
        if (modify_valid) begin
            write_kind <= modify_kind;
            write_bucket <= modify_bucket;
            write_view <= row_view;
            write_corrected <= row_corrected;
            write_uncorrectable <= row_uncorrectable;
            write_syndrome <= row_syndrome;
            write_inject <= row_inject;
            write_context <= row_new_context;
            write_context_valid <= modify_context_valid;
            write_slot_write <= slot_write;
            write_context_write <= context_write;
            write_hit <= hit;
            write_completion <= completion;
            write_arm <= arm;
            write_swap <= swap;
            write_reply_kind <= reply_kind;
            write_duplicate <= duplicate;
            write_free <= free;
            write_out_slot <= out_slot;
            write_out_key <= out_key;
            write_out_generation <= out_generation;
            write_new_generation <= new_generation;
            write_out_context <= out_context;
            write_probe_tag <= modify_probe_tag;
            write_probe_id <= modify_probe_id;
            write_update_tag <= modify_update_tag;
            write_stash <= modify_stash;
            write_deadline <= modify_deadline;
        end
    end

    // Retire stage, the older entry of the window; its matches were found in the read stage
    always @(posedge clk) begin
        if (write_valid) begin
            retire_view <= write_view;
            retire_corrected <= write_corrected;
            retire_uncorrectable <= write_uncorrectable;
            retire_syndrome <= write_syndrome;
            retire_context <= write_context;
        end
    end

    // Outputs of the write stage
    wire write_probe  = write_valid && (write_kind == KIND_PROBE);
    wire write_update = write_valid && ((write_kind == KIND_FIND) || (write_kind == KIND_PUT));
    wire write_expiry = write_valid && (write_kind == KIND_EXPIRY);
    wire write_put    = write_valid && (write_kind == KIND_PUT);

    wire [1:0] reply_slot = {{(2-SLOT_BITS){1'b0}}, write_out_slot};

    assign result_push = write_probe;
    assign result_data = {write_hit, write_probe_id};

    assign completion_push = write_valid && write_completion;
    assign completion_data = {write_probe_tag, 1'b0, write_expiry, write_out_key[51:20], write_out_context};

    assign reply_push = write_update;
    assign reply_data = {write_update_tag, write_reply_kind, write_duplicate, write_free, reply_slot,
                         write_out_key, write_out_generation, write_swap ? write_out_context : 64'd0};

    assign arm_push = write_valid && write_arm;
    assign arm_data = {BANK[0], write_bucket, write_out_slot, write_new_generation, write_deadline,
                       write_swap, write_stash};

    assign unreserve_completion = (write_probe || write_expiry) && !write_completion;
    assign unreserve_arm        = write_put && !write_arm;

    // Events
    // Events as counts of the cycle, since one read can correct or lose all four slots of a row
    assign event_removed       = write_count_removed;
    assign event_corrected     = write_count_corrected;
    assign event_uncorrectable = write_count_uncorrectable;

endmodule
