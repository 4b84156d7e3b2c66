// ----------------------------------------------------------------------------
// gate_idle_tb.sv: coarse clock gates closed in the idle window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gate_idle_tb;

  stevia_zfp_tb bench ();

  localparam int    GATES       = 15;
  localparam int    IDLE_DELAY  = 1000;
  localparam int    IDLE_CYCLES = 3000;
  localparam string IDLE_STEP   = "idle with clocks running";

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  logic [GATES-1:0] gclk;
  string            gate_name [GATES];

  assign gclk[0]  = bench.dut.g_lane[0].u_lane.u_gate.gclk;
  assign gclk[1]  = bench.dut.g_lane[1].u_lane.u_gate.gclk;
  assign gclk[2]  = bench.dut.g_lane[2].u_lane.u_gate.gclk;
  assign gclk[3]  = bench.dut.g_lane[3].u_lane.u_gate.gclk;
  assign gclk[4]  = bench.dut.u_regfile.u_store_gate.gclk;
  assign gclk[5]  = bench.dut.u_regfile.u_read_gate.gclk;
  assign gclk[6]  = bench.dut.u_sequencer.u_gate.gclk;
  assign gclk[7]  = bench.dut.u_writeback.u_gate.gclk;
  assign gclk[8]  = bench.dut.u_mem.u_gate.gclk;
  assign gclk[9]  = bench.dut.u_mem.u_chan0.u_gate.gclk;
  assign gclk[10] = bench.dut.u_mem.u_chan1.u_gate.gclk;
  assign gclk[11] = bench.dut.u_mem.u_mat0.u_gate.gclk;
  assign gclk[12] = bench.dut.u_mem.u_mat1.u_gate.gclk;
  assign gclk[13] = bench.dut.u_stream_out.u_gate.gclk;
  assign gclk[14] = bench.dut.u_eru_gate.gclk;

  initial
    gate_name = '{"g_lane[0].u_lane.u_gate", "g_lane[1].u_lane.u_gate", "g_lane[2].u_lane.u_gate",
                  "g_lane[3].u_lane.u_gate", "u_regfile.u_store_gate", "u_regfile.u_read_gate",
                  "u_sequencer.u_gate", "u_writeback.u_gate", "u_mem.u_gate", "u_mem.u_chan0.u_gate",
                  "u_mem.u_chan1.u_gate", "u_mem.u_mat0.u_gate", "u_mem.u_mat1.u_gate",
                  "u_stream_out.u_gate", "u_eru_gate"};

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Load runs from the first accepted channel beat to the bench's idle step.
  // The idle window is the bench's own, core edges 1,001 to 4,000 after that
  // step. Both are set between edges, so every gated edge is counted on the
  // side of the clk_core edge that made it.
  longint idle_from  = -1;
  bit     load_begun = 1'b0;
  bit     in_load    = 1'b0;
  bit     in_idle    = 1'b0;
  int     idle_core_edges = 0;
  int     load_edges [GATES];
  int     idle_edges [GATES];

  always @(negedge bench.clk_core) begin
    if (bench.ch_tvalid && bench.ch_tready)
      load_begun = 1'b1;
    if (idle_from < 0 && bench.step_name == IDLE_STEP)
      idle_from = bench.core_cycle + IDLE_DELAY;
    in_load = load_begun && idle_from < 0;
    in_idle = idle_from >= 0 && bench.core_cycle >= idle_from && bench.core_cycle < idle_from + IDLE_CYCLES;
  end

  always @(posedge bench.clk_core)
    if (in_idle)
      idle_core_edges++;

  for (genvar g = 0; g < GATES; g++) begin : g_count
    initial begin
      load_edges[g] = 0;
      idle_edges[g] = 0;
    end

    always @(posedge gclk[g]) begin
      if (in_load)
        load_edges[g]++;
      if (in_idle)
        idle_edges[g]++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    int failures;
    failures = 0;
    for (int g = 0; g < GATES; g++) begin
      $display("gate %s: %0d edges under load, %0d in the idle window", gate_name[g], load_edges[g],
               idle_edges[g]);
      if (load_edges[g] == 0) begin
        $display("GATES FAIL %s never opened under load", gate_name[g]);
        failures++;
      end
      if (idle_edges[g] != 0) begin
        $display("GATES FAIL %s passed %0d edges in the idle window", gate_name[g], idle_edges[g]);
        failures++;
      end
    end
    if (idle_core_edges != IDLE_CYCLES) begin
      $display("GATES FAIL idle window has %0d clk_core edges, expected %0d", idle_core_edges, IDLE_CYCLES);
      failures++;
    end
    if (failures == 0)
      $display("GATES PASS %0d gates closed for %0d idle cycles", GATES, IDLE_CYCLES);
  end

endmodule
