// Four-state reset bench of rct_tile alone, from a power-up of X, with its inputs idle

`timescale 1ns/1ps

module reset_tile_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_LENGTH = 16;
  localparam int RESET_GRACE = 7;
  localparam int READY_BOUND = 600;
  localparam int RUN_AFTER_READY = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire [3:0] scan_out;
  wire init_done;
  wire probe_ready;
  wire result_valid;
  wire result_hit;
  wire [5:0] result_id;
  wire update_ready;
  wire reply_valid;
  wire [4:0] reply_tag;
  wire [1:0] reply_kind;
  wire reply_duplicate;
  wire reply_free;
  wire [1:0] reply_slot;
  wire [51:0] reply_key;
  wire [1:0] reply_generation;
  wire [63:0] reply_context;
  wire arm_valid;
  wire [10:0] arm_slot;
  wire [1:0] arm_generation;
  wire [13:0] arm_deadline;
  wire arm_swap;
  wire [3:0] arm_stash;
  wire expire_ready;
  wire completion_valid;
  wire [127:0] completion_data;
  wire [1:0] event_removed;
  wire [1:0] event_corrected;
  wire [1:0] event_uncorrectable;

  rct_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .init_done(init_done),
    .probe_valid(1'b0),
    .probe_ready(probe_ready),
    .probe_bucket('0),
    .probe_key(52'd0),
    .probe_tag(30'd0),
    .probe_id(6'd0),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_id(result_id),
    .update_valid(1'b0),
    .update_ready(update_ready),
    .update_op(1'b0),
    .update_bucket('0),
    .update_key(52'd0),
    .update_context(64'd0),
    .update_deadline(14'd0),
    .update_hint_valid(1'b0),
    .update_hint_slot(2'd0),
    .update_hint_key(52'd0),
    .update_hint_generation(2'd0),
    .update_inject(1'b0),
    .update_tag(5'd0),
    .update_stash(4'd0),
    .reply_valid(reply_valid),
    .reply_tag(reply_tag),
    .reply_kind(reply_kind),
    .reply_duplicate(reply_duplicate),
    .reply_free(reply_free),
    .reply_slot(reply_slot),
    .reply_key(reply_key),
    .reply_generation(reply_generation),
    .reply_context(reply_context),
    .arm_valid(arm_valid),
    .arm_ready(1'b1),
    .arm_slot(arm_slot),
    .arm_generation(arm_generation),
    .arm_deadline(arm_deadline),
    .arm_swap(arm_swap),
    .arm_stash(arm_stash),
    .expire_valid(1'b0),
    .expire_ready(expire_ready),
    .expire_slot(11'd0),
    .expire_generation(2'd0),
    .completion_valid(completion_valid),
    .completion_ready(1'b1),
    .completion_data(completion_data),
    .event_removed(event_removed),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .ecc_flip_mask(64'd0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = -1;
  int ready_cycle = -1;
  int unknown = 0;
  int early = 0;

  always @(negedge clk) begin
    logic [17:0] control;
    logic [2:0] ready;
    cycle++;
    control = {init_done, result_valid, reply_valid, arm_valid, completion_valid, event_removed, event_corrected,
      event_uncorrectable, probe_ready, update_ready, expire_ready, scan_out};
    ready = {probe_ready, update_ready, expire_ready};
    if (cycle >= RESET_GRACE && $isunknown(control)) begin
      unknown++;
      if (unknown <= 10) $display("FAIL  cycle %0d: control outputs %b", cycle, control);
    end
    // no transfer is taken before the memories are cleared
    if (cycle >= RESET_GRACE && init_done !== 1'b1 && ready !== 3'b000) begin
      early++;
      if (early <= 10) $display("FAIL  cycle %0d: ready %b before init_done", cycle, ready);
    end
    if (ready_cycle < 0 && cycle > RESET_LENGTH && init_done === 1'b1 && ready === 3'b111) ready_cycle = cycle;
  end

  initial begin
    int ready_after;
    repeat (RESET_LENGTH) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (cycle < RESET_LENGTH + READY_BOUND + RUN_AFTER_READY) @(negedge clk);

    ready_after = ready_cycle < 0 ? -1 : ready_cycle - RESET_LENGTH + 1;
    if (ready_after < 0 || ready_after > READY_BOUND)
      $display("FAIL  init_done and the ready outputs not all high %0d cycles after the reset", READY_BOUND);
    else
      $display("init_done and ready %0d cycles after rst_n rose, run to cycle %0d", ready_after, cycle);
    $display("%0d cycles with an unknown control output, %0d with ready before init_done", unknown, early);
    if (ready_after < 0 || ready_after > READY_BOUND || unknown || early) $display("RESET FAIL: rct_tile");
    else $display("RESET PASS: rct_tile");
    $finish;
  end

endmodule
