// One wheel SRAM and the engine that performs arms on its rows.
// Each cycle one arm is taken, round robin, from the four tiles' queues, and merges its entry into the
// row buffer that already holds its row or into a free buffer whose row is read in the next cycle.
// A buffer is written back in a cycle that the scan leaves free, and until then it forwards its
// entries to later arms and to the scan. Every SRAM input comes from registers, so the arbitration
// ends at flip-flops and not at the macro pins.
module rct_timer_wheel_bank #(
    parameter BANK           = 0,
    parameter EXPIRE_DEPTH   = 4,
    parameter PREVIOUS_DEPTH = 4
) (
    input  wire         clk,
    input  wire         reset,

    // initialization and scan
    input  wire         init_write,
    input  wire [7:0]   init_address,
    input  wire         scan_owner,
    input  wire         scan_owner_next,
    input  wire         scan_read,
    input  wire [7:0]   scan_address,
    input  wire [7:0]   capture_address,
    output wire [127:0] capture_data,
    input  wire [10:0]  captured_rows,
    input  wire [13:0]  sweep_tick,
    input  wire [13:0]  last_sweep_tick,
    input  wire [13:0]  tick_count,

    // queue heads, tile j in slice j
    input  wire [3:0]   head_valid,
    input  wire [119:0] head_data,
    output wire [3:0]   head_pop,

    // arms that were already due
    output wire         expire_valid,
    output wire [1:0]   expire_tile,
    output wire [10:0]  expire_slot,
    output wire [1:0]   expire_generation,
    input  wire         expire_pop,

    // previous deadlines of swap arms
    output wire         previous_valid,
    output wire [3:0]   previous_stash,
    output wire [13:0]  previous_deadline,
    input  wire         previous_pop
);

    localparam [1:0] BANK_BITS = BANK;

    // SRAM
    wire         sram_enable;
    wire         sram_write;
    wire [7:0]   sram_address;
    wire [127:0] sram_write_data;
    wire [127:0] read_data;

    rct_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data)
    );

    // row buffers, buffer b in slice b
    reg  [1:0]   buffer_valid;
    reg  [1:0]   buffer_pending;
    reg  [1:0]   buffer_arriving;
    reg  [15:0]  buffer_address;
    reg  [15:0]  buffer_mask;
    reg  [255:0] buffer_data;
    reg  [255:0] buffer_row;

    integer row_buffer;
    integer row_entry;

    // newest row value, read data filling the entries that no arm has merged
    always @(*) begin
        for (row_buffer = 0; row_buffer < 2; row_buffer = row_buffer + 1) begin
            for (row_entry = 0; row_entry < 8; row_entry = row_entry + 1) begin
                if (buffer_arriving[row_buffer] && !buffer_mask[8*row_buffer+row_entry]) begin
                    buffer_row[128*row_buffer+16*row_entry +: 16] = read_data[16*row_entry +: 16];
                end else begin
                    buffer_row[128*row_buffer+16*row_entry +: 16] = buffer_data[128*row_buffer+16*row_entry +: 16];
                end
            end
        end
    end

    // SRAM schedule: the read promised last cycle, else a write-back
    wire [1:0] buffer_held = buffer_valid & ~buffer_pending & ~buffer_arriving;
    wire       read_now = |buffer_pending;
    wire       read_select = buffer_pending[1];
    wire       write_now = ~scan_owner & ~init_write & ~read_now & (|buffer_held);
    wire       write_select = ~buffer_held[0];
    wire [1:0] written = {write_now & write_select, write_now & ~write_select};

    // A new buffer is read in the next cycle, so that cycle must not belong to the scan. The buffer
    // being written back can be taken again, because its row is read after the write.
    wire [1:0] buffer_free = ~buffer_valid | written;
    wire       allocate_ready = ~scan_owner_next & ~init_write & (|buffer_free);
    wire       allocate_select = ~buffer_free[0];

    // Both queues keep places for the arms in the stages behind the pick.
    wire       expire_room;
    wire       previous_room;

    // candidates
    wire [3:0]  hit_0;
    wire [3:0]  hit_1;
    wire [3:0]  request;
    wire [55:0] candidate_previous;

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_candidate
            localparam [1:0] TILE_BITS = tile;

            wire [7:0]  address = {TILE_BITS, head_data[30*tile+3 +: 6]};
            wire [2:0]  entry = head_data[30*tile +: 3];
            wire        swap = head_data[30*tile+25];
            wire        hit = hit_0[tile] | hit_1[tile];
            wire        room = expire_room & (~swap | previous_room);

            // A swap needs the entry's old value, which a buffer still waiting for its read lacks.
            wire        unread_0 = buffer_pending[0] & ~buffer_mask[{1'b0, entry}];
            wire        unread_1 = buffer_pending[1] & ~buffer_mask[{1'b1, entry}];
            wire        merge_ready = ~swap | ~(hit_0[tile] & unread_0) & ~(hit_1[tile] & unread_1);

            wire [13:0] previous_0 = buffer_row[16*entry +: 14];
            wire [13:0] previous_1 = buffer_row[128+16*entry +: 14];

            // a buffer being written back no longer takes merges
            assign hit_0[tile] = buffer_valid[0] & ~written[0] & (buffer_address[7:0] == address);
            assign hit_1[tile] = buffer_valid[1] & ~written[1] & (buffer_address[15:8] == address);
            assign request[tile] = head_valid[tile] & room & (hit ? merge_ready : allocate_ready);
            assign candidate_previous[14*tile +: 14] = hit_1[tile] ? previous_1 : previous_0;
        end
    endgenerate

    wire [3:0] grant;

    rct_timer_arbiter #(
        .WIDTH (4)
    ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (request),
        .grant   (grant)
    );

    assign head_pop = grant;

    // chosen arm
    reg  [29:0] chosen;
    reg         chosen_hit_0;
    reg         chosen_hit_1;
    reg  [13:0] chosen_previous;
    integer     choice;

    always @(*) begin
        chosen = 30'd0;
        chosen_hit_0 = 1'b0;
        chosen_hit_1 = 1'b0;
        chosen_previous = 14'd0;
        for (choice = 0; choice < 4; choice = choice + 1) begin
            chosen = chosen | ({30{grant[choice]}} & head_data[30*choice +: 30]);
            chosen_hit_0 = chosen_hit_0 | (grant[choice] & hit_0[choice]);
            chosen_hit_1 = chosen_hit_1 | (grant[choice] & hit_1[choice]);
            chosen_previous = chosen_previous | ({14{grant[choice]}} & candidate_previous[14*choice +: 14]);
        end
    end

    wire [1:0]  chosen_tile = {grant[3] | grant[2], grant[3] | grant[1]};
    wire [7:0]  chosen_entry = 8'd1 << chosen[2:0];
    wire        picked = |grant;
    wire        allocate = picked & ~chosen_hit_0 & ~chosen_hit_1;
    wire [1:0]  allocate_into = {allocate & allocate_select, allocate & ~allocate_select};
    wire [1:0]  load = allocate_into | {picked & chosen_hit_1, picked & chosen_hit_0};

    // buffer state
    always @(posedge clk) begin
        if (reset) begin
            buffer_valid <= 2'b00;
            buffer_pending <= 2'b00;
            buffer_arriving <= 2'b00;
        end else begin
            buffer_valid <= allocate_into | (buffer_valid & ~written);
            buffer_pending <= allocate_into;
            buffer_arriving <= buffer_pending;
        end
    end

    integer update_buffer;
    integer update_entry;

    always @(posedge clk) begin
        for (update_buffer = 0; update_buffer < 2; update_buffer = update_buffer + 1) begin
            if (allocate_into[update_buffer]) begin
                buffer_address[8*update_buffer +: 8] <= {chosen_tile, chosen[8:3]};
                buffer_mask[8*update_buffer +: 8] <= chosen_entry;
            end else if (load[update_buffer]) begin
                buffer_mask[8*update_buffer +: 8] <= buffer_mask[8*update_buffer +: 8] | chosen_entry;
            end
            for (update_entry = 0; update_entry < 8; update_entry = update_entry + 1) begin
                if (load[update_buffer] && chosen_entry[update_entry]) begin
                    buffer_data[128*update_buffer+16*update_entry +: 16] <= chosen[24:9];
                end else if (buffer_arriving[update_buffer]) begin
                    buffer_data[128*update_buffer+16*update_entry +: 16] <= buffer_row[128*update_buffer+16*update_entry +: 16];
                end
            end
        end
    end

    // Initial row. The entry of slot n starts with deadline 2n and generation 0, so the entries of
    // slots never written come due spread over the tick range; with one common deadline all 8,192
    // would be due in the one sweep where the tick count passes it. The tile drops them all.
    wire [127:0] init_data;

    genvar init_entry;
    generate
        for (init_entry = 0; init_entry < 8; init_entry = init_entry + 1) begin : g_init
            localparam [2:0] ENTRY_BITS = init_entry;

            assign init_data[16*init_entry +: 16] = {2'b00, init_address, BANK_BITS, ENTRY_BITS, 1'b0};
        end
    endgenerate

    // SRAM port
    wire [7:0] buffer_access_address = (read_now ? read_select : write_select) ? buffer_address[15:8] : buffer_address[7:0];

    assign sram_enable = init_write | scan_read | read_now | write_now;
    assign sram_write = init_write | write_now;
    assign sram_address = init_write ? init_address : scan_read ? scan_address : buffer_access_address;
    assign sram_write_data = init_write ? init_data : (write_select ? buffer_data[255:128] : buffer_data[127:0]);

    // row seen by the scan, with the entries merged since the row was read
    wire    capture_match_0 = buffer_valid[0] & (buffer_address[7:0] == capture_address);
    wire    capture_match_1 = buffer_valid[1] & (buffer_address[15:8] == capture_address);

    genvar  capture_entry;
    generate
        for (capture_entry = 0; capture_entry < 8; capture_entry = capture_entry + 1) begin : g_capture
            wire from_0 = capture_match_0 & buffer_mask[capture_entry];
            wire from_1 = capture_match_1 & buffer_mask[8+capture_entry];

            assign capture_data[16*capture_entry +: 16] = from_0 ? buffer_data[16*capture_entry +: 16]
                                                        : from_1 ? buffer_data[128+16*capture_entry +: 16]
                                                        : read_data[16*capture_entry +: 16];
        end
    endgenerate

    // due stage, one cycle after the merge
    reg         stage_valid;
    reg  [1:0]  stage_tile;
    reg  [5:0]  stage_row;
    reg  [2:0]  stage_entry;
    reg  [1:0]  stage_generation;
    reg  [13:0] stage_deadline;
    reg         stage_swap;
    reg  [3:0]  stage_stash;
    reg  [13:0] stage_previous;
    reg         stage_previous_read;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= picked;
        end
    end

    always @(posedge clk) begin
        if (picked) begin
            stage_tile <= chosen_tile;
            stage_row <= chosen[8:3];
            stage_entry <= chosen[2:0];
            stage_generation <= chosen[24:23];
            stage_deadline <= chosen[22:9];
            stage_swap <= chosen[25];
            stage_stash <= chosen[29:26];
            stage_previous <= chosen_previous;
            stage_previous_read <= allocate;
        end
    end

    // The scan position now includes every row read before the merge, so the arm and the scan
    // agree on which window holds the entry.
    wire        scanned = {1'b0, stage_tile, stage_row, BANK_BITS} < captured_rows;
    wire [13:0] reference = scanned ? sweep_tick : last_sweep_tick;
    // A new deadline lies at most 8,191 ticks past the tick count, and the reference trails the
    // tick count by however long the scan has been held. So the entry is ahead of the reference,
    // and left to the scan, when it lies after it by at most that lag plus 8,191; anything else
    // is due now. A fixed bound took new entries for overdue ones once the scan had fallen more
    // than 1,025 ticks behind, and timed them out early. With a lag of 8,193 ticks or more every
    // entry counts as ahead, so none is ever due early.
    wire [13:0] ahead = stage_deadline - reference;
    wire [13:0] lag = tick_count - reference;
    wire [14:0] ahead_limit = {1'b0, lag} + 15'd8191;
    wire        due = (ahead == 14'd0) || ({1'b0, ahead} > ahead_limit);

    wire [5:0]  expire_row;
    wire [2:0]  expire_entry;

    rct_timer_fifo #(
        .WIDTH (13),
        .DEPTH (EXPIRE_DEPTH),
        .ROOM  (2)
    ) u_expire_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (stage_valid & due),
        .push_data ({stage_tile, stage_row, stage_entry, stage_generation}),
        .pop       (expire_pop),
        .out_valid (expire_valid),
        .out_data  ({expire_tile, expire_row, expire_entry, expire_generation}),
        .room      (expire_room)
    );

    assign expire_slot = {expire_row, BANK_BITS, expire_entry};

    // previous deadline, from the read data of a new buffer two cycles after the pick
    reg         report_valid;
    reg  [3:0]  report_stash;
    reg  [13:0] report_previous;
    reg         report_read;
    reg  [2:0]  report_entry;

    always @(posedge clk) begin
        if (reset) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= stage_valid & stage_swap;
        end
    end

    always @(posedge clk) begin
        if (stage_valid & stage_swap) begin
            report_stash <= stage_stash;
            report_previous <= stage_previous;
            report_read <= stage_previous_read;
            report_entry <= stage_entry;
        end
    end

    wire [13:0] previous = report_read ? read_data[16*report_entry +: 14] : report_previous;

    rct_timer_fifo #(
        .WIDTH (18),
        .DEPTH (PREVIOUS_DEPTH),
        .ROOM  (3)
    ) u_previous_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (report_valid),
        .push_data ({report_stash, previous}),
        .pop       (previous_pop),
        .out_valid (previous_valid),
        .out_data  ({previous_stash, previous_deadline}),
        .room      (previous_room)
    );

endmodule
