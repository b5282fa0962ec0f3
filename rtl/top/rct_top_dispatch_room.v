// One bit for every bucket of both tables, set when a find reply last saw the bucket full and
// cleared when one saw a free slot. The list reads the bit of each find reply's victim in its
// other table, so that an insert whose buckets are both full can displace the victim more likely
// to be placed in one move. A stale bit only costs moves, because either victim may be chosen.
module rct_top_dispatch_room #(
    parameter H = 10
) (
    input  wire           clk,
    input  wire           reset,

    input  wire [3:0]     reply_valid,
    input  wire [7:0]     reply_kind,
    input  wire [3:0]     reply_free,
    input  wire [4*H-1:0] reply_bucket,
    input  wire [4*H-1:0] reply_other_bucket,

    output reg  [3:0]     other_full
);

    reg [(1 << (H + 1))-1:0] seen_full;

    integer k;

    // Ports 0 and 1 answer for table A, 2 and 3 for table B
    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            other_full[k] = seen_full[{k < 2, reply_other_bucket[H*k +: H]}];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            seen_full <= {(1 << (H + 1)){1'b0}};
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (reply_valid[k] && (reply_kind[2*k +: 2] == 2'd0)) begin
                    seen_full[{k >= 2, reply_bucket[H*k +: H]}] <= !reply_free[k];
                end
            end
        end
    end

endmodule
