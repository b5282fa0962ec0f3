// Wheel initialization and expiry scan.
// After reset every row of the four SRAMs is written to zero, then the scan reads one row a cycle in
// order, row r from SRAM W(r mod 4), and checks its eight entries against the window of ticks since the
// previous sweep. A row with due entries goes to its tile's expiry unit as one record. The scan waits
// while that unit has no room for the rows in flight, so no due entry is skipped.
module rct_timer_scan (
    input  wire         clk,
    input  wire         reset,
    input  wire [13:0]  tick_count,

    // initialization
    output wire         init_write,
    output wire [7:0]   init_address,
    output wire         initialized,
    output reg          init_done,

    // SRAM access, bank k in bit k
    output wire [3:0]   scan_owner,
    output wire [3:0]   scan_owner_next,
    output wire [3:0]   scan_read,
    output wire [7:0]   scan_address,
    output wire [7:0]   capture_address,
    input  wire [511:0] capture_data,

    // scan position for arms
    output wire [10:0]  captured_rows,
    output wire [13:0]  sweep_tick,
    output wire [13:0]  last_sweep_tick,
    output reg          scan_behind,

    // records of due entries, tile i in bit i
    output wire [3:0]   record_push,
    output wire [7:0]   record_row,
    output wire [7:0]   record_mask,
    output wire [15:0]  record_generation,
    input  wire [3:0]   record_room
);

    // initialization
    reg        cleared;
    reg  [7:0] init_count;

    always @(posedge clk) begin
        if (reset) begin
            cleared <= 1'b0;
            init_count <= 8'd0;
        end else if (!cleared) begin
            init_count <= init_count + 8'd1;
            cleared <= &init_count;
        end
    end

    // The port has its own register, one cycle later, so that it does not share the wide fan-out of cleared.
    always @(posedge clk) begin
        if (reset) begin
            init_done <= 1'b0;
        end else begin
            init_done <= cleared;
        end
    end

    assign init_write = ~cleared;
    assign init_address = init_count;
    assign initialized = cleared;

    // read
    reg  [9:0] scan_row;
    reg  [3:0] owner;

    wire       advance = cleared & record_room[scan_row[9:8]];
    wire [3:0] owner_next = advance ? {owner[2:0], owner[3]} : owner;

    always @(posedge clk) begin
        if (reset) begin
            scan_row <= 10'd0;
            owner <= 4'b0001;
        end else begin
            if (advance) begin
                scan_row <= scan_row + 10'd1;
            end
            owner <= owner_next;
        end
    end

    assign scan_owner = owner;
    assign scan_owner_next = owner_next;
    assign scan_read = {4{advance}} & owner;
    assign scan_address = scan_row[9:2];

    // capture
    reg        capture_valid;
    reg  [9:0] capture_row;

    always @(posedge clk) begin
        if (reset) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= advance;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            capture_row <= scan_row;
        end
    end

    assign capture_address = capture_row[9:2];

    wire [127:0] captured_data = capture_data[128*capture_row[1:0] +: 128];

    // Sweep ticks follow the tick count during initialization, so the first window is empty.
    reg  [10:0] captured;
    reg  [13:0] sweep;
    reg  [13:0] last_sweep;
    reg  [13:0] window_start;
    reg  [13:0] window_width;

    always @(posedge clk) begin
        if (reset) begin
            captured <= 11'd1024;
        end else if (capture_valid) begin
            captured <= {1'b0, capture_row} + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!cleared) begin
            sweep <= tick_count;
            last_sweep <= tick_count;
            window_start <= tick_count + 14'd1;
            window_width <= 14'd0;
        end else if (capture_valid && capture_row == 10'd0) begin
            sweep <= tick_count;
            last_sweep <= sweep;
            window_start <= sweep + 14'd1;
            window_width <= tick_count - sweep;
        end
    end

    assign captured_rows = captured;
    assign sweep_tick = sweep;
    assign last_sweep_tick = last_sweep;

    // Ticks since the two latched sweep starts, saturating, since a difference of tick counts
    // wraps after 16,384 ticks. A deadline is only 14 bits, so the top takes no new insert while
    // the older latch trails by more than 4,096 ticks: every deadline then stays within 4,096 +
    // 8,191 ticks of either reference, and the window compare never reads one modulo 2^14 as due.
    reg  [13:0] previous_tick;
    reg  [13:0] since_sweep;
    reg  [13:0] since_last;

    wire        tick_seen   = tick_count != previous_tick;
    wire [13:0] sweep_step  = since_sweep + {13'd0, tick_seen & ~&since_sweep};
    wire [13:0] last_step   = since_last + {13'd0, tick_seen & ~&since_last};
    wire        sweep_start = capture_valid && capture_row == 10'd0;
    wire [13:0] last_next   = sweep_start ? sweep_step : last_step;

    always @(posedge clk) begin
        previous_tick <= tick_count;
        if (!cleared) begin
            since_sweep <= 14'd0;
            since_last <= 14'd0;
            scan_behind <= 1'b0;
        end else begin
            since_sweep <= sweep_start ? {13'd0, tick_seen} : sweep_step;
            since_last <= last_next;
            scan_behind <= last_next > 14'd4096;
        end
    end

    // window check
    reg          check_valid;
    reg  [9:0]   check_row;
    reg  [127:0] check_data;

    always @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= capture_valid;
        end
    end

    always @(posedge clk) begin
        if (capture_valid) begin
            check_row <= capture_row;
            check_data <= captured_data;
        end
    end

    // d lies in (last, sweep] when d - (last + 1) is below sweep - last
    wire [7:0]  due;
    wire [15:0] generation;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire [13:0] offset = check_data[16*entry +: 14] - window_start;

            assign due[entry] = offset < window_width;
            assign generation[2*entry +: 2] = check_data[16*entry+14 +: 2];
        end
    endgenerate

    wire [3:0] check_tile = 4'd1 << check_row[9:8];

    assign record_push = {4{check_valid & (|due)}} & check_tile;
    assign record_row = check_row[7:0];
    assign record_mask = due;
    assign record_generation = generation;

endmodule
