// ----------------------------------------------------------------------------
// zfp_clock_gate_tb.sv: unit bench for the clock gate wrapper
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_clock_gate_tb;

  `include "periph_check.svh"

  logic       clk = 1'b0;
  logic       enable;
  logic       scan_en = 1'b0;
  logic       gclk;
  logic [7:0] source_count = 8'd0;
  logic [7:0] gated_copy = 8'd0;
  int         gated_edges = 0;
  logic       enable_from_flop = 1'b0;
  logic       use_flop = 1'b0;
  logic       enable_direct = 1'b0;

  assign enable = use_flop ? enable_from_flop : enable_direct;

  zfp_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always #0.5085 clk = !clk;

  // ungated source, gated sink on the same edge
  always_ff @(posedge clk)
    source_count <= source_count + 8'd1;

  always_ff @(posedge gclk)
    gated_copy <= source_count;

  always @(posedge gclk)
    gated_edges++;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // closed, then open
    repeat (3) @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check("closed_no_edges", gated_edges, 0);
    enable_direct = 1'b1;
    repeat (4) @(negedge clk);
    check("open_edges", gated_edges, 4);

    // a sink on the gated clock takes the value from before the edge
    @(posedge clk);
    #0.1;
    check("same_edge_old_value", gated_copy, source_count - 8'd1);

    // enable dropping while the clock is high must not cut the pulse
    @(posedge clk);
    #0.1 enable_direct = 1'b0;
    #0.01;
    check("no_glitch_high", gclk, 1'b1);
    @(negedge clk);
    #0.01;
    check("low_after_close", gclk, 1'b0);
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check("closed_again", gated_edges, 0);

    // enable rising while the clock is high waits for the next edge
    @(posedge clk);
    #0.1 enable_direct = 1'b1;
    #0.01;
    check("no_early_pulse", gclk, 1'b0);
    enable_direct = 1'b0;

    // scan enable forces the gate open
    @(negedge clk);
    scan_en = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check("scan_open", gated_edges, 3);
    scan_en = 1'b0;

    // an enable registered at edge t gates edge t+1 only
    @(negedge clk);
    use_flop = 1'b1;
    @(posedge clk);
    enable_from_flop <= 1'b1;
    gated_edges = 0;
    @(posedge clk);
    enable_from_flop <= 1'b0;
    #0.1;
    check("registered_enable_next", gated_edges, 1);
    repeat (3) @(posedge clk);
    #0.1;
    check("registered_enable_one", gated_edges, 1);

    finish_bench("zfp_clock_gate");
  end

endmodule
