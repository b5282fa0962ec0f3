// Join table of the lookups sent to the tiles, indexed by lookup ID. IDs are given out in turn, and a
// lookup waits while the next ID is still in use; the table holds 32 lookups, so IDs run from 0 to 31.
// When both tiles have answered without a hit, the entry owes an unmatched completion. The cycle's
// own completer is offered straight from the result registers, and others wait as owed and go first.
module rct_top_dispatch_join (
    input  wire         clk,
    input  wire         reset,

    output wire         id_free,
    output wire [5:0]   next_id,
    input  wire         accept,
    input  wire         dispatch,
    input  wire [51:0]  key,
    input  wire [29:0]  tag,

    input  wire [3:0]   result_valid,
    input  wire [3:0]   result_hit,
    input  wire [23:0]  result_id,

    output wire         request,
    output wire [127:0] data,
    input  wire         grant
);

    localparam ENTRIES = 32;

    reg [ENTRIES-1:0] busy;
    reg [ENTRIES-1:0] got_a;
    reg [ENTRIES-1:0] got_b;
    reg [ENTRIES-1:0] hit;
    reg [ENTRIES-1:0] owed;
    reg [81:0]        entry [0:ENTRIES-1];

    reg [3:0]  captured_valid;
    reg [3:0]  captured_hit;
    reg [23:0] captured_id;

    reg        owed_pick_valid;
    reg [4:0]  owed_pick_id;
    reg [4:0]  next_entry;

    assign next_id = {1'b0, next_entry};

    integer e;
    integer slice;

    // Result input registers
    always @(posedge clk) begin
        if (reset) begin
            captured_valid <= 4'b0;
        end else begin
            captured_valid <= result_valid;
        end
        captured_hit <= result_hit;
        captured_id  <= result_id;
    end

    // Arrivals per entry
    reg [ENTRIES-1:0] arrive_a;
    reg [ENTRIES-1:0] arrive_b;
    reg [ENTRIES-1:0] arrive_hit;
    reg [ENTRIES-1:0] slice_match [0:3];

    always @* begin
        for (slice = 0; slice < 4; slice = slice + 1) begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                slice_match[slice][e] = captured_valid[slice] && (captured_id[6*slice +: 6] == {1'b0, e[4:0]});
            end
        end
        arrive_a   = slice_match[0] | slice_match[1];
        arrive_b   = slice_match[2] | slice_match[3];
        arrive_hit = (slice_match[0] & {ENTRIES{captured_hit[0]}})
                   | (slice_match[1] & {ENTRIES{captured_hit[1]}})
                   | (slice_match[2] & {ENTRIES{captured_hit[2]}})
                   | (slice_match[3] & {ENTRIES{captured_hit[3]}});
    end

    wire [ENTRIES-1:0] hit_all   = hit | arrive_hit;
    wire [ENTRIES-1:0] complete  = busy & (got_a | arrive_a) & (got_b | arrive_b) & (arrive_a | arrive_b);
    wire [ENTRIES-1:0] unmatched = complete & ~hit_all;
    wire [ENTRIES-1:0] hit_done  = complete & hit_all;

    // Direct offer: table B results first, since a pair that arrives together completes on B
    wire       direct_valid = |captured_valid;
    wire [5:0] direct_id    = captured_valid[2] ? captured_id[17:12] :
                              captured_valid[3] ? captured_id[23:18] :
                              captured_valid[0] ? captured_id[5:0]   :
                                                  captured_id[11:6];
    wire [4:0] direct_entry = direct_id[4:0];

    reg [ENTRIES-1:0] direct_onehot;
    reg [ENTRIES-1:0] owed_onehot;
    reg [ENTRIES-1:0] alloc_onehot;

    always @* begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            direct_onehot[e] = direct_valid && (direct_id == {1'b0, e[4:0]});
            owed_onehot[e]   = owed_pick_valid && (owed_pick_id == e[4:0]);
            alloc_onehot[e]  = dispatch && (next_entry == e[4:0]);
        end
    end

    wire               direct_unmatched = |(direct_onehot & unmatched);
    wire [ENTRIES-1:0] direct_served    = direct_onehot & unmatched & {ENTRIES{grant && !owed_pick_valid}};
    wire [ENTRIES-1:0] owed_served      = owed_onehot & {ENTRIES{grant}};

    assign request = owed_pick_valid || direct_unmatched;

    wire [4:0]  serve_id = owed_pick_valid ? owed_pick_id : direct_entry;
    wire [81:0] served   = entry[serve_id];

    assign data = {served[81:52], 2'd2, served[51:20], 44'd0, served[19:0]};

    // Entry state. The oldest owed completion goes first, so that a steady stream of unmatched
    // lookups cannot pass over one entry until the IDs wrap onto it. IDs are given out in turn, so
    // the entries from the next ID upwards were given out before those below it.
    wire [ENTRIES-1:0] owed_next = (owed & ~owed_served) | (unmatched & ~direct_served);
    wire [ENTRIES-1:0] owed_upper;
    wire [ENTRIES-1:0] owed_lower;
    reg  [ENTRIES-1:0] older;

    always @* begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            older[e] = e[4:0] >= next_entry;
        end
    end

    rct_top_dispatch_first #(.N(ENTRIES)) u_owed_upper (.request(owed_next & older), .grant(owed_upper));
    rct_top_dispatch_first #(.N(ENTRIES)) u_owed_lower (.request(owed_next), .grant(owed_lower));

    wire [ENTRIES-1:0] owed_first = (|owed_upper) ? owed_upper : owed_lower;

    reg [4:0] owed_first_id;

    always @* begin
        owed_first_id = 5'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            if (owed_first[e]) begin
                owed_first_id = owed_first_id | e[4:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            busy            <= {ENTRIES{1'b0}};
            got_a           <= {ENTRIES{1'b0}};
            got_b           <= {ENTRIES{1'b0}};
            hit             <= {ENTRIES{1'b0}};
            owed            <= {ENTRIES{1'b0}};
            owed_pick_valid <= 1'b0;
            owed_pick_id    <= 5'd0;
            next_entry      <= 5'd0;
        end else begin
            busy            <= (busy & ~hit_done & ~direct_served & ~owed_served) | alloc_onehot;
            got_a           <= (got_a | arrive_a) & ~alloc_onehot;
            got_b           <= (got_b | arrive_b) & ~alloc_onehot;
            hit             <= hit_all & ~alloc_onehot;
            owed            <= owed_next;
            owed_pick_valid <= |owed_next;
            owed_pick_id    <= owed_first_id;
            if (accept) begin
                next_entry <= next_entry + 5'd1;
            end
        end
    end

    // Lookup data, written for every accepted lookup into the free entry at the next ID
    reg [ENTRIES-1:0] write_onehot;

    always @* begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            write_onehot[e] = accept && (next_entry == e[4:0]);
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            if (write_onehot[e]) begin
                entry[e] <= {tag, key};
            end
        end
    end

    assign id_free = !busy[next_entry];

endmodule
