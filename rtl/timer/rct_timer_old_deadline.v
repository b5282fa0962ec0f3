// Previous deadlines of swap arms, one a cycle to the top
module rct_timer_old_deadline (
    input  wire         clk,
    input  wire         reset,

    // engine k in slice k
    input  wire [3:0]   previous_valid,
    input  wire [15:0]  previous_stash,
    input  wire [55:0]  previous_deadline,
    output wire [3:0]   previous_pop,

    output reg          old_deadline_valid,
    output reg  [3:0]   old_deadline_stash,
    output reg  [13:0]  old_deadline
);

    wire [3:0] grant;

    rct_timer_arbiter #(
        .WIDTH (4)
    ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (previous_valid),
        .grant   (grant)
    );

    assign previous_pop = grant;

    reg  [3:0]  chosen_stash;
    reg  [13:0] chosen_deadline;
    integer     choice;

    always @(*) begin
        chosen_stash = 4'd0;
        chosen_deadline = 14'd0;
        for (choice = 0; choice < 4; choice = choice + 1) begin
            chosen_stash = chosen_stash | ({4{grant[choice]}} & previous_stash[4*choice +: 4]);
            chosen_deadline = chosen_deadline | ({14{grant[choice]}} & previous_deadline[14*choice +: 14]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            old_deadline_valid <= 1'b0;
        end else begin
            old_deadline_valid <= |grant;
        end
    end

    always @(posedge clk) begin
        if (|grant) begin
            old_deadline_stash <= chosen_stash;
            old_deadline <= chosen_deadline;
        end
    end

endmodule
