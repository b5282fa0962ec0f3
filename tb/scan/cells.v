// Sequential ASAP7 cells from their Liberty functions, for zero-delay netlist simulation

`timescale 1ns/1ps

// We model the flops with nonblocking updates instead of using the kit's models. Those update
// through primitives in the active region, so in a zero-delay run a flop behind a clock gate or a
// clock buffer would take its neighbour's new value.

`define RCT_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define RCT_FLOP_QN(name) \
module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(posedge CLK) QN <= ~D; \
endmodule

`define RCT_FLOP_Q(name) \
module name (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(posedge CLK) Q <= D; \
endmodule

// Latch open while CLK is low, so the enable is held through the high phase.
`define RCT_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
endmodule

`define RCT_CELLS(vt) \
`RCT_SCAN_FLOP(SDFHx1_ASAP7_75t_``vt) \
`RCT_SCAN_FLOP(SDFHx2_ASAP7_75t_``vt) \
`RCT_SCAN_FLOP(SDFHx3_ASAP7_75t_``vt) \
`RCT_SCAN_FLOP(SDFHx4_ASAP7_75t_``vt) \
`RCT_FLOP_QN(DFFHQNx1_ASAP7_75t_``vt) \
`RCT_FLOP_QN(DFFHQNx2_ASAP7_75t_``vt) \
`RCT_FLOP_QN(DFFHQNx3_ASAP7_75t_``vt) \
`RCT_FLOP_Q(DFFHQx4_ASAP7_75t_``vt) \
`RCT_CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`RCT_CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`RCT_CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`RCT_CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`RCT_CLOCK_GATE(ICGx5_ASAP7_75t_``vt)

`RCT_CELLS(L)
`RCT_CELLS(SL)
`RCT_CELLS(R)
