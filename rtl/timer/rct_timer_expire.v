// Expiry port of one tile, fed by the scan's records and by arms that were already due
module rct_timer_expire #(
    parameter TILE         = 0,
    parameter RECORD_DEPTH = 8
) (
    input  wire         clk,
    input  wire         reset,

    // scan records
    input  wire         record_push,
    input  wire [7:0]   record_row,
    input  wire [7:0]   record_mask,
    input  wire [15:0]  record_generation,
    output wire         record_room,

    // arms that were already due, from the SRAM engines' queues, engine k in slice k
    input  wire [3:0]   due_valid,
    input  wire [7:0]   due_tile,
    input  wire [43:0]  due_slot,
    input  wire [7:0]   due_generation,
    output wire [3:0]   due_pop,

    output wire         expire_valid,
    input  wire         expire_ready,
    output wire [10:0]  expire_slot,
    output wire [1:0]   expire_generation
);

    localparam [1:0] TILE_BITS = TILE;

    // The scan reserves room for the two rows behind the one it reads.
    wire        queued_valid;
    wire [31:0] queued;
    wire        queued_pop;

    rct_timer_fifo #(
        .WIDTH (32),
        .DEPTH (RECORD_DEPTH),
        .ROOM  (3)
    ) u_records (
        .clk       (clk),
        .reset     (reset),
        .push      (record_push),
        .push_data ({record_generation, record_mask, record_row}),
        .pop       (queued_pop),
        .out_valid (queued_valid),
        .out_data  (queued),
        .room      (record_room)
    );

    // record being sent, lowest entry first
    reg         active_valid;
    reg  [7:0]  active_row;
    reg  [7:0]  active_mask;
    reg  [15:0] active_generation;
    reg  [2:0]  active_entry;
    integer     bit_index;

    always @(*) begin
        active_entry = 3'd0;
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            if (active_mask[bit_index]) begin
                active_entry = bit_index[2:0];
            end
        end
    end

    wire [7:0] remaining = active_mask & (active_mask - 8'd1);

    // sources: the record, then the four engines
    wire        space;
    wire [4:0]  request;
    wire [4:0]  grant;
    wire [64:0] candidate;

    assign candidate[12:0] = {active_row, active_entry, active_generation[2*active_entry +: 2]};
    assign request[0] = active_valid & space;

    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : g_engine
            assign request[engine+1] = due_valid[engine] & (due_tile[2*engine +: 2] == TILE_BITS) & space;
            assign candidate[13*engine+13 +: 13] = {due_slot[11*engine +: 11], due_generation[2*engine +: 2]};
        end
    endgenerate

    rct_timer_arbiter #(
        .WIDTH (5)
    ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (request),
        .grant   (grant)
    );

    reg  [12:0] chosen;
    integer     choice;

    always @(*) begin
        chosen = 13'd0;
        for (choice = 0; choice < 5; choice = choice + 1) begin
            chosen = chosen | ({13{grant[choice]}} & candidate[13*choice +: 13]);
        end
    end

    assign due_pop = grant[4:1];

    // next record when the active one is sent
    wire active_done = ~active_valid | (grant[0] & ~(|remaining));

    assign queued_pop = active_done & queued_valid;

    always @(posedge clk) begin
        if (reset) begin
            active_valid <= 1'b0;
        end else if (active_done) begin
            active_valid <= queued_valid;
        end
    end

    always @(posedge clk) begin
        if (queued_pop) begin
            active_row <= queued[7:0];
            active_mask <= queued[15:8];
            active_generation <= queued[31:16];
        end else if (grant[0]) begin
            active_mask <= remaining;
        end
    end

    // output register
    rct_timer_skid #(
        .WIDTH (13)
    ) u_output (
        .clk       (clk),
        .reset     (reset),
        .enable    (1'b1),
        .in_valid  (|grant),
        .in_ready  (space),
        .in_data   (chosen),
        .out_valid (expire_valid),
        .out_ready (expire_ready),
        .out_data  ({expire_slot, expire_generation})
    );

endmodule
