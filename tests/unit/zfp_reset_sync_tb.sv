// ----------------------------------------------------------------------------
// zfp_reset_sync_tb.sv: unit bench for the reset synchronizer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module zfp_reset_sync_tb;

  `include "periph_check.svh"

  logic clk = 1'b0;
  logic rst_async_n = 1'b1;
  logic rst_n;

  zfp_reset_sync dut (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .rst_n       (rst_n)
  );

  always #0.5085 clk = !clk;

  // ==========================================================================
  // Tasks
  // ==========================================================================

  task automatic wait_rise(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic release_and_check(input string label);
    check({label, "_held"}, rst_n, 1'b0);
    @(negedge clk);
    #0.2 rst_async_n = 1'b1;
    wait_rise(1);
    check({label, "_first_edge"}, rst_n, 1'b0);
    wait_rise(1);
    check({label, "_second_edge"}, rst_n, 1'b1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // assertion from an unknown start, between clock edges
    #0.3 rst_async_n = 1'b0;
    #0.05;
    check("assert_async", rst_n, 1'b0);
    wait_rise(3);
    release_and_check("power_up");

    // assertion with the clock stopped high
    wait_rise(4);
    check("running", rst_n, 1'b1);
    @(posedge clk);
    #0.2 rst_async_n = 1'b0;
    #0.01;
    check("assert_clock_high", rst_n, 1'b0);
    wait_rise(2);
    release_and_check("after_run");

    // reassertion between the two release edges
    wait_rise(3);
    rst_async_n = 1'b0;
    wait_rise(2);
    @(negedge clk);
    rst_async_n = 1'b1;
    wait_rise(1);
    rst_async_n = 1'b0;
    #0.01;
    check("reassert", rst_n, 1'b0);
    wait_rise(1);
    check("reassert_held", rst_n, 1'b0);
    release_and_check("after_reassert");

    // short pulse shorter than a clock phase
    wait_rise(2);
    @(negedge clk);
    #0.1 rst_async_n = 1'b0;
    #0.1 rst_async_n = 1'b1;
    #0.01;
    check("glitch_low", rst_n, 1'b0);
    wait_rise(1);
    check("glitch_first_edge", rst_n, 1'b0);
    wait_rise(1);
    check("glitch_second_edge", rst_n, 1'b1);

    finish_bench("zfp_reset_sync");
  end

endmodule
