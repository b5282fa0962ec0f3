// Timer and completion partition: timeout wheel with its scan and arms, and the completion merge
`include "rct_config.vh"

// The wheel has one entry for every slot ID at either bucket size, so the parameter is not used here.
/* verilator lint_off UNUSEDPARAM */
module rct_timer #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk,
    input  wire         rst_n,
/* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
/* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out,
    output wire         init_done,
    output wire         scan_behind,
    input  wire [13:0]  tick_count,

    input  wire [3:0]   tile_completion_valid,
    output wire [3:0]   tile_completion_ready,
    input  wire [511:0] tile_completion_data,

    input  wire [3:0]   arm_valid,
    output wire [3:0]   arm_ready,
    input  wire [43:0]  arm_slot,
    input  wire [7:0]   arm_generation,
    input  wire [55:0]  arm_deadline,
    input  wire [3:0]   arm_swap,
    input  wire [15:0]  arm_stash,

    output wire [3:0]   expire_valid,
    input  wire [3:0]   expire_ready,
    output wire [43:0]  expire_slot,
    output wire [7:0]   expire_generation,

    input  wire         top_completion_valid,
    output wire         top_completion_ready,
    input  wire [127:0] top_completion_data,

    output wire         old_deadline_valid,
    output wire [3:0]   old_deadline_stash,
    output wire [13:0]  old_deadline,

    output wire         completion_valid,
    input  wire         completion_ready,
    output wire [127:0] completion_data
);

    // scan chains are stitched after placement
    assign scan_out = 4'd0;

    // reset tree
    wire rst_n_boundary;
    wire reset_scan;
    wire reset_arm;
    wire reset_expire;
    wire reset_merge;
    wire [3:0] reset_bank;

    rct_reset_pipe #(.STAGES(1)) u_reset_boundary (.clk(clk), .reset_in(rst_n), .reset_out(rst_n_boundary));
    rct_reset_pipe #(.STAGES(1)) u_reset_scan (.clk(clk), .reset_in(~rst_n_boundary), .reset_out(reset_scan));
    rct_reset_pipe #(.STAGES(1)) u_reset_arm (.clk(clk), .reset_in(~rst_n_boundary), .reset_out(reset_arm));
    rct_reset_pipe #(.STAGES(1)) u_reset_expire (.clk(clk), .reset_in(~rst_n_boundary), .reset_out(reset_expire));
    rct_reset_pipe #(.STAGES(1)) u_reset_merge (.clk(clk), .reset_in(~rst_n_boundary), .reset_out(reset_merge));

    // tick count
    reg [13:0] tick_count_q;

    always @(posedge clk) begin
        tick_count_q <= tick_count;
    end

    // scan
    wire         init_write;
    wire [7:0]   init_address;
    wire         initialized;
    wire [3:0]   scan_owner;
    wire [3:0]   scan_owner_next;
    wire [3:0]   scan_read;
    wire [7:0]   scan_address;
    wire [7:0]   capture_address;
    wire [511:0] capture_data;
    wire [10:0]  captured_rows;
    wire [13:0]  sweep_tick;
    wire [13:0]  last_sweep_tick;
    wire [3:0]   record_push;
    wire [7:0]   record_row;
    wire [7:0]   record_mask;
    wire [15:0]  record_generation;
    wire [3:0]   record_room;

    rct_timer_scan u_scan (
        .clk               (clk),
        .reset             (reset_scan),
        .tick_count        (tick_count_q),
        .init_write        (init_write),
        .init_address      (init_address),
        .initialized       (initialized),
        .init_done         (init_done),
        .scan_behind       (scan_behind),
        .scan_owner        (scan_owner),
        .scan_owner_next   (scan_owner_next),
        .scan_read         (scan_read),
        .scan_address      (scan_address),
        .capture_address   (capture_address),
        .capture_data      (capture_data),
        .captured_rows     (captured_rows),
        .sweep_tick        (sweep_tick),
        .last_sweep_tick   (last_sweep_tick),
        .record_push       (record_push),
        .record_row        (record_row),
        .record_mask       (record_mask),
        .record_generation (record_generation),
        .record_room       (record_room)
    );

    // arm queues, tile i by SRAM k in slice 4i+k
    wire [15:0]  queue_valid;
    wire [479:0] queue_data;
    wire [15:0]  queue_pop;

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_arm
            rct_timer_arm_queue u_arm_queue (
                .clk            (clk),
                .reset          (reset_arm),
                .enable         (initialized),
                .arm_valid      (arm_valid[tile]),
                .arm_ready      (arm_ready[tile]),
                .arm_slot       (arm_slot[11*tile +: 11]),
                .arm_generation (arm_generation[2*tile +: 2]),
                .arm_deadline   (arm_deadline[14*tile +: 14]),
                .arm_swap       (arm_swap[tile]),
                .arm_stash      (arm_stash[4*tile +: 4]),
                .head_valid     (queue_valid[4*tile +: 4]),
                .head_data      (queue_data[120*tile +: 120]),
                .head_pop       (queue_pop[4*tile +: 4])
            );
        end
    endgenerate

    // wheel SRAMs W0 to W3
    wire [3:0]   due_valid;
    wire [7:0]   due_tile;
    wire [43:0]  due_slot;
    wire [7:0]   due_generation;
    wire [3:0]   due_pop;
    wire [3:0]   previous_valid;
    wire [15:0]  previous_stash;
    wire [55:0]  previous_deadline;
    wire [3:0]   previous_pop;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [3:0]   head_valid;
            wire [119:0] head_data;
            wire [3:0]   head_pop;

            // crossbar from the tiles' queues
            assign head_valid = {queue_valid[12+bank], queue_valid[8+bank], queue_valid[4+bank], queue_valid[bank]};
            assign head_data = {queue_data[30*(12+bank) +: 30], queue_data[30*(8+bank) +: 30],
                                queue_data[30*(4+bank) +: 30], queue_data[30*bank +: 30]};
            assign queue_pop[bank] = head_pop[0];
            assign queue_pop[4+bank] = head_pop[1];
            assign queue_pop[8+bank] = head_pop[2];
            assign queue_pop[12+bank] = head_pop[3];

            rct_reset_pipe #(.STAGES(1)) u_reset (.clk(clk), .reset_in(~rst_n_boundary), .reset_out(reset_bank[bank]));

            rct_timer_wheel_bank #(
                .BANK (bank)
            ) u_bank (
                .clk               (clk),
                .reset             (reset_bank[bank]),
                .init_write        (init_write),
                .init_address      (init_address),
                .scan_owner        (scan_owner[bank]),
                .scan_owner_next   (scan_owner_next[bank]),
                .scan_read         (scan_read[bank]),
                .scan_address      (scan_address),
                .capture_address   (capture_address),
                .capture_data      (capture_data[128*bank +: 128]),
                .captured_rows     (captured_rows),
                .sweep_tick        (sweep_tick),
                .last_sweep_tick   (last_sweep_tick),
                .tick_count        (tick_count_q),
                .head_valid        (head_valid),
                .head_data         (head_data),
                .head_pop          (head_pop),
                .expire_valid      (due_valid[bank]),
                .expire_tile       (due_tile[2*bank +: 2]),
                .expire_slot       (due_slot[11*bank +: 11]),
                .expire_generation (due_generation[2*bank +: 2]),
                .expire_pop        (due_pop[bank]),
                .previous_valid    (previous_valid[bank]),
                .previous_stash    (previous_stash[4*bank +: 4]),
                .previous_deadline (previous_deadline[14*bank +: 14]),
                .previous_pop      (previous_pop[bank])
            );
        end
    endgenerate

    // expiry ports
    wire [15:0] due_taken;

    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_expire
            rct_timer_expire #(
                .TILE (tile)
            ) u_expire (
                .clk               (clk),
                .reset             (reset_expire),
                .record_push       (record_push[tile]),
                .record_row        (record_row),
                .record_mask       (record_mask),
                .record_generation (record_generation),
                .record_room       (record_room[tile]),
                .due_valid         (due_valid),
                .due_tile          (due_tile),
                .due_slot          (due_slot),
                .due_generation    (due_generation),
                .due_pop           (due_taken[4*tile +: 4]),
                .expire_valid      (expire_valid[tile]),
                .expire_ready      (expire_ready[tile]),
                .expire_slot       (expire_slot[11*tile +: 11]),
                .expire_generation (expire_generation[2*tile +: 2])
            );
        end
    endgenerate

    assign due_pop = due_taken[3:0] | due_taken[7:4] | due_taken[11:8] | due_taken[15:12];

    // previous deadlines
    rct_timer_old_deadline u_old_deadline (
        .clk                (clk),
        .reset              (reset_arm),
        .previous_valid     (previous_valid),
        .previous_stash     (previous_stash),
        .previous_deadline  (previous_deadline),
        .previous_pop       (previous_pop),
        .old_deadline_valid (old_deadline_valid),
        .old_deadline_stash (old_deadline_stash),
        .old_deadline       (old_deadline)
    );

    // completion merge
    rct_timer_merge u_merge (
        .clk              (clk),
        .reset            (reset_merge),
        .enable           (initialized),
        .in_valid         ({top_completion_valid, tile_completion_valid}),
        .in_ready         ({top_completion_ready, tile_completion_ready}),
        .in_data          ({top_completion_data, tile_completion_data}),
        .completion_valid (completion_valid),
        .completion_ready (completion_ready),
        .completion_data  (completion_data)
    );

endmodule
