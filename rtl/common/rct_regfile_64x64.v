// Two-port 64x64 register file, one write and one read a cycle
module rct_regfile_64x64 (
    input  wire        clk,
    input  wire        write,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
