// Lowest requesting index as a one-hot vector, with a log-depth prefix
module rct_top_dispatch_first #(
    parameter N = 16
) (
    input  wire [N-1:0] request,
    output wire [N-1:0] grant
);

    reg [N-1:0] below;

    integer step;

    always @* begin
        below = request << 1;
        for (step = 1; step < N; step = step * 2) begin
            below = below | (below << step);
        end
    end

    assign grant = request & ~below;

endmodule
