// Modify stage of a bank: the one place where a bucket changes, one operation a cycle in order.
// It takes the newest row (the write stage, then the retire stage of the in-flight window, then
// the corrected read), decides the operation, and merges only the operation's own slot into that
// row. Uncorrectable slots count as empty and are cleared when their half of the row is written.
module rct_tile_modify #(
    parameter SLOTS_PER_BUCKET = 4,
    parameter SLOT_BITS = (SLOTS_PER_BUCKET == 4) ? 2 : 1,
    parameter HALVES = SLOTS_PER_BUCKET / 2
) (
    // Operation
    input  wire                             valid,
    input  wire [1:0]                       kind,
    input  wire [51:0]                      key,
    input  wire [51:0]                      entry_key,
    input  wire                             hint_valid,
    input  wire [SLOT_BITS-1:0]             slot,
    input  wire [1:0]                       generation,
    input  wire                             inject,
    input  wire [63:0]                      entry_context,
    input  wire [SLOT_BITS-1:0]             victim,

    // Rows: corrected read, write stage and retire stage
    input  wire                             forward_write,
    input  wire                             forward_retire,
    input  wire                             context_forward_write,
    input  wire                             context_forward_retire,
    input  wire [SLOTS_PER_BUCKET*57-1:0]   memory_view,
    input  wire [SLOTS_PER_BUCKET-1:0]      memory_corrected,
    input  wire [SLOTS_PER_BUCKET-1:0]      memory_uncorrectable,
    input  wire [SLOTS_PER_BUCKET*6-1:0]    memory_syndrome,
    input  wire [SLOTS_PER_BUCKET*64-1:0]   memory_context,
    input  wire [SLOTS_PER_BUCKET*57-1:0]   write_view,
    input  wire [SLOTS_PER_BUCKET-1:0]      write_corrected,
    input  wire [SLOTS_PER_BUCKET-1:0]      write_uncorrectable,
    input  wire [SLOTS_PER_BUCKET*6-1:0]    write_syndrome,
    input  wire [SLOTS_PER_BUCKET*64-1:0]   write_context,
    input  wire [SLOTS_PER_BUCKET*57-1:0]   retire_view,
    input  wire [SLOTS_PER_BUCKET-1:0]      retire_corrected,
    input  wire [SLOTS_PER_BUCKET-1:0]      retire_uncorrectable,
    input  wire [SLOTS_PER_BUCKET*6-1:0]    retire_syndrome,
    input  wire [SLOTS_PER_BUCKET*64-1:0]   retire_context,
    input  wire [SLOTS_PER_BUCKET-1:0]      retire_key_equal,

    // Error injection, as a read of the injected word would see it
    input  wire [56:0]                      mask_data,
    input  wire                             mask_corrected,
    input  wire                             mask_uncorrectable,
    input  wire [5:0]                       mask_syndrome,

    // New row
    output reg  [SLOTS_PER_BUCKET*57-1:0]   row_view,
    output reg  [SLOTS_PER_BUCKET-1:0]      row_corrected,
    output reg  [SLOTS_PER_BUCKET-1:0]      row_uncorrectable,
    output reg  [SLOTS_PER_BUCKET*6-1:0]    row_syndrome,
    output reg  [SLOTS_PER_BUCKET-1:0]      row_inject,
    output reg  [SLOTS_PER_BUCKET*64-1:0]   row_context,
    output reg  [HALVES-1:0]                slot_write,
    output reg  [HALVES-1:0]                context_write,

    // Outcome
    output wire                             hit,
    output wire                             completion,
    output wire                             arm,
    output wire                             swap,
    output wire [1:0]                       reply_kind,
    output wire                             duplicate,
    output wire                             free,
    output reg  [SLOT_BITS-1:0]             out_slot,
    output wire [51:0]                      out_key,
    output wire [1:0]                       out_generation,
    output wire [1:0]                       new_generation,
    output reg  [63:0]                      out_context,
    output reg  [2:0]                       count_corrected,
    output reg  [2:0]                       count_uncorrectable,
    output reg  [2:0]                       count_removed
);

    localparam SLOTS = SLOTS_PER_BUCKET;

    localparam [1:0] KIND_PROBE  = 2'd0;
    localparam [1:0] KIND_FIND   = 2'd1;
    localparam [1:0] KIND_PUT    = 2'd2;
    localparam [1:0] KIND_EXPIRY = 2'd3;

    localparam [1:0] REPLY_FIND    = 2'd0;
    localparam [1:0] REPLY_PLACED  = 2'd1;
    localparam [1:0] REPLY_SWAPPED = 2'd2;
    localparam [1:0] REPLY_FULL    = 2'd3;

    // Newest row
    wire [SLOTS*57-1:0] newest_view          = forward_write ? write_view
                                             : forward_retire ? retire_view : memory_view;
    wire [SLOTS-1:0]    newest_corrected     = forward_write ? write_corrected
                                             : forward_retire ? retire_corrected : memory_corrected;
    wire [SLOTS-1:0]    newest_uncorrectable = forward_write ? write_uncorrectable
                                             : forward_retire ? retire_uncorrectable : memory_uncorrectable;
    wire [SLOTS*6-1:0]  newest_syndrome      = forward_write ? write_syndrome
                                             : forward_retire ? retire_syndrome : memory_syndrome;
    wire [SLOTS*64-1:0] newest_context       = context_forward_write ? write_context
                                             : context_forward_retire ? retire_context : memory_context;

    // Slot tests. Keys are compared in every source at once and the results chosen after, so the
    // forwarding choice stays off the compare; the retire row was compared in the read stage.
    reg [SLOTS-1:0] usable;
    reg [SLOTS-1:0] memory_key_equal;
    reg [SLOTS-1:0] write_key_equal;
    reg [SLOTS-1:0] key_equal;
    reg [SLOTS-1:0] generation_equal;
    reg [SLOTS-1:0] slot_select;
    reg [SLOTS-1:0] victim_select;

    integer index;

    always @(*) begin
        for (index = 0; index < SLOTS; index = index + 1) begin
            usable[index] = newest_view[index*57] && !newest_uncorrectable[index];
            memory_key_equal[index] = memory_view[index*57+3 +: 52] == key;
            write_key_equal[index] = write_view[index*57+3 +: 52] == key;
            key_equal[index] = forward_write ? write_key_equal[index]
                             : forward_retire ? retire_key_equal[index] : memory_key_equal[index];
            generation_equal[index] = newest_view[index*57+1 +: 2] == generation;
            slot_select[index] = slot == index[SLOT_BITS-1:0];
            victim_select[index] = victim == index[SLOT_BITS-1:0];
        end
    end

    wire [SLOTS-1:0] hits = usable & key_equal;
    wire [SLOTS-1:0] empty = ~usable;

    reg [SLOTS-1:0] first_hit;
    reg [SLOTS-1:0] first_empty;
    reg             hit_found;
    reg             empty_found;

    always @(*) begin
        hit_found = 1'b0;
        empty_found = 1'b0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            first_hit[index] = hits[index] && !hit_found;
            first_empty[index] = empty[index] && !empty_found;
            hit_found = hit_found || hits[index];
            empty_found = empty_found || empty[index];
        end
    end

    // Decision
    wire is_probe  = valid && (kind == KIND_PROBE);
    wire is_find   = valid && (kind == KIND_FIND);
    wire is_put    = valid && (kind == KIND_PUT);
    wire is_expiry = valid && (kind == KIND_EXPIRY);

    wire hint_holds    = hint_valid && |(slot_select & usable & key_equal & generation_equal);
    wire expiry_match  = |(slot_select & usable & generation_equal);
    wire expiry_lost   = |(slot_select & newest_uncorrectable);
    wire put_swap      = is_put && hint_holds;
    wire put_place     = is_put && !hint_holds && empty_found;
    wire writes_entry  = put_swap || put_place;

    wire [SLOTS-1:0] target = is_probe ? first_hit
                            : (is_expiry && (expiry_match || expiry_lost)) ? slot_select
                            : put_swap ? slot_select
                            : put_place ? first_empty
                            : {SLOTS{1'b0}};

    wire [SLOTS-1:0] out_select = is_probe ? first_hit
                                : (is_expiry || put_swap) ? slot_select
                                : put_place ? first_empty
                                : victim_select;

    // New row
    reg [HALVES-1:0] half_written;
    reg [SLOTS-1:0]  cleared;
    reg [56:0]       entry_view;

    always @(*) begin
        for (index = 0; index < HALVES; index = index + 1) begin
            half_written[index] = |target[2*index +: 2];
            slot_write[index] = half_written[index];
            context_write[index] = half_written[index] && writes_entry;
        end

        for (index = 0; index < SLOTS; index = index + 1) begin
            cleared[index] = half_written[index/2] && newest_uncorrectable[index] && !target[index];

            entry_view = {2'b00, entry_key, newest_view[index*57+1 +: 2] + 2'd1, 1'b1};

            row_view[index*57 +: 57] = newest_view[index*57 +: 57];
            row_corrected[index] = newest_corrected[index];
            row_uncorrectable[index] = newest_uncorrectable[index];
            row_syndrome[index*6 +: 6] = newest_syndrome[index*6 +: 6];
            row_inject[index] = 1'b0;
            row_context[index*64 +: 64] = newest_context[index*64 +: 64];

            if (target[index] && writes_entry) begin
                row_view[index*57 +: 57] = inject ? (entry_view ^ mask_data) : entry_view;
                row_corrected[index] = inject && mask_corrected;
                row_uncorrectable[index] = inject && mask_uncorrectable;
                row_syndrome[index*6 +: 6] = mask_syndrome;
                row_inject[index] = inject;
                row_context[index*64 +: 64] = entry_context;
            end else if (target[index] || cleared[index]) begin
                row_view[index*57] = 1'b0;
                row_corrected[index] = 1'b0;
                row_uncorrectable[index] = 1'b0;
            end
        end
    end

    // Outcome fields
    reg [51:0] selected_key;
    reg [1:0]  selected_generation;

    always @(*) begin
        out_slot = {SLOT_BITS{1'b0}};
        selected_key = 52'd0;
        selected_generation = 2'd0;
        out_context = 64'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            if (out_select[index]) begin
                out_slot = out_slot | index[SLOT_BITS-1:0];
                selected_key = selected_key | newest_view[index*57+3 +: 52];
                selected_generation = selected_generation | newest_view[index*57+1 +: 2];
                out_context = out_context | newest_context[index*64 +: 64];
            end
        end
    end

    assign hit            = hit_found;
    assign completion     = (is_probe && hit_found) || (is_expiry && expiry_match);
    assign arm            = writes_entry;
    assign swap           = put_swap;
    assign duplicate      = is_find && hit_found;
    assign free           = empty_found;
    assign new_generation = selected_generation + 2'd1;
    assign out_key        = put_place ? entry_key : selected_key;
    assign out_generation = put_place ? new_generation : selected_generation;
    assign reply_kind     = is_find ? REPLY_FIND
                          : put_swap ? REPLY_SWAPPED
                          : put_place ? REPLY_PLACED
                          : REPLY_FULL;

    // Events: errors in every slot read, and every entry that leaves the bank
    always @(*) begin
        count_corrected = 3'd0;
        count_uncorrectable = 3'd0;
        count_removed = {2'b00, completion};
        for (index = 0; index < SLOTS; index = index + 1) begin
            count_corrected = count_corrected + {2'b00, valid && newest_corrected[index]};
            count_uncorrectable = count_uncorrectable + {2'b00, valid && newest_uncorrectable[index]};
            count_removed = count_removed + {2'b00, (target[index] || cleared[index]) && newest_uncorrectable[index]};
        end
    end

endmodule
