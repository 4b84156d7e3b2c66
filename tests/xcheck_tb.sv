// ---------------------------------------------------------------------------
// xcheck_tb.sv: four-state outputs of stevia_zfp around reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.017;
  localparam int  RESET_CYCLES   = 16;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  PRINT_LIMIT    = 20;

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

  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  stevia_zfp dut (.*);

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // clk_ctrl toggles on every rising edge of clk_core, so their rising edges align.
  always begin
    #(CORE_PERIOD_NS / 2.0) clk_core = 1'b1;
    clk_ctrl = !clk_ctrl;
    #(CORE_PERIOD_NS / 2.0) clk_core = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Output watch
  // -------------------------------------------------------------------------

  int  unknown_count = 0;
  bit  watching      = 1'b0;

  string watch_names [15] = '{"ch_tready", "wt_tvalid", "wt_tdata", "wt_tuser", "wt_tlast",
                              "ctl_awready", "ctl_wready", "ctl_bvalid", "ctl_bresp",
                              "ctl_arready", "ctl_rvalid", "ctl_rdata", "ctl_rresp",
                              "ctl_irq", "scan_out"};

  initial
    foreach (watch_names[i])
      $display("xcheck: watching %s", watch_names[i]);

  // Narrower outputs arrive zero-extended, so only their own bits can be unknown.
  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= PRINT_LIMIT)
        $display("xcheck: %s unknown at %0.3f ns", name, $realtime);
    end
  endtask

  // Outputs are sampled in the middle of each core cycle. The two data buses
  // may be unknown while their valid is low, as the interface reference allows.
  always @(negedge clk_core)
    if (watching) begin
      expect_known("ch_tready",   ch_tready);
      expect_known("wt_tvalid",   wt_tvalid);
      expect_known("wt_tuser",    wt_tuser);
      expect_known("wt_tlast",    wt_tlast);
      expect_known("ctl_awready", ctl_awready);
      expect_known("ctl_wready",  ctl_wready);
      expect_known("ctl_bvalid",  ctl_bvalid);
      expect_known("ctl_bresp",   ctl_bresp);
      expect_known("ctl_arready", ctl_arready);
      expect_known("ctl_rvalid",  ctl_rvalid);
      expect_known("ctl_rresp",   ctl_rresp);
      expect_known("ctl_irq",     ctl_irq);
      expect_known("scan_out",    scan_out);
      if (wt_tvalid !== 1'b0)
        expect_known("wt_tdata",  wt_tdata);
      if (ctl_rvalid !== 1'b0)
        expect_known("ctl_rdata", ctl_rdata);
    end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int waited;

    // both resets, then watch once they have acted
    #(0.25 * CORE_PERIOD_NS);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    repeat (4) @(posedge clk_ctrl);
    #(0.25 * CORE_PERIOD_NS);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);

    // release away from any edge
    #(0.25 * CORE_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // idle inputs
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // one STATUS read, so that ctl_rdata is seen with ctl_rvalid high
    @(posedge clk_ctrl);
    #(0.25 * CORE_PERIOD_NS);
    ctl_araddr  = 12'h008;
    ctl_arvalid = 1'b1;
    ctl_rready  = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (ctl_arready !== 1'b1 && waited < 16);
    #(0.25 * CORE_PERIOD_NS);
    ctl_arvalid = 1'b0;
    waited = 0;
    while (ctl_rvalid !== 1'b1 && waited < 16) begin
      @(posedge clk_ctrl);
      #(0.25 * CORE_PERIOD_NS);
      waited++;
    end
    if (ctl_rvalid !== 1'b1) begin
      unknown_count++;
      $display("xcheck: no read response within 16 control cycles");
    end
    @(posedge clk_ctrl);
    #(0.25 * CORE_PERIOD_NS);
    ctl_rready = 1'b0;
    repeat (8) @(posedge clk_core);

    $display("FIGURE xcheck_unknown_samples %0d", unknown_count);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
