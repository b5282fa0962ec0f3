// Two-entry output buffer of one tile channel. The port is driven by the main register, and the
// tile's ready only steers these registers, so the dispatcher decides from the registered room flag.
module rct_top_dispatch_channel #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             write,
    input  wire             load,
    input  wire [WIDTH-1:0] load_data,
    output wire             room,
    output reg              main_valid,
    output reg  [WIDTH-1:0] main_data,
    output reg              skid_valid,
    output reg  [WIDTH-1:0] skid_data,
    input  wire             ready
);

    wire main_free = !main_valid || ready;

    assign room = !skid_valid;

    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (main_free) begin
            main_valid <= skid_valid || load;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid || load;
        end
    end

    // Data follows write, which may be asserted without load; the valid bits keep such data unused
    always @(posedge clk) begin
        if (main_free && (skid_valid || write)) begin
            main_data <= skid_valid ? skid_data : load_data;
        end
        if (!main_free && write) begin
            skid_data <= load_data;
        end
    end

endmodule
