`include "rct_config.vh"

// Top level of the correlation table, with the shell units, the dispatcher and the partitions.
// Lookups and inserts pass through ingress and hashing to the dispatcher, which drives the four
// bank tiles. The tiles and the dispatcher send completions to the timer partition, whose merged
// stream leaves through the output stage. The reset tree and the configuration state start here.
module rct_top #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET
) (
    input  wire         clk,
    input  wire         rst_n,

    // Reserved packet fields and the top's own scan inputs are not read in RTL
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         ins_valid,
    output wire         ins_ready,
    input  wire [127:0] ins_data,
    input  wire         lkp_valid,
    output wire         lkp_ready,
    input  wire [95:0]  lkp_data,
    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [127:0] cpl_data,
    input  wire         tick,

    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]  scan_out
);

    localparam BUCKET_BITS = (SLOTS_PER_BUCKET == 2) ? 11 : 10;
    localparam LOCAL_BITS  = BUCKET_BITS - 1;

    // Reset tree, with one stage at the pin and then two to each partition or one to each top unit
    wire       port_rst_n;
    wire [3:0] tile_rst_n;
    wire       timer_rst_n;
    wire       ingress_reset;
    wire       config_reset;
    wire       output_reset;
    wire       dispatch_reset;

    rct_reset_pipe #(.STAGES(1)) u_reset_port     (.clk(clk), .reset_in(rst_n),       .reset_out(port_rst_n));
    rct_reset_pipe #(.STAGES(2)) u_reset_tile_a0  (.clk(clk), .reset_in(port_rst_n),  .reset_out(tile_rst_n[0]));
    rct_reset_pipe #(.STAGES(2)) u_reset_tile_a1  (.clk(clk), .reset_in(port_rst_n),  .reset_out(tile_rst_n[1]));
    rct_reset_pipe #(.STAGES(2)) u_reset_tile_b0  (.clk(clk), .reset_in(port_rst_n),  .reset_out(tile_rst_n[2]));
    rct_reset_pipe #(.STAGES(2)) u_reset_tile_b1  (.clk(clk), .reset_in(port_rst_n),  .reset_out(tile_rst_n[3]));
    rct_reset_pipe #(.STAGES(2)) u_reset_timer    (.clk(clk), .reset_in(port_rst_n),  .reset_out(timer_rst_n));
    rct_reset_pipe #(.STAGES(1)) u_reset_ingress  (.clk(clk), .reset_in(~port_rst_n), .reset_out(ingress_reset));
    rct_reset_pipe #(.STAGES(1)) u_reset_config   (.clk(clk), .reset_in(~port_rst_n), .reset_out(config_reset));
    rct_reset_pipe #(.STAGES(1)) u_reset_output   (.clk(clk), .reset_in(~port_rst_n), .reset_out(output_reset));
    rct_reset_pipe #(.STAGES(1)) u_reset_dispatch (.clk(clk), .reset_in(~port_rst_n), .reset_out(dispatch_reset));

    // Configuration state
    wire         ready;
    wire [3:0]   tile_init_done;
    wire         timer_init_done;
    wire         timer_scan_behind;
    wire [63:0]  seed_a;
    wire [63:0]  seed_b;
    wire [103:0] class_timeouts;
    wire [13:0]  tick_count;
    wire [13:0]  tick_count_next;
    wire [63:0]  ecc_flip_mask;
    wire         inject_pending;
    wire         inject_taken;
    wire         inject_sent;
    wire         inject_dropped;
    wire         inject_left;

    // Configuration packets and reads
    wire         config_valid;
    wire         config_ready;
    wire         config_write;
    wire [31:0]  config_address;
    wire [63:0]  config_data;
    wire         config_after_take;
    wire         config_reply_valid;
    wire         config_reply_ready;
    wire [127:0] config_reply_data;

    // Events
    wire         bad_opcode;
    wire         insert_accepted;
    wire         lookup_accepted;
    wire         insert_sent;
    wire         completion_matched;
    wire         completion_unmatched;
    wire         completion_timed_out;
    wire         event_duplicate;
    wire         event_move;
    wire [1:0]   retired;
    wire [23:0]  event_removed;
    wire [23:0]  event_corrected;
    wire [23:0]  event_uncorrectable;

    // Hashed requests
    wire                   lookup_valid;
    wire                   lookup_ready;
    wire [51:0]            lookup_key;
    wire [29:0]            lookup_tag;
    wire [BUCKET_BITS-1:0] lookup_bucket_a;
    wire [BUCKET_BITS-1:0] lookup_bucket_b;
    wire                   lookup_taken;
    wire [63:0]            lookup_taken_context;
    wire                   insert_valid;
    wire                   insert_ready;
    wire [4:0]             insert_free_entries;
    wire [51:0]            insert_key;
    wire [63:0]            insert_context;
    wire [13:0]            insert_deadline;
    wire                   insert_inject;
    wire [BUCKET_BITS-1:0] insert_bucket_a;
    wire [BUCKET_BITS-1:0] insert_bucket_b;

    // Dispatcher to tiles, tile i in slice i
    wire [3:0]              probe_valid;
    wire [3:0]              probe_ready;
    wire [4*LOCAL_BITS-1:0] probe_bucket;
    wire [207:0]            probe_key;
    wire [119:0]            probe_tag;
    wire [23:0]             probe_id;
    wire [3:0]              result_valid;
    wire [3:0]              result_hit;
    wire [23:0]             result_id;
    wire [3:0]              update_valid;
    wire [3:0]              update_ready;
    wire [3:0]              update_op;
    wire [4*LOCAL_BITS-1:0] update_bucket;
    wire [207:0]            update_key;
    wire [255:0]            update_context;
    wire [55:0]             update_deadline;
    wire [3:0]              update_hint_valid;
    wire [7:0]              update_hint_slot;
    wire [207:0]            update_hint_key;
    wire [7:0]              update_hint_generation;
    wire [3:0]              update_inject;
    wire [19:0]             update_tag;
    wire [15:0]             update_stash;
    wire [3:0]              reply_valid;
    wire [19:0]             reply_tag;
    wire [7:0]              reply_kind;
    wire [3:0]              reply_duplicate;
    wire [3:0]              reply_free;
    wire [7:0]              reply_slot;
    wire [207:0]            reply_key;
    wire [7:0]              reply_generation;
    wire [255:0]            reply_context;

    // Tiles and timer
    wire [3:0]   arm_valid;
    wire [3:0]   arm_ready;
    wire [43:0]  arm_slot;
    wire [7:0]   arm_generation;
    wire [55:0]  arm_deadline;
    wire [3:0]   arm_swap;
    wire [15:0]  arm_stash;
    wire [3:0]   expire_valid;
    wire [3:0]   expire_ready;
    wire [43:0]  expire_slot;
    wire [7:0]   expire_generation;
    wire [3:0]   tile_completion_valid;
    wire [3:0]   tile_completion_ready;
    wire [511:0] tile_completion_data;

    // Dispatcher and timer
    wire         top_completion_valid;
    wire         top_completion_ready;
    wire [127:0] top_completion_data;
    wire         old_deadline_valid;
    wire [3:0]   old_deadline_stash;
    wire [13:0]  old_deadline;

    // Timer to output stage
    wire         merged_valid;
    wire         merged_ready;
    wire [127:0] merged_data;

    // The ready outputs and cpl_valid fall at the first edge that samples rst_n low, two cycles
    // before the shell's pipelined reset arrives, so no transfer enters logic that is being reset.
    wire port_halt    = ~rst_n;
    wire ingress_open = ready & port_rst_n;

    // New inserts wait while the timer's scan trails the tick count far enough that a new
    // deadline could pass its reference modulo 2^14 (see the timer's scan)
    reg scan_behind;

    always @(posedge clk) begin
        scan_behind <= timer_scan_behind;
    end

    rct_top_ingress #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_ingress (
        .clk             (clk),
        .reset           (ingress_reset),
        .halt            (port_halt),
        .open            (ingress_open),
        .insert_hold     (scan_behind),
        .ins_valid       (ins_valid),
        .ins_ready       (ins_ready),
        .ins_data        (ins_data[121:0]),
        .lkp_valid       (lkp_valid),
        .lkp_ready       (lkp_ready),
        .lkp_data        (lkp_data[81:0]),
        .tick_count      (tick_count_next),
        .seed_a          (seed_a),
        .seed_b          (seed_b),
        .class_timeouts  (class_timeouts),
        .inject_pending  (inject_pending),
        .inject_taken    (inject_taken),
        .inject_sent     (inject_sent),
        .inject_dropped  (inject_dropped),
        .config_valid    (config_valid),
        .config_ready    (config_ready),
        .config_write    (config_write),
        .config_address  (config_address),
        .config_data     (config_data),
        .config_after_take (config_after_take),
        .bad_opcode      (bad_opcode),
        .insert_accepted (insert_accepted),
        .lookup_accepted (lookup_accepted),
        .insert_sent     (insert_sent),
        .lookup_valid    (lookup_valid),
        .lookup_ready    (lookup_ready),
        .lookup_key      (lookup_key),
        .lookup_tag      (lookup_tag),
        .lookup_bucket_a (lookup_bucket_a),
        .lookup_bucket_b (lookup_bucket_b),
        .lookup_taken    (lookup_taken),
        .lookup_taken_context (lookup_taken_context),
        .insert_valid    (insert_valid),
        .insert_ready    (insert_ready),
        .insert_free_entries (insert_free_entries),
        .insert_key      (insert_key),
        .insert_context  (insert_context),
        .insert_deadline (insert_deadline),
        .insert_inject   (insert_inject),
        .insert_bucket_a (insert_bucket_a),
        .insert_bucket_b (insert_bucket_b)
    );

    rct_top_config #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_config (
        .clk                  (clk),
        .reset                (config_reset),
        .tick                 (tick),
        .init_done            ({timer_init_done, tile_init_done}),
        .ready                (ready),
        .config_valid         (config_valid),
        .config_ready         (config_ready),
        .config_write         (config_write),
        .config_address       (config_address),
        .config_data          (config_data),
        .config_after_take    (config_after_take),
        .bad_opcode           (bad_opcode),
        .seed_a               (seed_a),
        .seed_b               (seed_b),
        .class_timeouts       (class_timeouts),
        .tick_count           (tick_count),
        .tick_count_next      (tick_count_next),
        .ecc_flip_mask        (ecc_flip_mask),
        .inject_pending       (inject_pending),
        .inject_taken         (inject_taken),
        .inject_dropped       (inject_dropped),
        .inject_sent          (inject_sent),
        .inject_left          (inject_left),
        .tile_update_taken    (update_valid & update_ready),
        .tile_update_inject   (update_inject),
        .tile_reply           (reply_valid),
        .insert_accepted      (insert_accepted),
        .lookup_accepted      (lookup_accepted),
        .insert_sent          (insert_sent),
        .completion_matched   (completion_matched),
        .completion_unmatched (completion_unmatched),
        .completion_timed_out (completion_timed_out),
        .event_duplicate      (event_duplicate),
        .event_move           (event_move),
        .retired              (retired),
        .event_removed        (event_removed),
        .event_corrected      (event_corrected),
        .event_uncorrectable  (event_uncorrectable),
        .config_reply_valid   (config_reply_valid),
        .config_reply_ready   (config_reply_ready),
        .config_reply_data    (config_reply_data)
    );

    rct_top_dispatch #(
        .SLOTS_PER_BUCKET (SLOTS_PER_BUCKET)
    ) u_dispatch (
        .clk                    (clk),
        .reset                  (dispatch_reset),
        .lookup_valid           (lookup_valid),
        .lookup_ready           (lookup_ready),
        .lookup_key             (lookup_key),
        .lookup_tag             (lookup_tag),
        .lookup_bucket_a        (lookup_bucket_a),
        .lookup_bucket_b        (lookup_bucket_b),
        .lookup_taken           (lookup_taken),
        .lookup_taken_context   (lookup_taken_context),
        .insert_valid           (insert_valid),
        .insert_ready           (insert_ready),
        .insert_free_entries    (insert_free_entries),
        .insert_key             (insert_key),
        .insert_context         (insert_context),
        .insert_deadline        (insert_deadline),
        .insert_inject          (insert_inject),
        .insert_bucket_a        (insert_bucket_a),
        .insert_bucket_b        (insert_bucket_b),
        .seed_a                 (seed_a),
        .seed_b                 (seed_b),
        .tick_count             (tick_count),
        .probe_valid            (probe_valid),
        .probe_ready            (probe_ready),
        .probe_bucket           (probe_bucket),
        .probe_key              (probe_key),
        .probe_tag              (probe_tag),
        .probe_id               (probe_id),
        .result_valid           (result_valid),
        .result_hit             (result_hit),
        .result_id              (result_id),
        .update_valid           (update_valid),
        .update_ready           (update_ready),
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
        .reply_valid            (reply_valid),
        .reply_tag              (reply_tag),
        .reply_kind             (reply_kind),
        .reply_duplicate        (reply_duplicate),
        .reply_free             (reply_free),
        .reply_slot             (reply_slot),
        .reply_key              (reply_key),
        .reply_generation       (reply_generation),
        .reply_context          (reply_context),
        .old_deadline_valid     (old_deadline_valid),
        .old_deadline_stash     (old_deadline_stash),
        .old_deadline           (old_deadline),
        .config_reply_valid     (config_reply_valid),
        .config_reply_ready     (config_reply_ready),
        .config_reply_data      (config_reply_data),
        .top_completion_valid   (top_completion_valid),
        .top_completion_ready   (top_completion_ready),
        .top_completion_data    (top_completion_data),
        .event_duplicate        (event_duplicate),
        .event_move             (event_move),
        .inject_left            (inject_left),
        .retired                (retired)
    );

    rct_tile u_tile_a0 (
        .clk                    (clk),
        .rst_n                  (tile_rst_n[0]),
        .scan_en                (scan_en),
        .scan_in                (scan_in[3:0]),
        .scan_out               (scan_out[3:0]),
        .init_done              (tile_init_done[0]),
        .probe_valid            (probe_valid[0]),
        .probe_ready            (probe_ready[0]),
        .probe_bucket           (probe_bucket[0 +: LOCAL_BITS]),
        .probe_key              (probe_key[51:0]),
        .probe_tag              (probe_tag[29:0]),
        .probe_id               (probe_id[5:0]),
        .result_valid           (result_valid[0]),
        .result_hit             (result_hit[0]),
        .result_id              (result_id[5:0]),
        .update_valid           (update_valid[0]),
        .update_ready           (update_ready[0]),
        .update_op              (update_op[0]),
        .update_bucket          (update_bucket[0 +: LOCAL_BITS]),
        .update_key             (update_key[51:0]),
        .update_context         (update_context[63:0]),
        .update_deadline        (update_deadline[13:0]),
        .update_hint_valid      (update_hint_valid[0]),
        .update_hint_slot       (update_hint_slot[1:0]),
        .update_hint_key        (update_hint_key[51:0]),
        .update_hint_generation (update_hint_generation[1:0]),
        .update_inject          (update_inject[0]),
        .update_tag             (update_tag[4:0]),
        .update_stash           (update_stash[3:0]),
        .reply_valid            (reply_valid[0]),
        .reply_tag              (reply_tag[4:0]),
        .reply_kind             (reply_kind[1:0]),
        .reply_duplicate        (reply_duplicate[0]),
        .reply_free             (reply_free[0]),
        .reply_slot             (reply_slot[1:0]),
        .reply_key              (reply_key[51:0]),
        .reply_generation       (reply_generation[1:0]),
        .reply_context          (reply_context[63:0]),
        .arm_valid              (arm_valid[0]),
        .arm_ready              (arm_ready[0]),
        .arm_slot               (arm_slot[10:0]),
        .arm_generation         (arm_generation[1:0]),
        .arm_deadline           (arm_deadline[13:0]),
        .arm_swap               (arm_swap[0]),
        .arm_stash              (arm_stash[3:0]),
        .expire_valid           (expire_valid[0]),
        .expire_ready           (expire_ready[0]),
        .expire_slot            (expire_slot[10:0]),
        .expire_generation      (expire_generation[1:0]),
        .completion_valid       (tile_completion_valid[0]),
        .completion_ready       (tile_completion_ready[0]),
        .completion_data        (tile_completion_data[127:0]),
        .event_removed          (event_removed[5:0]),
        .event_corrected        (event_corrected[5:0]),
        .event_uncorrectable    (event_uncorrectable[5:0]),
        .ecc_flip_mask          (ecc_flip_mask)
    );

    rct_tile u_tile_a1 (
        .clk                    (clk),
        .rst_n                  (tile_rst_n[1]),
        .scan_en                (scan_en),
        .scan_in                (scan_in[7:4]),
        .scan_out               (scan_out[7:4]),
        .init_done              (tile_init_done[1]),
        .probe_valid            (probe_valid[1]),
        .probe_ready            (probe_ready[1]),
        .probe_bucket           (probe_bucket[LOCAL_BITS*1 +: LOCAL_BITS]),
        .probe_key              (probe_key[103:52]),
        .probe_tag              (probe_tag[59:30]),
        .probe_id               (probe_id[11:6]),
        .result_valid           (result_valid[1]),
        .result_hit             (result_hit[1]),
        .result_id              (result_id[11:6]),
        .update_valid           (update_valid[1]),
        .update_ready           (update_ready[1]),
        .update_op              (update_op[1]),
        .update_bucket          (update_bucket[LOCAL_BITS*1 +: LOCAL_BITS]),
        .update_key             (update_key[103:52]),
        .update_context         (update_context[127:64]),
        .update_deadline        (update_deadline[27:14]),
        .update_hint_valid      (update_hint_valid[1]),
        .update_hint_slot       (update_hint_slot[3:2]),
        .update_hint_key        (update_hint_key[103:52]),
        .update_hint_generation (update_hint_generation[3:2]),
        .update_inject          (update_inject[1]),
        .update_tag             (update_tag[9:5]),
        .update_stash           (update_stash[7:4]),
        .reply_valid            (reply_valid[1]),
        .reply_tag              (reply_tag[9:5]),
        .reply_kind             (reply_kind[3:2]),
        .reply_duplicate        (reply_duplicate[1]),
        .reply_free             (reply_free[1]),
        .reply_slot             (reply_slot[3:2]),
        .reply_key              (reply_key[103:52]),
        .reply_generation       (reply_generation[3:2]),
        .reply_context          (reply_context[127:64]),
        .arm_valid              (arm_valid[1]),
        .arm_ready              (arm_ready[1]),
        .arm_slot               (arm_slot[21:11]),
        .arm_generation         (arm_generation[3:2]),
        .arm_deadline           (arm_deadline[27:14]),
        .arm_swap               (arm_swap[1]),
        .arm_stash              (arm_stash[7:4]),
        .expire_valid           (expire_valid[1]),
        .expire_ready           (expire_ready[1]),
        .expire_slot            (expire_slot[21:11]),
        .expire_generation      (expire_generation[3:2]),
        .completion_valid       (tile_completion_valid[1]),
        .completion_ready       (tile_completion_ready[1]),
        .completion_data        (tile_completion_data[255:128]),
        .event_removed          (event_removed[11:6]),
        .event_corrected        (event_corrected[11:6]),
        .event_uncorrectable    (event_uncorrectable[11:6]),
        .ecc_flip_mask          (ecc_flip_mask)
    );

    rct_tile u_tile_b0 (
        .clk                    (clk),
        .rst_n                  (tile_rst_n[2]),
        .scan_en                (scan_en),
        .scan_in                (scan_in[11:8]),
        .scan_out               (scan_out[11:8]),
        .init_done              (tile_init_done[2]),
        .probe_valid            (probe_valid[2]),
        .probe_ready            (probe_ready[2]),
        .probe_bucket           (probe_bucket[LOCAL_BITS*2 +: LOCAL_BITS]),
        .probe_key              (probe_key[155:104]),
        .probe_tag              (probe_tag[89:60]),
        .probe_id               (probe_id[17:12]),
        .result_valid           (result_valid[2]),
        .result_hit             (result_hit[2]),
        .result_id              (result_id[17:12]),
        .update_valid           (update_valid[2]),
        .update_ready           (update_ready[2]),
        .update_op              (update_op[2]),
        .update_bucket          (update_bucket[LOCAL_BITS*2 +: LOCAL_BITS]),
        .update_key             (update_key[155:104]),
        .update_context         (update_context[191:128]),
        .update_deadline        (update_deadline[41:28]),
        .update_hint_valid      (update_hint_valid[2]),
        .update_hint_slot       (update_hint_slot[5:4]),
        .update_hint_key        (update_hint_key[155:104]),
        .update_hint_generation (update_hint_generation[5:4]),
        .update_inject          (update_inject[2]),
        .update_tag             (update_tag[14:10]),
        .update_stash           (update_stash[11:8]),
        .reply_valid            (reply_valid[2]),
        .reply_tag              (reply_tag[14:10]),
        .reply_kind             (reply_kind[5:4]),
        .reply_duplicate        (reply_duplicate[2]),
        .reply_free             (reply_free[2]),
        .reply_slot             (reply_slot[5:4]),
        .reply_key              (reply_key[155:104]),
        .reply_generation       (reply_generation[5:4]),
        .reply_context          (reply_context[191:128]),
        .arm_valid              (arm_valid[2]),
        .arm_ready              (arm_ready[2]),
        .arm_slot               (arm_slot[32:22]),
        .arm_generation         (arm_generation[5:4]),
        .arm_deadline           (arm_deadline[41:28]),
        .arm_swap               (arm_swap[2]),
        .arm_stash              (arm_stash[11:8]),
        .expire_valid           (expire_valid[2]),
        .expire_ready           (expire_ready[2]),
        .expire_slot            (expire_slot[32:22]),
        .expire_generation      (expire_generation[5:4]),
        .completion_valid       (tile_completion_valid[2]),
        .completion_ready       (tile_completion_ready[2]),
        .completion_data        (tile_completion_data[383:256]),
        .event_removed          (event_removed[17:12]),
        .event_corrected        (event_corrected[17:12]),
        .event_uncorrectable    (event_uncorrectable[17:12]),
        .ecc_flip_mask          (ecc_flip_mask)
    );

    rct_tile u_tile_b1 (
        .clk                    (clk),
        .rst_n                  (tile_rst_n[3]),
        .scan_en                (scan_en),
        .scan_in                (scan_in[15:12]),
        .scan_out               (scan_out[15:12]),
        .init_done              (tile_init_done[3]),
        .probe_valid            (probe_valid[3]),
        .probe_ready            (probe_ready[3]),
        .probe_bucket           (probe_bucket[LOCAL_BITS*3 +: LOCAL_BITS]),
        .probe_key              (probe_key[207:156]),
        .probe_tag              (probe_tag[119:90]),
        .probe_id               (probe_id[23:18]),
        .result_valid           (result_valid[3]),
        .result_hit             (result_hit[3]),
        .result_id              (result_id[23:18]),
        .update_valid           (update_valid[3]),
        .update_ready           (update_ready[3]),
        .update_op              (update_op[3]),
        .update_bucket          (update_bucket[LOCAL_BITS*3 +: LOCAL_BITS]),
        .update_key             (update_key[207:156]),
        .update_context         (update_context[255:192]),
        .update_deadline        (update_deadline[55:42]),
        .update_hint_valid      (update_hint_valid[3]),
        .update_hint_slot       (update_hint_slot[7:6]),
        .update_hint_key        (update_hint_key[207:156]),
        .update_hint_generation (update_hint_generation[7:6]),
        .update_inject          (update_inject[3]),
        .update_tag             (update_tag[19:15]),
        .update_stash           (update_stash[15:12]),
        .reply_valid            (reply_valid[3]),
        .reply_tag              (reply_tag[19:15]),
        .reply_kind             (reply_kind[7:6]),
        .reply_duplicate        (reply_duplicate[3]),
        .reply_free             (reply_free[3]),
        .reply_slot             (reply_slot[7:6]),
        .reply_key              (reply_key[207:156]),
        .reply_generation       (reply_generation[7:6]),
        .reply_context          (reply_context[255:192]),
        .arm_valid              (arm_valid[3]),
        .arm_ready              (arm_ready[3]),
        .arm_slot               (arm_slot[43:33]),
        .arm_generation         (arm_generation[7:6]),
        .arm_deadline           (arm_deadline[55:42]),
        .arm_swap               (arm_swap[3]),
        .arm_stash              (arm_stash[15:12]),
        .expire_valid           (expire_valid[3]),
        .expire_ready           (expire_ready[3]),
        .expire_slot            (expire_slot[43:33]),
        .expire_generation      (expire_generation[7:6]),
        .completion_valid       (tile_completion_valid[3]),
        .completion_ready       (tile_completion_ready[3]),
        .completion_data        (tile_completion_data[511:384]),
        .event_removed          (event_removed[23:18]),
        .event_corrected        (event_corrected[23:18]),
        .event_uncorrectable    (event_uncorrectable[23:18]),
        .ecc_flip_mask          (ecc_flip_mask)
    );

    rct_timer u_timer (
        .clk                   (clk),
        .rst_n                 (timer_rst_n),
        .scan_en               (scan_en),
        .scan_in               (scan_in[19:16]),
        .scan_out              (scan_out[19:16]),
        .init_done             (timer_init_done),
        .scan_behind           (timer_scan_behind),
        .tick_count            (tick_count),
        .tile_completion_valid (tile_completion_valid),
        .tile_completion_ready (tile_completion_ready),
        .tile_completion_data  (tile_completion_data),
        .arm_valid             (arm_valid),
        .arm_ready             (arm_ready),
        .arm_slot              (arm_slot),
        .arm_generation        (arm_generation),
        .arm_deadline          (arm_deadline),
        .arm_swap              (arm_swap),
        .arm_stash             (arm_stash),
        .expire_valid          (expire_valid),
        .expire_ready          (expire_ready),
        .expire_slot           (expire_slot),
        .expire_generation     (expire_generation),
        .top_completion_valid  (top_completion_valid),
        .top_completion_ready  (top_completion_ready),
        .top_completion_data   (top_completion_data),
        .old_deadline_valid    (old_deadline_valid),
        .old_deadline_stash    (old_deadline_stash),
        .old_deadline          (old_deadline),
        .completion_valid      (merged_valid),
        .completion_ready      (merged_ready),
        .completion_data       (merged_data)
    );

    rct_top_output u_output (
        .clk                  (clk),
        .reset                (output_reset),
        .halt                 (port_halt),
        .completion_valid     (merged_valid),
        .completion_ready     (merged_ready),
        .completion_data      (merged_data),
        .cpl_valid            (cpl_valid),
        .cpl_ready            (cpl_ready),
        .cpl_data             (cpl_data),
        .completion_matched   (completion_matched),
        .completion_unmatched (completion_unmatched),
        .completion_timed_out (completion_timed_out)
    );

    // The top's own scan chains are stitched after synthesis.
    assign scan_out[23:20] = 4'd0;

endmodule
