// SEC-DED encoder of a slot word: data [56:0], Hamming check bits [62:57], overall parity [63]
module rct_secded_encode (
    input  wire [56:0] data,
    output wire [63:0] word
);

    // Data bit i takes the i-th Hamming position that is not a power of two (3, 5, 6, 7, 9, ...).
    // The mask holds the data bits whose position has bit check_index set.
    function [56:0] check_mask;
        input integer check_index;
        integer position;
        integer data_index;
        begin
            check_mask = 57'd0;
            data_index = 0;
            for (position = 3; position < 64; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (((position >> check_index) & 1) != 0) begin
                        check_mask[data_index] = 1'b1;
                    end
                    data_index = data_index + 1;
                end
            end
        end
    endfunction

    wire [5:0] check;

    genvar check_index;

    generate
        for (check_index = 0; check_index < 6; check_index = check_index + 1) begin : g_check
            localparam [56:0] MASK = check_mask(check_index);
            assign check[check_index] = ^(data & MASK);
        end
    endgenerate

    assign word = {^{check, data}, check, data};

endmodule
