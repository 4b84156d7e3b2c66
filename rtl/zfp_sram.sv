// ----------------------------------------------------------------------------
// zfp_sram.sv: gated wrapper of one 256x128 SRAM macro
// ----------------------------------------------------------------------------

module zfp_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  // The macro sees an edge only in a cycle with an access.
  zfp_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
