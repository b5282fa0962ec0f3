// Slot word as written back: the encoded view with its single-bit error put back, or with the
// injected error pattern, so that a later read finds the same error that this one found
module rct_tile_rewrite (
    input  wire [56:0] view,
    input  wire        corrected,
    input  wire [5:0]  syndrome,
    input  wire        inject,
    input  wire [63:0] mask_error,
    output wire [63:0] word
);

    // Hamming position of each data bit, as in the SEC-DED encoder
    function [5:0] column;
        input integer data_index;
        integer position;
        integer count;
        begin
            column = 6'd0;
            count = 0;
            for (position = 3; position < 64; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (count == data_index) begin
                        column = position[5:0];
                    end
                    count = count + 1;
                end
            end
        end
    endfunction

    wire [63:0] encoded;
    wire [63:0] flip;

    rct_secded_encode u_encode (
        .data (view),
        .word (encoded)
    );

    genvar index;

    generate
        for (index = 0; index < 57; index = index + 1) begin : g_data
            localparam [5:0] COLUMN = column(index);
            assign flip[index] = syndrome == COLUMN;
        end
        for (index = 0; index < 6; index = index + 1) begin : g_check
            assign flip[57 + index] = syndrome == (6'd1 << index);
        end
    endgenerate

    assign flip[63] = syndrome == 6'd0;

    assign word = encoded ^ (inject ? mask_error : (corrected ? flip : 64'd0));

endmodule
