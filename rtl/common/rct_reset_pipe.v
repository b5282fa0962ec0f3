// Registered copy of the synchronous reset, one branch of the reset tree
module rct_reset_pipe #(
    parameter STAGES = 1
) (
    input  wire clk,
    input  wire reset_in,
    output wire reset_out
);

    reg [STAGES-1:0] stage;

    integer index;

    always @(posedge clk) begin
        stage[0] <= reset_in;
        for (index = 1; index < STAGES; index = index + 1) begin
            stage[index] <= stage[index - 1];
        end
    end

    assign reset_out = stage[STAGES-1];

endmodule
