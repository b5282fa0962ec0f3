// Output channel of the tile: takes up to one item a cycle from each bank into a small queue
// behind the port register. A bank reserves room when it issues an operation that may produce an
// item, and gets the room back when the operation produces nothing or the item leaves the port,
// so the queue never overflows, also on channels without ready.
module rct_tile_merge #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter ALWAYS_READY = 0
) (
    input  wire             clk,
    input  wire             reset,

    input  wire [1:0]       reserve,
    input  wire [1:0]       unreserve,
    input  wire [1:0]       push,
    input  wire [WIDTH-1:0] push_data_0,
    input  wire [WIDTH-1:0] push_data_1,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready,

    output reg              space
);

    localparam CAPACITY    = DEPTH + 1;
    localparam CREDIT_BITS = $clog2(CAPACITY + 3);
    localparam INDEX_BITS  = $clog2(DEPTH);

    localparam integer LAST_INDEX = DEPTH - 1;
    localparam integer TWO        = 2;
    localparam integer THREE      = 3;
    localparam integer FOUR       = 4;

    function [INDEX_BITS-1:0] next_index;
        input [INDEX_BITS-1:0] index;
        begin
            next_index = (index == LAST_INDEX[INDEX_BITS-1:0]) ? {INDEX_BITS{1'b0}} : index + 1'b1;
        end
    endfunction

    reg [WIDTH-1:0]       entries [0:DEPTH-1];
    reg [INDEX_BITS-1:0]  head;
    reg [INDEX_BITS-1:0]  tail;
    reg [INDEX_BITS:0]    count;
    reg [CREDIT_BITS-1:0] credits;
    reg                   sent;

    // Every item is written to the queue, so the ready input only decides whether the port
    // register takes the front item. When the queue is empty the front is the item just pushed.
    wire free       = !out_valid || out_ready;
    wire queue_idle = count == {(INDEX_BITS+1){1'b0}};
    wire available  = !queue_idle || push[0] || push[1];
    wire take       = free && available;

    wire [INDEX_BITS-1:0] tail_1 = next_index(tail);
    wire [INDEX_BITS-1:0] tail_2 = next_index(tail_1);
    wire [INDEX_BITS:0]   arriving = {{INDEX_BITS{1'b0}}, push[0]} + {{INDEX_BITS{1'b0}}, push[1]};

    always @(posedge clk) begin
        if (push[0] || push[1]) begin
            entries[tail] <= push[0] ? push_data_0 : push_data_1;
        end
        if (push[0] && push[1]) begin
            entries[tail_1] <= push_data_1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= {INDEX_BITS{1'b0}};
            tail <= {INDEX_BITS{1'b0}};
            count <= {(INDEX_BITS+1){1'b0}};
            out_valid <= 1'b0;
            sent <= 1'b0;
        end else begin
            if (take) begin
                head <= next_index(head);
            end
            if (push[0] && push[1]) begin
                tail <= tail_2;
            end else if (push[0] || push[1]) begin
                tail <= tail_1;
            end
            count <= count + arriving - {{INDEX_BITS{1'b0}}, take};
            if (free) begin
                out_valid <= available;
            end
            sent <= out_valid && out_ready;
        end
    end

    // Front item; idle port data is zero
    reg [WIDTH-1:0] head_entry;

    integer index;

    always @(*) begin
        head_entry = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (head == index[INDEX_BITS-1:0]) begin
                head_entry = entries[index];
            end
        end
    end

    wire [WIDTH-1:0] front = !queue_idle ? head_entry
                           : push[0] ? push_data_0
                           : push[1] ? push_data_1
                           : {WIDTH{1'b0}};

    always @(posedge clk) begin
        if (free) begin
            out_data <= front;
        end
    end

    // Room for two more reservations, one from each bank. Where the port has a ready, the room of
    // a sent item comes back a cycle late, to keep the ready input off the credit arithmetic.
    wire left = ALWAYS_READY ? out_valid : sent;

    wire [CREDIT_BITS-1:0] returned = credits + {{(CREDIT_BITS-1){1'b0}}, unreserve[0]}
                                    + {{(CREDIT_BITS-1){1'b0}}, unreserve[1]}
                                    + {{(CREDIT_BITS-1){1'b0}}, left};

    // The reservations come late in the cycle, so they only choose among precomputed results
    wire [CREDIT_BITS-1:0] returned_less_1 = returned - {{(CREDIT_BITS-1){1'b0}}, 1'b1};
    wire [CREDIT_BITS-1:0] returned_less_2 = returned - {{(CREDIT_BITS-2){1'b0}}, 2'b10};

    always @(posedge clk) begin
        if (reset) begin
            credits <= CAPACITY[CREDIT_BITS-1:0];
            space <= 1'b1;
        end else if (reserve[0] && reserve[1]) begin
            credits <= returned_less_2;
            space <= returned >= FOUR[CREDIT_BITS-1:0];
        end else if (reserve[0] || reserve[1]) begin
            credits <= returned_less_1;
            space <= returned >= THREE[CREDIT_BITS-1:0];
        end else begin
            credits <= returned;
            space <= returned >= TWO[CREDIT_BITS-1:0];
        end
    end

endmodule
