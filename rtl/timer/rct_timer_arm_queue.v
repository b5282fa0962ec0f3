// Arm input of one tile, with one queue for each wheel SRAM so that a busy SRAM holds back only its own arms
module rct_timer_arm_queue #(
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         enable,

    input  wire         arm_valid,
    output wire         arm_ready,
    input  wire [10:0]  arm_slot,
    input  wire [1:0]   arm_generation,
    input  wire [13:0]  arm_deadline,
    input  wire         arm_swap,
    input  wire [3:0]   arm_stash,

    // queue heads, SRAM k in slice k
    output wire [3:0]   head_valid,
    output wire [119:0] head_data,
    input  wire [3:0]   head_pop
);

    reg         ready;
    wire [3:0]  room;
    wire        accept = arm_valid & ready;

    // slot bits [4:3] pick the SRAM, so they are not stored
    wire [29:0] arm = {arm_stash, arm_swap, arm_generation, arm_deadline, arm_slot[10:5], arm_slot[2:0]};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            rct_timer_fifo #(
                .WIDTH (30),
                .DEPTH (DEPTH),
                .ROOM  (2)
            ) u_queue (
                .clk       (clk),
                .reset     (reset),
                .push      (accept & (arm_slot[4:3] == bank)),
                .push_data (arm),
                .pop       (head_pop[bank]),
                .out_valid (head_valid[bank]),
                .out_data  (head_data[30*bank +: 30]),
                .room      (room[bank])
            );
        end
    endgenerate

    // Ready needs two free entries in every queue, because the arm taken in the cycle that the
    // register is loaded is not yet counted.
    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= enable & (&room);
        end
    end

    assign arm_ready = ready;

endmodule
