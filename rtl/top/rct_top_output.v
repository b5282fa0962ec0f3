// Output stage of the completion port
module rct_top_output (
    input  wire         clk,
    input  wire         reset,
    input  wire         halt,

    input  wire         completion_valid,
    output wire         completion_ready,
    input  wire [127:0] completion_data,

    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [127:0] cpl_data,

    output reg          completion_matched,
    output reg          completion_unmatched,
    output reg          completion_timed_out
);

    localparam STATUS_MATCHED   = 2'd0;
    localparam STATUS_TIMED_OUT = 2'd1;
    localparam STATUS_UNMATCHED = 2'd2;

    rct_top_skid #(
        .WIDTH (128)
    ) u_skid (
        .clk       (clk),
        .reset     (reset),
        .halt      (halt),
        .open      (1'b1),
        .in_valid  (completion_valid),
        .in_ready  (completion_ready),
        .in_data   (completion_data),
        .out_valid (cpl_valid),
        .out_ready (cpl_ready),
        .out_data  (cpl_data),
        .spare_valid (),
        .spare_data  ()
    );

    // Transfers at the port by status, for the counters
    wire port_take = cpl_valid & cpl_ready;

    always @(posedge clk) begin
        if (reset) begin
            completion_matched   <= 1'b0;
            completion_unmatched <= 1'b0;
            completion_timed_out <= 1'b0;
        end else begin
            completion_matched   <= port_take & (cpl_data[97:96] == STATUS_MATCHED);
            completion_unmatched <= port_take & (cpl_data[97:96] == STATUS_UNMATCHED);
            completion_timed_out <= port_take & (cpl_data[97:96] == STATUS_TIMED_OUT);
        end
    end

endmodule
