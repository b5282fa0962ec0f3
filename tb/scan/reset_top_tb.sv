// Four-state reset bench of rct_top, from a power-up of X

`timescale 1ns/1ps

module reset_top_tb;

  localparam real PERIOD_NS = 0.952;
  localparam int RESET_LENGTH = 16;
  // six pipeline stages, then the output registers
  localparam int RESET_GRACE = 7;
  localparam int READY_BOUND = 600;
  localparam int RUN_AFTER_READY = 400;
  localparam int ENTRIES = 24;
  localparam int TICK_SPACING = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ins_valid = 1'b0;
  wire ins_ready;
  logic [127:0] ins_data = '0;
  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [95:0] lkp_data = '0;
  wire cpl_valid;
  logic cpl_ready = 1'b1;
  wire [127:0] cpl_data;
  logic tick = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  rct_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_data(ins_data),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_data(lkp_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .tick(tick),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = -1;
  int ready_cycle = -1;
  int unknown = 0;
  int early = 0;
  int completions = 0;
  bit done = 1'b0;
  bit stuck = 1'b0;

  function automatic bit known(logic [127:0] value);
    return !$isunknown(value);
  endfunction

  // Outputs are sampled in the middle of each cycle, after the edge that set them.
  always @(negedge clk) begin
    logic [25:0] control;
    cycle++;
    control = {ins_ready, lkp_ready, cpl_valid, scan_out};
    if (cycle >= RESET_GRACE) begin
      if (!known(control) || (cpl_valid === 1'b1 && !known(cpl_data))) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL  cycle %0d: ins_ready %b lkp_ready %b cpl_valid %b scan_out %b cpl_data known %0d",
            cycle, ins_ready, lkp_ready, cpl_valid, scan_out, known(cpl_data));
      end
    end
    if (cycle >= RESET_GRACE && cycle < RESET_LENGTH + 1 && (ins_ready !== 1'b0 || lkp_ready !== 1'b0 || cpl_valid !== 1'b0)) begin
      early++;
      $display("FAIL  cycle %0d: a ready or valid output is not low in reset", cycle);
    end
    if (ready_cycle < 0 && cycle > RESET_LENGTH && ins_ready === 1'b1 && lkp_ready === 1'b1) ready_cycle = cycle;
    if (cpl_valid === 1'b1 && cpl_ready) completions++;
    if (cycle > RESET_LENGTH + READY_BOUND + RUN_AFTER_READY + 2000) begin
      stuck = 1'b1;
      done = 1'b1;
    end
  end

  // tick at the least spacing once the reset has ended
  always @(negedge clk) tick <= cycle > RESET_LENGTH && cycle % TICK_SPACING == 0;

  task automatic insert(input int index, input [2:0] opcode, input [31:0] call_id);
    ins_data = '0;
    ins_data[19:0] = 20'h100 + index;
    ins_data[51:20] = call_id;
    ins_data[115:52] = {32'hc0de, 32'(index)};
    ins_data[118:116] = 3'd1;
    ins_data[121:119] = opcode;
    ins_valid = 1'b1;
    while (ins_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    ins_valid = 1'b0;
  endtask

  task automatic lookup(input int index);
    lkp_data = '0;
    lkp_data[19:0] = 20'h100 + index;
    lkp_data[51:20] = 32'h5000 + index;
    lkp_data[81:52] = 30'(index + 1);
    lkp_valid = 1'b1;
    while (lkp_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    lkp_valid = 1'b0;
  endtask

  // The burst of traffic after ready carries any state that the reset or the memory clearing left
  // unknown out to the ports.
  initial begin
    // reset for exactly the minimum length, counted in rising edges
    repeat (RESET_LENGTH) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (ready_cycle < 0 && cycle <= RESET_LENGTH + READY_BOUND) @(negedge clk);

    // inserts, then lookups of the first half and of keys never inserted, then a status read
    if (ready_cycle >= 0) begin
      for (int i = 0; i < ENTRIES; i++) insert(i, 3'd0, 32'h5000 + i);
      for (int i = 0; i < ENTRIES; i++) lookup(i < ENTRIES / 2 ? i : i + ENTRIES);
      insert(0, 3'd2, 32'h3);
      while (cycle < ready_cycle + RUN_AFTER_READY) @(negedge clk);
    end
    done = 1'b1;
  end

  initial begin
    int ready_after;
    wait (done);
    // rst_n rises between edges RESET_LENGTH - 1 and RESET_LENGTH
    ready_after = ready_cycle < 0 ? -1 : ready_cycle - RESET_LENGTH + 1;
    if (ready_after < 0 || ready_after > READY_BOUND)
      $display("FAIL  ins_ready and lkp_ready not both high %0d cycles after the reset", READY_BOUND);
    else
      $display("ready %0d cycles after rst_n rose, %0d completions, run to cycle %0d", ready_after, completions, cycle);
    if (stuck) $display("FAIL  traffic stalled, stopped at cycle %0d", cycle);
    $display("%0d cycles with an unknown control output, %0d with ready or valid high in reset", unknown, early);
    if (ready_after < 0 || ready_after > READY_BOUND || unknown || early || stuck) $display("RESET FAIL: rct_top");
    else $display("RESET PASS: rct_top");
    $finish;
  end

endmodule
