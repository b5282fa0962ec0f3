// Round-robin candidate, picked one cycle ahead. The registered pick selects the candidate's data,
// it is offered while its request stands, and the next pick is the first request after it, so
// every request gets its turn.
module rct_top_dispatch_rotate #(
    parameter N = 16
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [N-1:0] request,
    input  wire [N-1:0] next_request,
    output reg  [N-1:0] staged,
    output wire [N-1:0] next_staged,
    output wire [N-1:0] grant,
    output wire         any
);

    reg  [N-1:0] above;
    reg  [N-1:0] above_next;
    wire [N-1:0] first_above;
    wire [N-1:0] first_all;

    integer step;

    rct_top_dispatch_first #(.N(N)) u_above (.request(next_request & above), .grant(first_above));
    rct_top_dispatch_first #(.N(N)) u_all   (.request(next_request),         .grant(first_all));

    assign next_staged = (|(next_request & above)) ? first_above : first_all;

    // Positions after the pick, kept with it
    always @* begin
        above_next = next_staged << 1;
        for (step = 1; step < N; step = step * 2) begin
            above_next = above_next | (above_next << step);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            staged <= {N{1'b0}};
            above  <= {N{1'b0}};
        end else begin
            staged <= next_staged;
            above  <= above_next;
        end
    end

    assign grant = staged & request;
    assign any   = |grant;

endmodule
