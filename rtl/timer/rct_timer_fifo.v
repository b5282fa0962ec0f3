// Small queue in registers, head always in entry 0
module rct_timer_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter ROOM  = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    output wire             room
);

    reg  [WIDTH*DEPTH-1:0] storage;
    reg  [DEPTH-1:0] occupied;

    wire [DEPTH-1:0] shifted = pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;
    wire [DEPTH-1:0] load = push ? (~shifted & {shifted[DEPTH-2:0], 1'b1}) : {DEPTH{1'b0}};

    integer index;

    always @(posedge clk) begin
        if (reset) begin
            occupied <= {DEPTH{1'b0}};
        end else begin
            occupied <= shifted | load;
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < DEPTH - 1; index = index + 1) begin
            if (load[index]) begin
                storage[WIDTH*index +: WIDTH] <= push_data;
            end else if (pop) begin
                storage[WIDTH*index +: WIDTH] <= storage[WIDTH*(index+1) +: WIDTH];
            end
        end
        if (load[DEPTH-1]) begin
            storage[WIDTH*(DEPTH-1) +: WIDTH] <= push_data;
        end
    end

    assign out_valid = occupied[0];
    assign out_data = storage[WIDTH-1:0];

    // at least ROOM entries free
    assign room = ~occupied[DEPTH-ROOM];

endmodule
