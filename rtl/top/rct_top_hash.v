`include "rct_config.vh"

// Toeplitz hash of the 52-bit key to a bucket address
module rct_top_hash #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET
) (
    input  wire [51:0] key,
    input  wire [63:0] seed,
    output reg  [(SLOTS_PER_BUCKET == 2 ? 11 : 10) - 1:0] bucket
);

    localparam BUCKET_BITS = (SLOTS_PER_BUCKET == 2) ? 11 : 10;

    integer index;

    always @* begin
        for (index = 0; index < BUCKET_BITS; index = index + 1) begin
            bucket[index] = ^(key & seed[index +: 52]);
        end
    end

endmodule
