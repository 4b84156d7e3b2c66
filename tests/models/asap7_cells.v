// ----------------------------------------------------------------------------
// asap7_cells.v: simulation models of instantiated ASAP7 cells
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// ============================================================================
// Flip-flop with asynchronous set and reset, inverted output
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);

  // SETN low wins when both are low, as the clear of the Liberty state table.
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule
