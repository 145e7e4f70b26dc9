// =============================================================================
// scan_seq_cells.v : ASAP7 sequential cell models for shift simulation
// =============================================================================

// Every register output changes 20 ps after its clock edge. In a zero-delay
// netlist the clock tree's buffers only add delta cycles, so without this delay
// a register clocked through more buffers would see its neighbour's new value.

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Scan flip-flops
// -----------------------------------------------------------------------------

`define SCAN_RISE(NAME) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`define SCAN_FALL(NAME) \
module NAME (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(negedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`SCAN_RISE(SDFHx1_ASAP7_75t_R)
`SCAN_RISE(SDFHx2_ASAP7_75t_R)
`SCAN_RISE(SDFHx3_ASAP7_75t_R)
`SCAN_RISE(SDFHx4_ASAP7_75t_R)
`SCAN_FALL(SDFLx1_ASAP7_75t_R)
`SCAN_FALL(SDFLx2_ASAP7_75t_R)
`SCAN_FALL(SDFLx3_ASAP7_75t_R)
`SCAN_FALL(SDFLx4_ASAP7_75t_R)

// -----------------------------------------------------------------------------
// Plain flip-flops
// -----------------------------------------------------------------------------

`define FLOP(NAME, EDGE, OUT, INVERT) \
module NAME (OUT, D, CLK); \
  output reg OUT; \
  input D, CLK; \
  always @(EDGE CLK) OUT <= #0.02 INVERT D; \
endmodule

`FLOP(DFFHQNx1_ASAP7_75t_R, posedge, QN, ~)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge, QN, ~)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge, QN, ~)
`FLOP(DFFHQx4_ASAP7_75t_R, posedge, Q, )
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge, QN, ~)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge, QN, ~)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge, QN, ~)
`FLOP(DFFLQx4_ASAP7_75t_R, negedge, Q, )

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= #0.02 1'b1;
    else if (!SETN)
      QN <= #0.02 1'b0;
    else
      QN <= #0.02 ~D;
endmodule

// -----------------------------------------------------------------------------
// Latches
// -----------------------------------------------------------------------------

`define LATCH(NAME, OPEN) \
module NAME (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(D or CLK) if (OPEN CLK) Q <= #0.02 D; \
endmodule

`LATCH(DHLx1_ASAP7_75t_R, )
`LATCH(DHLx2_ASAP7_75t_R, )
`LATCH(DHLx3_ASAP7_75t_R, )
`LATCH(DLLx1_ASAP7_75t_R, !)
`LATCH(DLLx2_ASAP7_75t_R, !)
`LATCH(DLLx3_ASAP7_75t_R, !)

// -----------------------------------------------------------------------------
// Clock gates
// -----------------------------------------------------------------------------

// The enable latch is open while CLK is low, as the Liberty view's
// latch_posedge_precontrol states. The gated clock itself has no delay.

`define CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
