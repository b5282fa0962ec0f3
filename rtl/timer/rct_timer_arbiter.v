// Round-robin arbiter, one grant a cycle
module rct_timer_arbiter #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    reg  [WIDTH-1:0] priority_mask;
    reg  [WIDTH-1:0] masked_first;
    reg  [WIDTH-1:0] plain_first;
    reg  [WIDTH-1:0] next_mask;
    reg              masked_seen;
    reg              plain_seen;
    reg              granted_below;
    integer          index;

    // first requester at or above the mask, else the first of all
    always @(*) begin
        masked_seen = 1'b0;
        plain_seen = 1'b0;
        for (index = 0; index < WIDTH; index = index + 1) begin
            masked_first[index] = request[index] & priority_mask[index] & ~masked_seen;
            plain_first[index] = request[index] & ~plain_seen;
            masked_seen = masked_seen | (request[index] & priority_mask[index]);
            plain_seen = plain_seen | request[index];
        end
    end

    assign grant = masked_seen ? masked_first : plain_first;

    // requesters above the one granted go first next time
    always @(*) begin
        granted_below = 1'b0;
        for (index = 0; index < WIDTH; index = index + 1) begin
            next_mask[index] = granted_below;
            granted_below = granted_below | grant[index];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            priority_mask <= {WIDTH{1'b1}};
        end else if (plain_seen) begin
            priority_mask <= next_mask;
        end
    end

endmodule
