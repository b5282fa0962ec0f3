// Four-state reset bench of rct_timer alone, from a power-up of X, with its inputs idle

`timescale 1ns/1ps

module reset_timer_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_LENGTH = 16;
  localparam int RESET_GRACE = 7;
  localparam int READY_BOUND = 600;
  localparam int RUN_AFTER_READY = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [13:0] tick_count = '0;

  wire [3:0] scan_out;
  wire init_done;
  wire [3:0] tile_completion_ready;
  wire [3:0] arm_ready;
  wire [3:0] expire_valid;
  wire [43:0] expire_slot;
  wire [7:0] expire_generation;
  wire top_completion_ready;
  wire old_deadline_valid;
  wire [3:0] old_deadline_stash;
  wire [13:0] old_deadline;
  wire completion_valid;
  wire [127:0] completion_data;

  rct_timer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .init_done(init_done),
    .tick_count(tick_count),
    .tile_completion_valid(4'd0),
    .tile_completion_ready(tile_completion_ready),
    .tile_completion_data(512'd0),
    .arm_valid(4'd0),
    .arm_ready(arm_ready),
    .arm_slot(44'd0),
    .arm_generation(8'd0),
    .arm_deadline(56'd0),
    .arm_swap(4'd0),
    .arm_stash(16'd0),
    .expire_valid(expire_valid),
    .expire_ready(4'hf),
    .expire_slot(expire_slot),
    .expire_generation(expire_generation),
    .top_completion_valid(1'b0),
    .top_completion_ready(top_completion_ready),
    .top_completion_data(128'd0),
    .old_deadline_valid(old_deadline_valid),
    .old_deadline_stash(old_deadline_stash),
    .old_deadline(old_deadline),
    .completion_valid(completion_valid),
    .completion_ready(1'b1),
    .completion_data(completion_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = -1;
  int ready_cycle = -1;
  int unknown = 0;
  int early = 0;

  always @(negedge clk) begin
    logic [19:0] control;
    logic [8:0] ready;
    cycle++;
    control = {init_done, expire_valid, old_deadline_valid, completion_valid, tile_completion_ready, arm_ready,
      top_completion_ready, scan_out};
    ready = {tile_completion_ready, arm_ready, top_completion_ready};
    if (cycle >= RESET_GRACE && $isunknown(control)) begin
      unknown++;
      if (unknown <= 10) $display("FAIL  cycle %0d: control outputs %b", cycle, control);
    end
    if (cycle >= RESET_GRACE && cycle <= RESET_LENGTH && ({expire_valid, old_deadline_valid, completion_valid} !== '0)) begin
      early++;
      if (early <= 10) $display("FAIL  cycle %0d: a valid output is high in reset", cycle);
    end
    if (ready_cycle < 0 && cycle > RESET_LENGTH && init_done === 1'b1 && ready === '1) ready_cycle = cycle;
  end

  // tick count at the least tick spacing
  always @(negedge clk) if (rst_n && cycle % 16 == 0) tick_count <= tick_count + 1'b1;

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
    $display("%0d cycles with an unknown control output, %0d with a valid output high in reset", unknown, early);
    if (ready_after < 0 || ready_after > READY_BOUND || unknown || early) $display("RESET FAIL: rct_timer");
    else $display("RESET PASS: rct_timer");
    $finish;
  end

endmodule
