// ASAP7 sequential cell models for gate-level simulation

// The kit models of these cells use UDP tables, which Verilator cannot read, and update their
// outputs in the active region, which races with gated clocks in a zero-delay run. These
// models update with nonblocking assignments and keep the kit's functions and pin names.

`timescale 1ns/1ps

// Mux-scan flop, inverted output
`define TXL_SCAN_FLOP(cell) \
module cell (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

// Flop, inverted output
`define TXL_FLOP(cell) \
module cell (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

// Latch, transparent while CLK is low
`define TXL_LOW_LATCH(cell) \
module cell (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (!CLK) Q <= D; \
endmodule

// Clock gate, enable latched while CLK is low
`define TXL_CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Low-Vt cells
`TXL_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`TXL_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`TXL_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`TXL_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`TXL_FLOP(DFFHQNx1_ASAP7_75t_L)
`TXL_FLOP(DFFHQNx2_ASAP7_75t_L)
`TXL_FLOP(DFFHQNx3_ASAP7_75t_L)
`TXL_LOW_LATCH(DLLx1_ASAP7_75t_L)
`TXL_LOW_LATCH(DLLx2_ASAP7_75t_L)
`TXL_LOW_LATCH(DLLx3_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`TXL_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

// Super-low-Vt cells
`TXL_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`TXL_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`TXL_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`TXL_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`TXL_FLOP(DFFHQNx1_ASAP7_75t_SL)
`TXL_FLOP(DFFHQNx2_ASAP7_75t_SL)
`TXL_FLOP(DFFHQNx3_ASAP7_75t_SL)
`TXL_LOW_LATCH(DLLx1_ASAP7_75t_SL)
`TXL_LOW_LATCH(DLLx2_ASAP7_75t_SL)
`TXL_LOW_LATCH(DLLx3_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`TXL_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
