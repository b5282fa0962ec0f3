// Two-entry register slice with a registered ready on its input side
module rct_timer_skid #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             enable,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg              main_valid;
    reg              spare_valid;
    reg              ready;
    reg  [WIDTH-1:0] main_data;
    reg  [WIDTH-1:0] spare_data;

    wire accept = in_valid & ready;
    wire main_free = ~main_valid | out_ready;
    wire spare_valid_next = spare_valid ? ~main_free : (accept & ~main_free);

    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= spare_valid | accept;
            end
            spare_valid <= spare_valid_next;
            ready <= enable & ~spare_valid_next;
        end
    end

    always @(posedge clk) begin
        if (main_free & (spare_valid | accept)) begin
            main_data <= spare_valid ? spare_data : in_data;
        end
        if (accept & ~main_free) begin
            spare_data <= in_data;
        end
    end

    assign in_ready = ready;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
