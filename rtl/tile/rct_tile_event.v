// Event pulse of a bank: counts that arrive several at once leave one a cycle
module rct_tile_event (
    input  wire       clk,
    input  wire       reset,
    input  wire [2:0] add,
    output reg        pulse
);

    reg [5:0] pending;

    wire [6:0] total = {1'b0, pending} + {4'd0, add};
    wire       send  = total != 7'd0;
    wire [6:0] left  = total - {6'd0, send};

    // A backlog past 63 can only come from errors on every read; it saturates rather than wraps
    always @(posedge clk) begin
        if (reset) begin
            pending <= 6'd0;
            pulse <= 1'b0;
        end else begin
            pending <= left[6] ? 6'd63 : left[5:0];
            pulse <= send;
        end
    end

endmodule
