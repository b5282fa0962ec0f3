`include "rct_config.vh"

// Ingress and hash stages of the insert and lookup streams.
// Each stream enters a two-entry skid buffer beside its pins and is hashed with both seeds into the
// register that the dispatcher reads. An insert keeps the tick count of its acceptance and gets its
// deadline in the hash stage. Configuration packets leave the insert stream only once every insert
// ahead of them has been counted into the dispatcher, so the live-entry count is exact when a seed
// write or a status read is handled. A lookup takes the oldest insert of its key that is older than
// it and still held here, and an insert waits behind an older lookup of its key. A seed write behind
// a taken insert is refused. The insert port takes a packet only while the in-flight list has room
// for every insert held here and no ECC_INJECT write is held here, so no accepted insert waits here
// for the list or behind a write that waits for the masked insert.
module rct_top_ingress #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET,
    parameter BUCKET_BITS      = (SLOTS_PER_BUCKET == 2) ? 11 : 10
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   halt,
    input  wire                   open,
    input  wire                   insert_hold,

    input  wire                   ins_valid,
    output wire                   ins_ready,
    input  wire [121:0]           ins_data,
    input  wire                   lkp_valid,
    output wire                   lkp_ready,
    input  wire [81:0]            lkp_data,

    input  wire [13:0]            tick_count,
    input  wire [63:0]            seed_a,
    input  wire [63:0]            seed_b,
    input  wire [103:0]           class_timeouts,
    input  wire                   inject_pending,
    output wire                   inject_taken,
    output wire                   inject_sent,
    output wire                   inject_dropped,

    output wire                   config_valid,
    input  wire                   config_ready,
    output wire                   config_write,
    output wire [31:0]            config_address,
    output wire [63:0]            config_data,
    output wire                   config_after_take,
    output wire                   bad_opcode,

    output reg                    insert_accepted,
    output reg                    lookup_accepted,
    output reg                    insert_sent,

    output wire                   lookup_valid,
    input  wire                   lookup_ready,
    output reg  [51:0]            lookup_key,
    output reg  [29:0]            lookup_tag,
    output reg  [BUCKET_BITS-1:0] lookup_bucket_a,
    output reg  [BUCKET_BITS-1:0] lookup_bucket_b,
    output wire                   lookup_taken,
    output wire [63:0]            lookup_taken_context,

    output wire                   insert_valid,
    input  wire                   insert_ready,
    input  wire [4:0]             insert_free_entries,
    output reg  [51:0]            insert_key,
    output reg  [63:0]            insert_context,
    output reg  [13:0]            insert_deadline,
    output reg                    insert_inject,
    output reg  [BUCKET_BITS-1:0] insert_bucket_a,
    output reg  [BUCKET_BITS-1:0] insert_bucket_b
);

    localparam OPCODE_INSERT = 3'd0;
    localparam OPCODE_WRITE  = 3'd1;
    localparam OPCODE_READ   = 3'd2;

    localparam [31:0] ADDRESS_ECC_INJECT = 32'h11;

    // Accepted transfers, for the counters
    always @(posedge clk) begin
        if (reset) begin
            insert_accepted <= 1'b0;
            lookup_accepted <= 1'b0;
        end else begin
            insert_accepted <= ins_valid & ins_ready & (ins_data[121:119] == OPCODE_INSERT);
            lookup_accepted <= lkp_valid & lkp_ready;
        end
    end

    // Insert ingress, with the tick count of acceptance
    wire         insert_head_valid;
    wire         insert_head_ready;
    wire [143:0] insert_head;
    wire         insert_spare_valid;
    wire [143:0] insert_spare;

    reg  [7:0] lookup_count;
    wire       insert_room;
    wire       inject_held;

    rct_top_skid #(
        .WIDTH (144)
    ) u_insert_skid (
        .clk       (clk),
        .reset     (reset),
        .halt      (halt),
        .open      (open & ~insert_hold & insert_room & ~inject_held),
        .in_valid  (ins_valid),
        .in_ready  (ins_ready),
        .in_data   ({lookup_count, tick_count, ins_data}),
        .out_valid (insert_head_valid),
        .out_ready (insert_head_ready),
        .out_data  (insert_head),
        .spare_valid (insert_spare_valid),
        .spare_data  (insert_spare)
    );

    wire [51:0] head_key     = insert_head[51:0];
    wire [63:0] head_context = insert_head[115:52];
    wire [2:0]  head_class   = insert_head[118:116];
    wire [2:0]  head_opcode  = insert_head[121:119];
    wire [13:0] head_tick    = insert_head[135:122];
    wire [7:0]  head_stamp   = insert_head[143:136];

    // Split by opcode
    wire head_insert  = head_opcode == OPCODE_INSERT;
    wire head_config  = (head_opcode == OPCODE_WRITE) | (head_opcode == OPCODE_READ);
    reg  insert_held;
    reg  insert_cancel;
    wire insert_go    = insert_valid & insert_ready;
    wire insert_free  = ~insert_held | insert_go | insert_cancel;
    wire config_clear = ~insert_held & ~insert_sent;

    assign config_valid   = insert_head_valid & head_config & config_clear;
    assign config_write   = head_opcode == OPCODE_WRITE;
    assign config_address = insert_head[51:20];
    assign config_data    = head_context;
    assign bad_opcode     = insert_head_valid & ~head_insert & ~head_config;

    assign insert_head_ready = head_insert ? insert_free :
                               head_config ? config_ready & config_clear :
                               1'b1;

    wire insert_load = insert_head_valid & head_insert & insert_free;

    // A mask attached to an insert that a lookup takes is dropped with the insert, and no later
    // entry gets it.
    assign inject_taken   = insert_load & inject_pending;
    assign inject_sent    = insert_go & insert_inject;
    assign inject_dropped = insert_held & insert_cancel & insert_inject & insert_free;

    // Insert hash stage
    wire [12:0]            class_timeout = class_timeouts[13 * head_class +: 13];
    wire [BUCKET_BITS-1:0] insert_hash_a;
    wire [BUCKET_BITS-1:0] insert_hash_b;

    rct_top_hash #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_insert_hash_a (
        .key    (head_key),
        .seed   (seed_a),
        .bucket (insert_hash_a)
    );

    rct_top_hash #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_insert_hash_b (
        .key    (head_key),
        .seed   (seed_b),
        .bucket (insert_hash_b)
    );

    always @(posedge clk) begin
        if (reset) begin
            insert_held <= 1'b0;
            insert_sent <= 1'b0;
        end else begin
            if (insert_free) begin
                insert_held <= insert_head_valid & head_insert;
            end
            insert_sent <= insert_go;
        end
    end

    reg [7:0] insert_stamp;

    always @(posedge clk) begin
        if (insert_load) begin
            insert_key      <= head_key;
            insert_context  <= head_context;
            insert_deadline <= head_tick + {1'b0, class_timeout};
            insert_inject   <= inject_pending;
            insert_bucket_a <= insert_hash_a;
            insert_bucket_b <= insert_hash_b;
            insert_stamp    <= head_stamp;
        end
    end

    // Lookup ingress
    wire        lookup_head_valid;
    wire        lookup_free;
    wire [81:0] lookup_head;
    wire        lookup_spare_valid;
    wire [81:0] lookup_spare;

    rct_top_skid #(
        .WIDTH (82)
    ) u_lookup_skid (
        .clk       (clk),
        .reset     (reset),
        .halt      (halt),
        .open      (open),
        .in_valid  (lkp_valid),
        .in_ready  (lkp_ready),
        .in_data   (lkp_data),
        .out_valid (lookup_head_valid),
        .out_ready (lookup_free),
        .out_data  (lookup_head),
        .spare_valid (lookup_spare_valid),
        .spare_data  (lookup_spare)
    );

    // Lookup hash stage
    wire [BUCKET_BITS-1:0] lookup_hash_a;
    wire [BUCKET_BITS-1:0] lookup_hash_b;

    rct_top_hash #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_lookup_hash_a (
        .key    (lookup_head[51:0]),
        .seed   (seed_a),
        .bucket (lookup_hash_a)
    );

    rct_top_hash #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_lookup_hash_b (
        .key    (lookup_head[51:0]),
        .seed   (seed_b),
        .bucket (lookup_hash_b)
    );

    reg lookup_held;

    always @(posedge clk) begin
        if (reset) begin
            lookup_held <= 1'b0;
        end else if (lookup_free) begin
            lookup_held <= lookup_head_valid;
        end
    end

    always @(posedge clk) begin
        if (lookup_head_valid & lookup_free) begin
            lookup_key      <= lookup_head[51:0];
            lookup_tag      <= lookup_head[81:52];
            lookup_bucket_a <= lookup_hash_a;
            lookup_bucket_b <= lookup_hash_b;
        end
    end

    // Lookups accepted at the pins and lookups taken by the dispatcher
    reg [7:0] lookup_done;

    always @(posedge clk) begin
        if (reset) begin
            lookup_count <= 8'd0;
            lookup_done  <= 8'd0;
        end else begin
            lookup_count <= lookup_count + {7'd0, lkp_valid & lkp_ready};
            lookup_done  <= lookup_done + {7'd0, lookup_valid & lookup_ready};
        end
    end

    // An insert must not pass an older lookup of its key, which would then match it. Completion
    // backpressure can hold a lookup here while later inserts flow on, so the insert waits while
    // an older lookup is held and one held lookup has its key. At most three lookups are held, so
    // an insert is marked at acceptance if any is, and the mark of each insert entry clears once
    // the count of lookups taken reaches its stamp. The mark keeps the order exact however long
    // the insert waits, where a bare compare of the two counts would wrap.
    wire mark_in    = lookup_count != lookup_done;
    wire head_clear = head_stamp == lookup_done;
    wire spare_clear = insert_spare[143:136] == lookup_done;
    wire hash_clear = insert_stamp == lookup_done;
    wire head_load  = ~insert_head_valid | insert_head_ready;

    reg head_mark;
    reg spare_mark;
    reg insert_mark;

    always @(posedge clk) begin
        if (~insert_spare_valid) begin
            spare_mark <= mark_in;
        end else begin
            spare_mark <= spare_mark & ~spare_clear;
        end
        if (head_load) begin
            head_mark <= insert_spare_valid ? spare_mark & ~spare_clear : mark_in;
        end else begin
            head_mark <= head_mark & ~head_clear;
        end
        if (insert_load) begin
            insert_mark <= head_mark & ~head_clear;
        end else begin
            insert_mark <= insert_mark & ~hash_clear;
        end
    end

    wire older_lookup_held = insert_mark & ~hash_clear;
    wire hash_key_match    = lookup_key == insert_key;

    wire lookup_key_held = (lookup_held & hash_key_match) |
                           (lookup_head_valid & (lookup_head[51:0] == insert_key)) |
                           (lookup_spare_valid & (lookup_spare[51:0] == insert_key));

    wire insert_wait = older_lookup_held & lookup_key_held;

    // A lookup must also find every insert accepted before it, and such an insert can still be
    // held here, for instance while the in-flight list is full. The lookup takes the oldest held
    // insert of its key whose mark is clear, and that insert is dropped once the dispatcher takes
    // the lookup. The drop only sets a cancel flag, which keeps the dispatcher's ready off the
    // enables of the insert stages. A cancelled insert leaves the hash register in its turn
    // without being offered.
    reg head_cancel;
    reg spare_cancel;

    wire spare_insert    = insert_spare_valid & (insert_spare[121:119] == OPCODE_INSERT);
    wire hash_candidate  = insert_held & ~insert_cancel & ~older_lookup_held & hash_key_match;
    wire head_candidate  = insert_head_valid & head_insert & ~head_cancel & ~(head_mark & ~head_clear) &
                           (head_key == lookup_key);
    wire spare_candidate = spare_insert & ~spare_cancel & ~(spare_mark & ~spare_clear) &
                           (insert_spare[51:0] == lookup_key);

    assign lookup_valid = lookup_held;
    assign lookup_free  = ~lookup_held | lookup_ready;

    assign lookup_taken         = hash_candidate | head_candidate | spare_candidate;
    assign lookup_taken_context = hash_candidate ? insert_context :
                                  head_candidate ? head_context :
                                                   insert_spare[115:52];

    wire take       = lookup_valid & lookup_ready & lookup_taken;
    wire take_hash  = take & hash_candidate;
    wire take_head  = take & ~hash_candidate & head_candidate;
    wire take_spare = take & ~hash_candidate & ~head_candidate;

    // Cancel flags move with their entries
    always @(posedge clk) begin
        if (reset) begin
            insert_cancel <= 1'b0;
            head_cancel   <= 1'b0;
            spare_cancel  <= 1'b0;
        end else begin
            if (insert_free) begin
                insert_cancel <= head_cancel | take_head;
            end else begin
                insert_cancel <= insert_cancel | take_hash;
            end
            if (head_load) begin
                head_cancel <= insert_spare_valid & (spare_cancel | take_spare);
            end else begin
                head_cancel <= head_cancel | take_head;
            end
            spare_cancel <= insert_spare_valid & (spare_cancel | take_spare);
        end
    end

    // A configuration packet behind a taken insert was accepted while that entry was live, so a
    // seed write there is refused as if the entry were still counted. The mark moves with the
    // packet like the cancel flags.
    reg head_after_take;
    reg spare_after_take;

    wire take_ahead_of_head  = take_hash;
    wire take_ahead_of_spare = take_hash | take_head;

    always @(posedge clk) begin
        if (reset) begin
            head_after_take  <= 1'b0;
            spare_after_take <= 1'b0;
        end else begin
            if (head_load) begin
                head_after_take <= insert_spare_valid & (spare_after_take | take_ahead_of_spare);
            end else begin
                head_after_take <= head_after_take | take_ahead_of_head;
            end
            spare_after_take <= insert_spare_valid & (spare_after_take | take_ahead_of_spare);
        end
    end

    assign config_after_take = head_after_take;

    // Room in the in-flight list. An insert that waited here for a full list would have its timeout
    // judged only once it entered, so the port takes a packet only while the list has a free entry
    // for each insert held here and for that packet. The ready is registered, so a packet taken in
    // this cycle is counted as an insert too.
    wire [1:0] held_inserts = {1'b0, spare_insert & ~spare_cancel} +
                              {1'b0, insert_head_valid & head_insert & ~head_cancel};
    wire [2:0] held_count   = {1'b0, held_inserts} + {2'd0, insert_held & ~insert_cancel};
    wire       room_one     = insert_free_entries > {2'd0, held_count};
    wire       room_two     = insert_free_entries > {2'd0, held_count} + 5'd1;

    assign insert_room = (ins_valid & ins_ready) ? room_two : room_one;

    // ECC_INJECT writes held here. Such a write can wait for the masked insert as long as that
    // insert's timeout, and an insert behind it here would have no due test, so the port takes
    // nothing more until the write has left. The ready is registered, so a write taken in this
    // cycle closes the port too.
    wire port_inject  = (ins_data[121:119] == OPCODE_WRITE) & (ins_data[51:20] == ADDRESS_ECC_INJECT);
    wire head_inject  = insert_head_valid & (head_opcode == OPCODE_WRITE) &
                        (insert_head[51:20] == ADDRESS_ECC_INJECT);
    wire spare_inject = insert_spare_valid & (insert_spare[121:119] == OPCODE_WRITE) &
                        (insert_spare[51:20] == ADDRESS_ECC_INJECT);

    assign inject_held = (ins_valid & ins_ready & port_inject) | head_inject | spare_inject;

    // While the lookup in the hash register has the insert's key, the insert is not offered: the
    // lookup takes it if the insert is older, and the insert waits otherwise. So an insert never
    // enters the in-flight list in the cycle in which a lookup takes it.
    assign insert_valid = insert_held & ~insert_cancel & ~insert_wait & ~(lookup_held & hash_key_match);

endmodule
