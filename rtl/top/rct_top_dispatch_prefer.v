// Narrows a request vector to the requests that go to the preferred tile, when there are any
module rct_top_dispatch_prefer #(
    parameter N = 16
) (
    input  wire [N-1:0] request,
    input  wire [N-1:0] tile,
    input  wire         preferred,
    output wire [N-1:0] narrowed
);

    wire [N-1:0] matching = request & ~(tile ^ {N{preferred}});

    assign narrowed = (|matching) ? matching : request;

endmodule
