// Two-entry skid buffer with a registered ready
module rct_top_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             halt,
    input  wire             open,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data,

    output reg              spare_valid,
    output reg  [WIDTH-1:0] spare_data
);

    wire in_take    = in_valid & in_ready;
    wire main_load  = ~out_valid | out_ready;
    wire spare_next = ~main_load & (spare_valid | in_take);

    // Control. The halt clears the valid and ready registers at the edge where it is seen, ahead of
    // the pipelined reset, so the port falls one cycle after the pin.
    always @(posedge clk) begin
        if (reset | halt) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            if (main_load) begin
                out_valid <= spare_valid | in_take;
            end
            spare_valid <= spare_next;
            in_ready    <= open & ~spare_next;
        end
    end

    // The output register loads whenever it is free, which keeps the input valid off its enable.
    always @(posedge clk) begin
        if (main_load) begin
            out_data <= spare_valid ? spare_data : in_data;
        end
    end

    // The spare follows the input while it is empty, which keeps out_ready off its enable.
    always @(posedge clk) begin
        if (~spare_valid) begin
            spare_data <= in_data;
        end
    end

endmodule
