// Request queue of a bank, with marks on the older entries of the two other queues of the bank.
// An entry may issue from the head once every entry that it is marked after has issued.
module rct_tile_queue #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter OTHER_A = 4,
    parameter OTHER_B = 4
) (
    input  wire                         clk,
    input  wire                         reset,

    input  wire                         push,
    input  wire [WIDTH-1:0]             push_data,
    input  wire [OTHER_A-1:0]           push_after_a,
    input  wire [OTHER_B-1:0]           push_after_b,
    input  wire                         pop,
    input  wire [OTHER_A-1:0]           issued_a,
    input  wire [OTHER_B-1:0]           issued_b,
    output reg  [DEPTH-1:0]             issued,

    output wire [DEPTH-1:0]             entry_valid,
    output wire [DEPTH*WIDTH-1:0]       entry_data,
    output wire [DEPTH-1:0]             tail,
    output wire                         head_valid,
    output wire [WIDTH-1:0]             head_data,
    output wire                         head_free,
    output reg  [$clog2(DEPTH+1)-1:0]   count
);

    reg [DEPTH-1:0]   valid_bits;
    reg [DEPTH-1:0]   head_bits;
    reg [DEPTH-1:0]   tail_bits;
    reg [WIDTH-1:0]   data [0:DEPTH-1];
    reg [OTHER_A-1:0] after_a [0:DEPTH-1];
    reg [OTHER_B-1:0] after_b [0:DEPTH-1];

    // Pointers and occupancy
    wire [$clog2(DEPTH+1)-1:0] count_more = count + 1'b1;
    wire [$clog2(DEPTH+1)-1:0] count_less = count - 1'b1;

    always @(posedge clk) begin
        if (reset) begin
            valid_bits <= {DEPTH{1'b0}};
            head_bits <= {{(DEPTH-1){1'b0}}, 1'b1};
            tail_bits <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= {$clog2(DEPTH+1){1'b0}};
        end else begin
            if (push) begin
                tail_bits <= {tail_bits[DEPTH-2:0], tail_bits[DEPTH-1]};
            end
            if (pop) begin
                head_bits <= {head_bits[DEPTH-2:0], head_bits[DEPTH-1]};
            end
            valid_bits <= (valid_bits | (push ? tail_bits : {DEPTH{1'b0}})) & ~(pop ? head_bits : {DEPTH{1'b0}});
            if (pop) begin
                count <= push ? count : count_less;
            end else if (push) begin
                count <= count_more;
            end
        end
    end

    // An issue clears its marks a cycle later, which keeps the grant off the mark registers. The
    // marks of an entry pushed in that cycle are kept, as they can only name a newer entry. The
    // tile's ready keeps a queue from being full when an arrival comes, so a slot that issues is
    // never refilled in the same cycle.
    always @(posedge clk) begin
        if (reset) begin
            issued <= {DEPTH{1'b0}};
        end else begin
            issued <= pop ? head_bits : {DEPTH{1'b0}};
        end
    end

    // Entries and their marks
    integer index;

    always @(posedge clk) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (push && tail_bits[index]) begin
                data[index] <= push_data;
                after_a[index] <= push_after_a;
                after_b[index] <= push_after_b;
            end else begin
                after_a[index] <= after_a[index] & ~issued_a;
                after_b[index] <= after_b[index] & ~issued_b;
            end
        end
    end

    // Head selection
    reg [WIDTH-1:0] selected_data;
    reg [DEPTH-1:0] blocked;

    always @(*) begin
        selected_data = {WIDTH{1'b0}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            blocked[index] = (|after_a[index]) || (|after_b[index]);
            if (head_bits[index]) begin
                selected_data = selected_data | data[index];
            end
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            assign entry_data[entry*WIDTH +: WIDTH] = data[entry];
        end
    endgenerate

    assign entry_valid = valid_bits;
    assign tail = tail_bits;
    assign head_valid = |(valid_bits & head_bits);
    assign head_data = selected_data;
    assign head_free = !(|(head_bits & blocked));

endmodule
