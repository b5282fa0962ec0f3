// SEC-DED decoder of a slot word: corrects one bit in error and detects two
module rct_secded_decode (
    input  wire [63:0] word,
    output wire [56:0] data,
    output wire [5:0]  syndrome,
    output wire        corrected,
    output wire        uncorrectable
);

    // Same column order as the encoder: data bit i at the i-th position that is not a power of two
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

    function [56:0] check_mask;
        input integer check_index;
        integer data_index;
        begin
            check_mask = 57'd0;
            for (data_index = 0; data_index < 57; data_index = data_index + 1) begin
                if (((column(data_index) >> check_index) & 1) != 0) begin
                    check_mask[data_index] = 1'b1;
                end
            end
        end
    endfunction

    wire parity;

    genvar index;

    generate
        for (index = 0; index < 6; index = index + 1) begin : g_syndrome
            localparam [56:0] MASK = check_mask(index);
            assign syndrome[index] = word[57 + index] ^ (^(word[56:0] & MASK));
        end
    endgenerate

    assign parity = ^word;

    // Odd parity is taken as one bit in error, so a zero syndrome with odd parity is bit 63 itself
    assign corrected = parity;
    assign uncorrectable = !parity && (syndrome != 6'd0);

    generate
        for (index = 0; index < 57; index = index + 1) begin : g_data
            localparam [5:0] COLUMN = column(index);
            assign data[index] = word[index] ^ (parity && (syndrome == COLUMN));
        end
    endgenerate

endmodule
