// Completion merge of the four tile streams and the top's stream.
// One input is taken a cycle: the top's stream whenever it has a completion, else the tile streams
// round robin. While the queue is empty and the output has room the
// completion goes straight to the output register, else it is written to the 64-entry queue in the
// two register files. The queue head is read one cycle before it is needed and read again if the
// output had no room, so a full queue still sends one completion every cycle.
module rct_timer_merge (
    input  wire         clk,
    input  wire         reset,
    input  wire         enable,

    // stream i in slice i, the top's stream last
    input  wire [4:0]   in_valid,
    output wire [4:0]   in_ready,
    input  wire [639:0] in_data,

    output wire         completion_valid,
    input  wire         completion_ready,
    output wire [127:0] completion_data
);

    // input registers
    wire [4:0]   held_valid;
    wire [639:0] held_data;
    wire [4:0]   grant;

    genvar stream;
    generate
        for (stream = 0; stream < 5; stream = stream + 1) begin : g_input
            rct_timer_skid #(
                .WIDTH (128)
            ) u_input (
                .clk       (clk),
                .reset     (reset),
                .enable    (enable),
                .in_valid  (in_valid[stream]),
                .in_ready  (in_ready[stream]),
                .in_data   (in_data[128*stream +: 128]),
                .out_valid (held_valid[stream]),
                .out_ready (grant[stream]),
                .out_data  (held_data[128*stream +: 128])
            );
        end
    endgenerate

    // queue state
    reg  [6:0]   queue_count;
    reg          queue_empty;
    reg          queue_full;
    reg  [5:0]   queue_head;
    reg  [5:0]   queue_tail;
    reg          head_read;

    // The top's stream carries every unmatched lookup, about half the port, and round robin would
    // give it only every other cycle while a tile also waits, so its queue filled and stopped
    // lookups. Taken first, it never backs up, and the tiles' queues take the difference.
    wire [3:0] tile_grant;
    wire       top_grant = held_valid[4] & ~queue_full;

    rct_timer_arbiter #(
        .WIDTH (4)
    ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (held_valid[3:0] & {4{~queue_full & ~held_valid[4]}}),
        .grant   (tile_grant)
    );

    assign grant = {top_grant, tile_grant};

    reg  [127:0] chosen;
    integer      choice;

    always @(*) begin
        chosen = 128'd0;
        for (choice = 0; choice < 5; choice = choice + 1) begin
            chosen = chosen | ({128{grant[choice]}} & held_data[128*choice +: 128]);
        end
    end

    wire         picked = |grant;
    wire         space;
    wire         land = head_read & space;
    wire         bypass = queue_empty & space;
    wire         enqueue = picked & ~bypass;
    wire [6:0]   count_next = queue_count + {6'd0, enqueue} - {6'd0, land};
    wire [5:0]   head_next = queue_head + {5'd0, land};
    wire         read_next = (queue_count != {6'd0, land});

    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 7'd0;
            queue_empty <= 1'b1;
            queue_full <= 1'b0;
            queue_head <= 6'd0;
            queue_tail <= 6'd0;
            head_read <= 1'b0;
        end else begin
            queue_count <= count_next;
            queue_empty <= (count_next == 7'd0);
            queue_full <= count_next[6];
            queue_head <= head_next;
            queue_tail <= queue_tail + {5'd0, enqueue};
            head_read <= read_next;
        end
    end

    // queue storage, bits [63:0] and [127:64]
    wire [127:0] queue_data;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            rct_regfile_64x64 u_regfile (
                .clk           (clk),
                .write         (enqueue),
                .write_address (queue_tail),
                .write_data    (chosen[64*half +: 64]),
                .read          (read_next),
                .read_address  (head_next),
                .read_data     (queue_data[64*half +: 64])
            );
        end
    endgenerate

    // output register
    rct_timer_skid #(
        .WIDTH (128)
    ) u_output (
        .clk       (clk),
        .reset     (reset),
        .enable    (1'b1),
        .in_valid  (land | (picked & bypass)),
        .in_ready  (space),
        .in_data   (land ? queue_data : chosen),
        .out_valid (completion_valid),
        .out_ready (completion_ready),
        .out_data  (completion_data)
    );

endmodule
