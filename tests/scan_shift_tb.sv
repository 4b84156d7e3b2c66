// ---------------------------------------------------------------------------
// scan_shift_tb.sv: scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CORE_PERIOD_NS = 8.136;
  localparam real SETTLE_NS      = 1.0;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic         clk_core    = 1'b0;
  logic         clk_ctrl    = 1'b0;
  logic         rst_core_n  = 1'b1;
  logic         rst_ctrl_n  = 1'b1;

  logic         ch_tvalid   = 1'b0;
  wire          ch_tready;
  logic [127:0] ch_tdata    = '0;
  logic [15:0]  ch_tuser    = '0;
  logic         ch_tlast    = 1'b0;

  wire          wt_tvalid;
  logic         wt_tready   = 1'b0;
  wire  [127:0] wt_tdata;
  wire  [15:0]  wt_tuser;
  wire          wt_tlast;

  logic         ctl_awvalid = 1'b0;
  wire          ctl_awready;
  logic [11:0]  ctl_awaddr  = '0;
  logic         ctl_wvalid  = 1'b0;
  wire          ctl_wready;
  logic [31:0]  ctl_wdata   = '0;
  logic [3:0]   ctl_wstrb   = '0;
  wire          ctl_bvalid;
  logic         ctl_bready  = 1'b0;
  wire  [1:0]   ctl_bresp;
  logic         ctl_arvalid = 1'b0;
  wire          ctl_arready;
  logic [11:0]  ctl_araddr  = '0;
  wire          ctl_rvalid;
  logic         ctl_rready  = 1'b0;
  wire  [31:0]  ctl_rdata;
  wire  [1:0]   ctl_rresp;
  wire          ctl_irq;

  logic         scan_en     = 1'b1;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  stevia_zfp dut (.*);

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // Chains whose bit is set in ctrl_chains shift on clk_ctrl, the rest on
  // clk_core. Each chain takes its own xorshift stream.
  int unsigned state [8];
  logic [7:0]  ctrl_chains = 8'h80;
  int          edges       = 100;

  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    void'($value$plusargs("edges=%d", edges));
    void'($value$plusargs("ctrl_chains=%h", ctrl_chains));
    for (int c = 0; c < 8; c++)
      state[c] = 32'h9E37_79B9 * (c + 1);
    $display("shift: %0d core edges, clk_ctrl chains %b", edges, ctrl_chains);

    // Outputs are sampled, and new inputs driven, SETTLE_NS either side of each rising edge of clk_core.
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      #(CORE_PERIOD_NS / 2.0 - SETTLE_NS);
      $display("edge %0d %b %b %b", edge_index, !clk_ctrl, scan_in, scan_out);
      #(SETTLE_NS);
      clk_core = 1'b1;
      clk_ctrl = !clk_ctrl;
      #(SETTLE_NS);
      for (int c = 0; c < 8; c++)
        if (!ctrl_chains[c] || clk_ctrl) begin
          state[c]   = next_state(state[c]);
          scan_in[c] = state[c][0];
        end
      #(CORE_PERIOD_NS / 2.0 - SETTLE_NS);
      clk_core = 1'b0;
    end
    $display("shift: done");
    $finish;
  end

endmodule
