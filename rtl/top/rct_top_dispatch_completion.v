// Completion stream of the top: a four-entry queue behind the output register, bypassed when empty.
// Three sources write it, one a cycle: the hold register of lookups matched from the in-flight list,
// the other top completions, and the join. Room is counted from registers alone, so the timer's
// ready never reaches the dispatch decisions.
module rct_top_dispatch_completion (
    input  wire         clk,
    input  wire         reset,

    input  wire         hold_load,
    input  wire [127:0] hold_data,
    output wire         lookup_room,

    input  wire         other_request,
    input  wire [127:0] other_data,
    output wire         other_grant,

    input  wire         join_request,
    input  wire [127:0] join_data,
    output wire         join_grant,

    output reg          out_valid,
    output reg  [127:0] out_data,
    input  wire         out_ready
);

    reg         hold_valid;
    reg [127:0] hold;

    reg [127:0] queue [0:3];
    reg [1:0]   head;
    reg [1:0]   tail;
    reg [2:0]   count;
    reg [2:0]   occupancy;

    // Writer order: hold, other, join. The hold register is loaded only when two places are free,
    // so it always drains in the next cycle.
    wire space      = occupancy != 3'd5;
    wire hold_grant = hold_valid && space;

    assign other_grant = !hold_valid && space;
    assign join_grant  = !hold_valid && !other_request && space;
    assign lookup_room = occupancy <= 3'd3;

    wire         write      = hold_grant || (other_grant && other_request) || (join_grant && join_request);
    wire [127:0] write_data = hold_valid ? hold : (other_request ? other_data : join_data);

    // Output register and queue
    wire out_free    = !out_valid || out_ready;
    wire queue_empty = count == 3'd0;
    wire push        = write && !(out_free && queue_empty);
    wire pop         = out_free && !queue_empty;
    wire drain       = out_valid && out_ready;

    always @(posedge clk) begin
        if (reset) begin
            hold_valid  <= 1'b0;
            out_valid   <= 1'b0;
            head        <= 2'd0;
            tail        <= 2'd0;
            count       <= 3'd0;
            occupancy   <= 3'd0;
        end else begin
            hold_valid  <= hold_load || (hold_valid && !hold_grant);
            if (out_free) begin
                out_valid <= !queue_empty || write;
            end
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            count     <= count + {2'd0, push} - {2'd0, pop};
            occupancy <= occupancy + {2'd0, write} - {2'd0, drain};
        end
    end

    always @(posedge clk) begin
        if (hold_load) begin
            hold <= hold_data;
        end
        if (out_free && (!queue_empty || write)) begin
            out_data <= queue_empty ? write_data : queue[head];
        end
        if (push) begin
            queue[tail] <= write_data;
        end
    end

endmodule
